// Behavioural model of the ASAP7 integrated clock gate for simulation.
module ICGx1_ASAP7_75t_R (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg enable_latch;

    // Transparent while the clock is low
    /* verilator lint_off LATCH */
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latch;

endmodule
