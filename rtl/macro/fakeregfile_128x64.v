// Behavioural model of the platform's 128 x 64 register file with the pins of its abstract.
module fakeregfile_128x64 (
    input             rclk,
    input             ren_in,
    input      [6:0]  raddr_in,
    output reg [63:0] rdata_out,
    input             wclk,
    input             wen_in,
    input      [6:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in
);

    reg [63:0] mem [0:127];

    // READ
    // A read and a write of one entry at one edge return the old word.
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end
    end

    // MASKED WRITE
    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

endmodule
