// Four-state reset testbench

`timescale 1ns/1ps

module tb_four_state;

    localparam real CLK_PERIOD = 1.0;
    localparam real APB_PERIOD = 10.0;
    localparam RESET_CYCLES = 20;
    localparam CLEAR_LIMIT = 2000;
    localparam AFTER_CLEAR = 400;
    localparam REPORT_LIMIT = 5;

    reg clk = 1'b0;
    reg apb_pclk = 1'b0;
    reg rst_n = 1'b0;
    reg apb_presetn = 1'b0;

    wire        hn_req_ready;
    wire        hn_rsp_valid;
    wire [47:0] hn_rsp_data;
    wire        ms_qry_valid;
    wire [87:0] ms_qry_data;
    wire        ms_binv_valid;
    wire [79:0] ms_binv_data;
    wire        ms_qrsp_credit;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;
    wire [16:0] scan_out;

    snoop_slice dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .hn_req_valid   (1'b0),
        .hn_req_ready   (hn_req_ready),
        .hn_req_data    (64'd0),
        .hn_rsp_valid   (hn_rsp_valid),
        .hn_rsp_ready   (1'b0),
        .hn_rsp_data    (hn_rsp_data),
        .ms_qry_valid   (ms_qry_valid),
        .ms_qry_data    (ms_qry_data),
        .ms_qry_credit  (1'b0),
        .ms_binv_valid  (ms_binv_valid),
        .ms_binv_data   (ms_binv_data),
        .ms_binv_credit (1'b0),
        .ms_qrsp_valid  (1'b0),
        .ms_qrsp_data   (16'd0),
        .ms_qrsp_credit (ms_qrsp_credit),
        .apb_pclk       (apb_pclk),
        .apb_presetn    (apb_presetn),
        .apb_psel       (1'b0),
        .apb_penable    (1'b0),
        .apb_pwrite     (1'b0),
        .apb_paddr      (12'd0),
        .apb_pwdata     (32'd0),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .test_mode      (1'b0),
        .scan_enable    (1'b0),
        .scan_bypass    (4'd0),
        .scan_in        (17'd0),
        .scan_out       (scan_out)
    );

    always #(CLK_PERIOD / 2.0) clk = !clk;
    always #(APB_PERIOD / 2.0) apb_pclk = !apb_pclk;

    // Sample counts
    integer unknown_count = 0;
    integer sample_count = 0;
    integer clk_cycle = 0;
    reg     released = 1'b0;

    task automatic report(input string name, input bit is_unknown);
        begin
            sample_count = sample_count + 1;
            if (is_unknown) begin
                unknown_count = unknown_count + 1;
                if (unknown_count <= REPORT_LIMIT) begin
                    $display("four-state: unknown %0s at %0.3f ns, clk cycle %0d", name, $realtime, clk_cycle);
                end
            end
        end
    endtask

    // Check the clk domain at the falling edge. The ready, valid and credit outputs are
    // forced inactive by the reset pin, so they are checked from the start.
    always @(negedge clk) begin
        clk_cycle = clk_cycle + 1;
        report("hn_req_ready", $isunknown(hn_req_ready));
        report("hn_rsp_valid", $isunknown(hn_rsp_valid));
        report("ms_qry_valid", $isunknown(ms_qry_valid));
        report("ms_binv_valid", $isunknown(ms_binv_valid));
        report("ms_qrsp_credit", $isunknown(ms_qrsp_credit));

        // Leave out the id's generation bit, which has no reset and stays unknown in four states
        if (hn_rsp_valid === 1'b1) begin
            report("hn_rsp_data", $isunknown(hn_rsp_data));
        end
        if (ms_qry_valid === 1'b1) begin
            report("ms_qry_data", $isunknown({ms_qry_data[87:80], ms_qry_data[78:0]}));
        end
        if (ms_binv_valid === 1'b1) begin
            report("ms_binv_data", $isunknown(ms_binv_data[78:0]));
        end
    end

`ifdef FOUR_STATE_GRANTS
    // Check that the owed-grant count is loaded while the synchronized reset still holds the slice
    reg grants_checked = 1'b0;

    always @(posedge clk) begin
        if (released && !grants_checked && dut.rst_sync_n === 1'b1) begin
            grants_checked = 1'b1;
            report("grants_owed at the reset's release", $isunknown(dut.u_query_engine.grants_owed));
            $display("four-state: grants_owed is %b as the synchronized reset releases", dut.u_query_engine.grants_owed);
        end
    end

`endif
    // Check the APB domain at its falling edge
    always @(negedge apb_pclk) begin
        report("apb_pready", $isunknown(apb_pready));
        if (released) begin
            report("apb_pslverr", $isunknown(apb_pslverr));
            if (apb_pready === 1'b1) begin
                report("apb_prdata", $isunknown(apb_prdata));
            end
        end
    end

    integer wait_cycles;

    initial begin
        $display("four-state: resets asserted from power-up with every register unknown");

        // Hold both resets, then release each at a falling edge of its clock
        repeat (RESET_CYCLES) @(posedge apb_pclk);
        @(negedge apb_pclk);
        apb_presetn = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        released = 1'b1;
        $display("four-state: resets released at %0.3f ns, clk cycle %0d", $realtime, clk_cycle);

        // Wait for the array clear, which ends when hn_req_ready rises
        wait_cycles = 0;
        while (hn_req_ready !== 1'b1 && wait_cycles < CLEAR_LIMIT) begin
            @(negedge clk);
            wait_cycles = wait_cycles + 1;
        end
        if (hn_req_ready === 1'b1) begin
            $display("four-state: hn_req_ready rose %0d clk cycles after the release", wait_cycles);
        end else begin
            unknown_count = unknown_count + 1;
            $display("four-state: hn_req_ready did not rise within %0d clk cycles of the release", CLEAR_LIMIT);
        end

        repeat (AFTER_CLEAR) @(negedge clk);
`ifdef FOUR_STATE_GRANTS
        if (!grants_checked) begin
            unknown_count = unknown_count + 1;
            $display("four-state: the synchronized reset was never seen to release");
        end
`endif
        $display("four-state: %0d samples checked over %0d clk cycles", sample_count, clk_cycle);

        // Confirm the unknown start by the generation flop, which has no reset and toggles at every release
        if ($isunknown(dut.generation)) begin
            $display("four-state: generation flop unknown, as it must be after a start from unknown");
        end else begin
            unknown_count = unknown_count + 1;
            $display("four-state: generation flop is %b, so the simulation did not start from unknown", dut.generation);
        end
        if (unknown_count == 0) begin
            $display("four-state: PASS, no control output unknown after reset");
        end else begin
            $display("four-state: FAIL, %0d faults", unknown_count);
            $error("four-state check failed");
        end
        $finish;
    end

endmodule
