// Barrett reduction of a 64-bit partial sum to a 28-bit residue in eight stages.
module tac_barrett (
    input             clk,
    input             rst,
    input             scan_en,
    input             in_valid,
    input      [63:0] sum,
    input      [27:0] modulus,
    input      [36:0] constant,
    output            out_valid,
    output reg [27:0] residue
);

    localparam PRODUCT_WIDTH = 94;    // sum times constant, modulo 2^94
    localparam ESTIMATE_ROWS = 8;
    localparam TRUNCATED_WIDTH = 30;
    localparam TRUNCATED_ROWS = 4;

    // VALID PIPELINE
    reg [7:0] stage_valid;    // bit k loaded at edge t+4+k

    always @(posedge clk) begin
        if (rst) begin
            stage_valid <= 8'b0;
        end else begin
            stage_valid <= {stage_valid[6:0], in_valid};
        end
    end

    assign out_valid = stage_valid[7];

    // CLOCK GATES
    wire [7:0] stage_enable = {stage_valid[6:0], in_valid};
    wire [7:0] stage_clk;

    genvar stage;
    generate
        for (stage = 0; stage < 8; stage = stage + 1) begin : gate
            tac_clock_gate stage_gate (
                .clk         (clk),
                .enable      (stage_enable[stage] | rst),
                .test_enable (scan_en),
                .gated_clk   (stage_clk[stage])
            );
        end
    endgenerate

    // ESTIMATE PARTIAL PRODUCTS, SUM TIMES CONSTANT
    wire [37*PRODUCT_WIDTH-1:0] estimate_partial;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 37; bit_index = bit_index + 1) begin : estimate_row
            wire [PRODUCT_WIDTH-1:0] shifted = {30'b0, sum} << bit_index;

            assign estimate_partial[bit_index*PRODUCT_WIDTH +: PRODUCT_WIDTH] = constant[bit_index] ? shifted : {PRODUCT_WIDTH{1'b0}};
        end
    endgenerate

    // EDGE T+4, 37 TO 8 ROWS
    wire [ESTIMATE_ROWS*PRODUCT_WIDTH-1:0] estimate_rows;
    reg  [ESTIMATE_ROWS*PRODUCT_WIDTH-1:0] estimate_reg;

    tac_csa_tree #(.WIDTH(PRODUCT_WIDTH), .ROWS(37), .LEVELS(4)) estimate_first_tree (
        .rows_in  (estimate_partial),
        .rows_out (estimate_rows)
    );

    reg  [27:0]                            estimate_modulus;
    reg  [TRUNCATED_WIDTH-1:0]             estimate_low_sum;

    always @(posedge stage_clk[0]) begin
        estimate_reg <= estimate_rows;
        estimate_modulus <= modulus;
        estimate_low_sum <= sum[TRUNCATED_WIDTH-1:0];
    end

    // EDGE T+5, 8 TO 2 ROWS
    wire [2*PRODUCT_WIDTH-1:0] estimate_pair;
    reg  [PRODUCT_WIDTH-1:0]   estimate_sum;
    reg  [PRODUCT_WIDTH-1:0]   estimate_carry;

    tac_csa_tree #(.WIDTH(PRODUCT_WIDTH), .ROWS(ESTIMATE_ROWS), .LEVELS(4)) estimate_second_tree (
        .rows_in  (estimate_reg),
        .rows_out (estimate_pair)
    );

    reg  [27:0]                pair_modulus;
    reg  [TRUNCATED_WIDTH-1:0] pair_low_sum;

    always @(posedge stage_clk[1]) begin
        estimate_sum <= estimate_pair[PRODUCT_WIDTH-1:0];
        estimate_carry <= estimate_pair[2*PRODUCT_WIDTH-1:PRODUCT_WIDTH];
        pair_modulus <= estimate_modulus;
        pair_low_sum <= estimate_low_sum;
    end

    // EDGE T+6, QUOTIENT ESTIMATE
    // Only the carry out of the low 64 bits is needed from the lower half.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [PRODUCT_WIDTH-1:0] estimate_total = estimate_sum + estimate_carry;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [TRUNCATED_WIDTH-1:0] quotient;    // low bits of the estimate
    reg  [27:0]                quotient_modulus;
    reg  [TRUNCATED_WIDTH-1:0] quotient_low_sum;

    always @(posedge stage_clk[2]) begin
        quotient <= estimate_total[PRODUCT_WIDTH-1:64];
        quotient_modulus <= pair_modulus;
        quotient_low_sum <= pair_low_sum;
    end

    // TRUNCATED PARTIAL PRODUCTS, QUOTIENT TIMES MODULUS
    wire [28*TRUNCATED_WIDTH-1:0] truncated_partial;

    generate
        for (bit_index = 0; bit_index < 28; bit_index = bit_index + 1) begin : truncated_row
            wire [TRUNCATED_WIDTH-1:0] shifted = quotient << bit_index;

            assign truncated_partial[bit_index*TRUNCATED_WIDTH +: TRUNCATED_WIDTH] = quotient_modulus[bit_index] ? shifted : {TRUNCATED_WIDTH{1'b0}};
        end
    endgenerate

    // EDGE T+7, 28 TO 4 ROWS
    wire [TRUNCATED_ROWS*TRUNCATED_WIDTH-1:0] truncated_rows;
    reg  [TRUNCATED_ROWS*TRUNCATED_WIDTH-1:0] truncated_reg;

    tac_csa_tree #(.WIDTH(TRUNCATED_WIDTH), .ROWS(28), .LEVELS(5)) truncated_first_tree (
        .rows_in  (truncated_partial),
        .rows_out (truncated_rows)
    );

    reg  [27:0]                                truncated_modulus;
    reg  [TRUNCATED_WIDTH-1:0]                 truncated_low_sum;

    always @(posedge stage_clk[3]) begin
        truncated_reg <= truncated_rows;
        truncated_modulus <= quotient_modulus;
        truncated_low_sum <= quotient_low_sum;
    end

    // EDGE T+8, 4 TO 2 ROWS AND ADD
    wire [2*TRUNCATED_WIDTH-1:0] truncated_pair;
    reg  [TRUNCATED_WIDTH-1:0]   estimate_multiple;
    reg  [27:0]                  multiple_modulus;
    reg  [TRUNCATED_WIDTH-1:0]   multiple_low_sum;

    tac_csa_tree #(.WIDTH(TRUNCATED_WIDTH), .ROWS(TRUNCATED_ROWS), .LEVELS(2)) truncated_second_tree (
        .rows_in  (truncated_reg),
        .rows_out (truncated_pair)
    );

    always @(posedge stage_clk[4]) begin
        estimate_multiple <= truncated_pair[TRUNCATED_WIDTH-1:0] + truncated_pair[2*TRUNCATED_WIDTH-1:TRUNCATED_WIDTH];
        multiple_modulus <= truncated_modulus;
        multiple_low_sum <= truncated_low_sum;
    end

    // EDGE T+9, R0
    reg [TRUNCATED_WIDTH-1:0] remainder;
    reg [27:0]                remainder_modulus;

    always @(posedge stage_clk[5]) begin
        remainder <= multiple_low_sum - estimate_multiple;
        remainder_modulus <= multiple_modulus;
    end

    // EDGE T+10, R1
    wire [TRUNCATED_WIDTH:0]   first_difference = {1'b0, remainder} - {3'b0, remainder_modulus};
    reg  [TRUNCATED_WIDTH-1:0] first_correction;
    reg  [27:0]                correction_modulus;

    always @(posedge stage_clk[6]) begin
        first_correction <= first_difference[TRUNCATED_WIDTH] ? remainder : first_difference[TRUNCATED_WIDTH-1:0];
        correction_modulus <= remainder_modulus;
    end

    // EDGE T+11, R2
    wire [TRUNCATED_WIDTH:0] second_difference = {1'b0, first_correction} - {3'b0, correction_modulus};

    always @(posedge stage_clk[7]) begin
        residue <= second_difference[TRUNCATED_WIDTH] ? first_correction[27:0] : second_difference[27:0];
    end

endmodule
