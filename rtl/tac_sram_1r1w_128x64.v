// One 128 x 64 partial-sum array with a read port and a write port on one clock.
module tac_sram_1r1w_128x64 (
    input         clk,
    input         rd_en,
    input  [6:0]  rd_addr,
    output [63:0] rd_data,
    input         wr_en,
    input  [6:0]  wr_addr,
    input  [63:0] wr_data
);

    fakeregfile_128x64 array (
        .rclk      (clk),
        .ren_in    (rd_en),
        .raddr_in  (rd_addr),
        .rdata_out (rd_data),
        .wclk      (clk),
        .wen_in    (wr_en),
        .waddr_in  (wr_addr),
        .wdata_in  (wr_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
