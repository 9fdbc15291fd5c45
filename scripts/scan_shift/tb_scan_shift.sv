// Scan shift testbench

`timescale 1ns/1ps

module tb_scan_shift;

    localparam CHAINS = 17;
    localparam SHIFT_CYCLES = 1600;
    localparam PERIOD = 10.0;

    reg               clk = 1'b0;
    reg               apb_pclk = 1'b0;
    reg  [3:0]        scan_bypass = 4'b0000;
    reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;
    reg  [CHAINS-1:0] sampled;

    reg  [3:0] phases [0:4];
    integer    phase;
    integer    cycle;

    snoop_slice dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .hn_req_valid   (1'b0),
        .hn_req_ready   (),
        .hn_req_data    (64'd0),
        .hn_rsp_valid   (),
        .hn_rsp_ready   (1'b0),
        .hn_rsp_data    (),
        .ms_qry_valid   (),
        .ms_qry_data    (),
        .ms_qry_credit  (1'b0),
        .ms_binv_valid  (),
        .ms_binv_data   (),
        .ms_binv_credit (1'b0),
        .ms_qrsp_valid  (1'b0),
        .ms_qrsp_data   (16'd0),
        .ms_qrsp_credit (),
        .apb_pclk       (apb_pclk),
        .apb_presetn    (1'b1),
        .apb_psel       (1'b0),
        .apb_penable    (1'b0),
        .apb_pwrite     (1'b0),
        .apb_paddr      (12'd0),
        .apb_pwdata     (32'd0),
        .apb_prdata     (),
        .apb_pready     (),
        .apb_pslverr    (),
        .test_mode      (1'b1),
        .scan_enable    (1'b1),
        .scan_bypass    (scan_bypass),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Shift every chain at once, first with all banks in, then with each bank bypassed
    initial begin
        phases[0] = 4'b0000;
        phases[1] = 4'b0001;
        phases[2] = 4'b0010;
        phases[3] = 4'b0100;
        phases[4] = 4'b1000;
        for (phase = 0; phase < 5; phase = phase + 1) begin
            scan_bypass = phases[phase];
            $display("phase %0d bypass %b cycles %0d begins", phase, scan_bypass, SHIFT_CYCLES);
            for (cycle = 0; cycle < SHIFT_CYCLES; cycle = cycle + 1) begin

                // Apply the next bit while both clocks are low, sample just before the rising edge
                scan_in = $urandom;
                #(PERIOD * 0.4);
                sampled = scan_out;
                $display("shift %0d %0d %b %b", phase, cycle, scan_in, sampled);
                #(PERIOD * 0.1);
                clk = 1'b1;
                apb_pclk = 1'b1;
                #(PERIOD * 0.5);
                clk = 1'b0;
                apb_pclk = 1'b0;
            end
            $display("phase %0d ends", phase);
        end
        $display("shift done");
        $finish;
    end

endmodule
