{
  "top": "snoop_slice",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/sram_256x128.v",
    "rtl/common/sram_256x32.v",
    "rtl/common/regfile_128x64.v",
    "rtl/common/sync_2ff.v",
    "rtl/common/reset_sync.v",
    "rtl/bank/bank_age_rank.v",
    "rtl/bank/bank_bist.v",
    "rtl/bank/bank_lookup.v",
    "rtl/bank/bank_pending.v",
    "rtl/bank/bank_row_buffer.v",
    "rtl/bank/bank_set_check.v",
    "rtl/bank/bank_wait_buffer.v",
    "rtl/bank/snoop_bank.v",
    "rtl/top/slice_arbiter.v",
    "rtl/top/slice_queue.v",
    "rtl/top/slice_ingress.v",
    "rtl/top/slice_egress.v",
    "rtl/top/slice_query_engine.v",
    "rtl/top/slice_binv_queue.v",
    "rtl/top/slice_apb.v",
    "rtl/top/slice_registers.v",
    "rtl/top/slice_bist.v",
    "rtl/top/slice_test_control.v",
    "rtl/top/snoop_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_snoop_slice",
    "files": [
      "tb/snoop_model.sv",
      "tb/tb_pkg.sv",
      "tb/hn_agent.sv",
      "tb/mesh_agent.sv",
      "tb/apb_master.sv",
      "tb/tb_snoop_slice.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=stream",
      "+test=workload +seed=2",
      "+test=bist,clear,stall_bist",
      "+test=queries +seed=3",
      "+test=evicts,read_unique +seed=4",
      "+test=hot_set,same_bank +seed=6",
      "+test=backpressure,entries,entries_free +seed=5",
      "+test=reset,first_grant,stall_resets,stall_windows +seed=7",
      "+test=registers,apb_reset,stall_count,stall_traffic,readback,status,apb_pulse +seed=8",
      "+test=scan_capture +seed=9 +memory_fault=u_binv_queue.u_ram_a,u_binv_queue.u_ram_b +memory_fault_row=0 +memory_fault_bit=13 +memory_fault_value=0",
      "+test=bist_faults +memory_fault=u_bank_nw.u_presence1,u_bank_ne.u_tag0,u_bank_sw.u_age,u_binv_queue.u_ram_b +memory_fault_row=37 +memory_fault_bit=70 +memory_fault_value=1 +memory_fault_to_ns=27000",
      "+test=bist_faults +memory_fault=u_bank_se.u_tag0,u_bank_nw.u_tag1,u_bank_ne.u_presence0,u_bank_se.u_age,u_binv_queue.u_ram_a +memory_fault_row=200 +memory_fault_bit=18 +memory_fault_value=0 +memory_fault_to_ns=27000"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/snoop_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "snoop_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
