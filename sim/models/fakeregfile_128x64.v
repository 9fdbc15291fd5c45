// Queue register file model

module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        wclk,
    input  wire        ren_in,
    input  wire        wen_in,
    input  wire [6:0]  raddr_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    output reg  [63:0] rdata_out
);

    reg [63:0] mem [0:127];

    // Write the bits selected by the mask
    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Read data is undefined after a cycle without a read, so that a
    // design relying on the output holding its last value fails here.
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end else begin
            rdata_out <= {64{1'bx}};
        end
    end

endmodule
