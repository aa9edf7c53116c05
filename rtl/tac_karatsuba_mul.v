// Karatsuba tensor product of one coefficient pair, giving d0, d1 and d2.
module tac_karatsuba_mul (
    input             clk,
    input             rst,
    input             scan_en,
    input      [5:0]  stage_valid,    // valid entering edges 3 to 8
    input      [27:0] a0,
    input      [27:0] a1,
    input      [27:0] b0,
    input      [27:0] b1,
    output reg [55:0] d0,
    output reg [56:0] d1,
    output reg [55:0] d2
);

    // CLOCK GATES
    wire add_clk;
    wire difference_clk;

    tac_clock_gate add_gate (
        .clk         (clk),
        .enable      (stage_valid[0] | rst),
        .test_enable (scan_en),
        .gated_clk   (add_clk)
    );

    tac_clock_gate difference_gate (
        .clk         (clk),
        .enable      (stage_valid[5] | rst),
        .test_enable (scan_en),
        .gated_clk   (difference_clk)
    );

    // PRE-ADD
    reg [28:0] low_a;
    reg [28:0] high_a;
    reg [28:0] cross_a;
    reg [28:0] low_b;
    reg [28:0] high_b;
    reg [28:0] cross_b;

    always @(posedge add_clk) begin
        low_a <= {1'b0, a0};
        high_a <= {1'b0, a1};
        cross_a <= a0 + a1;
        low_b <= {1'b0, b0};
        high_b <= {1'b0, b1};
        cross_b <= b0 + b1;
    end

    // MULTIPLIERS
    wire [55:0] low_product;
    wire [55:0] high_product;
    wire [56:0] cross_product;

    tac_mul_pipe #(.WIDTH(56)) low_mul (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .stage_valid  (stage_valid[4:1]),
        .multiplicand (low_a),
        .multiplier   (low_b),
        .product      (low_product)
    );

    tac_mul_pipe #(.WIDTH(56)) high_mul (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .stage_valid  (stage_valid[4:1]),
        .multiplicand (high_a),
        .multiplier   (high_b),
        .product      (high_product)
    );

    // The cross product is kept modulo 2^57 only, which is enough for d1.
    tac_mul_pipe #(.WIDTH(57)) cross_mul (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .stage_valid  (stage_valid[4:1]),
        .multiplicand (cross_a),
        .multiplier   (cross_b),
        .product      (cross_product)
    );

    // D1 = M - D0 - D2
    // Both subtrahends enter complemented through one 3:2 level. The two
    // missing ones come in as the free low carry bit and the adder carry-in.
    wire [56:0] negative_low = ~{1'b0, low_product};
    wire [56:0] negative_high = ~{1'b0, high_product};
    wire [56:0] save_sum = cross_product ^ negative_low ^ negative_high;
    wire [55:0] save_majority = (cross_product[55:0] & negative_low[55:0]) | (cross_product[55:0] & negative_high[55:0]) | (negative_low[55:0] & negative_high[55:0]);
    wire [56:0] save_carry = {save_majority, 1'b1};

    always @(posedge difference_clk) begin
        d0 <= low_product;
        d1 <= save_sum + save_carry + 57'd1;
        d2 <= high_product;
    end

endmodule
