// Four-stage 29 x 29 multiplier, carry-save reduction and a carry-propagate add split over two stages.
module tac_mul_pipe #(
    parameter WIDTH = 58    // product kept modulo 2^WIDTH
) (
    input             clk,
    input             rst,
    input             scan_en,
    input      [3:0]  stage_valid,    // valid entering each stage
    input      [28:0] multiplicand,
    input      [28:0] multiplier,
    output reg [WIDTH-1:0] product
);

    localparam FIRST_ROWS = 10;
    localparam SECOND_ROWS = 3;
    localparam LOW = WIDTH / 2;    // bits added in stage 3

    // CLOCK GATES
    wire [3:0] stage_clk;

    genvar stage;
    generate
        for (stage = 0; stage < 4; stage = stage + 1) begin : gate
            tac_clock_gate stage_gate (
                .clk         (clk),
                .enable      (stage_valid[stage] | rst),
                .test_enable (scan_en),
                .gated_clk   (stage_clk[stage])
            );
        end
    endgenerate

    // PARTIAL PRODUCTS
    wire [29*WIDTH-1:0] partial;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 29; bit_index = bit_index + 1) begin : row
            wire [WIDTH-1:0] shifted = {{(WIDTH-29){1'b0}}, multiplicand} << bit_index;

            assign partial[bit_index*WIDTH +: WIDTH] = multiplier[bit_index] ? shifted : {WIDTH{1'b0}};
        end
    endgenerate

    // STAGE 1, 29 TO 10 ROWS
    wire [FIRST_ROWS*WIDTH-1:0] first_rows;
    reg  [FIRST_ROWS*WIDTH-1:0] first_reg;

    tac_csa_tree #(.WIDTH(WIDTH), .ROWS(29), .LEVELS(3)) first_tree (
        .rows_in  (partial),
        .rows_out (first_rows)
    );

    always @(posedge stage_clk[0]) begin
        first_reg <= first_rows;
    end

    // STAGE 2, 10 TO 3 ROWS
    wire [SECOND_ROWS*WIDTH-1:0] second_rows;
    reg  [SECOND_ROWS*WIDTH-1:0] second_reg;

    tac_csa_tree #(.WIDTH(WIDTH), .ROWS(FIRST_ROWS), .LEVELS(4)) second_tree (
        .rows_in  (first_reg),
        .rows_out (second_rows)
    );

    always @(posedge stage_clk[1]) begin
        second_reg <= second_rows;
    end

    // STAGE 3, LAST 3:2 LEVEL AND LOW HALF OF THE ADD
    wire [2*WIDTH-1:0]    third_rows;
    wire [WIDTH-1:0]      third_sum = third_rows[WIDTH-1:0];
    wire [WIDTH-1:0]      third_carry = third_rows[2*WIDTH-1:WIDTH];
    reg  [LOW:0]          low_total;    // with its carry out
    reg  [WIDTH-LOW-1:0]  high_sum;
    reg  [WIDTH-LOW-1:0]  high_carry;

    tac_csa_tree #(.WIDTH(WIDTH), .ROWS(SECOND_ROWS), .LEVELS(1)) third_tree (
        .rows_in  (second_reg),
        .rows_out (third_rows)
    );

    always @(posedge stage_clk[2]) begin
        low_total <= {1'b0, third_sum[LOW-1:0]} + {1'b0, third_carry[LOW-1:0]};
        high_sum <= third_sum[WIDTH-1:LOW];
        high_carry <= third_carry[WIDTH-1:LOW];
    end

    // STAGE 4, HIGH HALF OF THE ADD
    always @(posedge stage_clk[3]) begin
        product <= {high_sum + high_carry + {{(WIDTH-LOW-1){1'b0}}, low_total[LOW]}, low_total[LOW-1:0]};
    end

endmodule
