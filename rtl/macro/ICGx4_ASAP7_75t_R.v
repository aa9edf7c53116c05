// Simulation model of the stronger ASAP7 clock gate, which has the function of the ICGx1.
module ICGx4_ASAP7_75t_R (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    ICGx1_ASAP7_75t_R gate (
        .CLK  (CLK),
        .ENA  (ENA),
        .SE   (SE),
        .GCLK (GCLK)
    );

endmodule
