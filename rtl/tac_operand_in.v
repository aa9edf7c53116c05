// Operand input register, sideband decode and fan-out register to the slices.
module tac_operand_in #(
    parameter SLICES = 8
) (
    input                           clk,
    input                           reset,
    input                           scan_en,
    input                           op_valid,
    input      [112*SLICES+31:0]    op_data,
    output reg                      beat_valid,
    output     [6:0]                beat_index,
    output                          beat_mark,
    output     [4:0]                beat_limb,
    output     [4:0]                beat_level,
    output     [7:0]                beat_scale,
    output     [5:0]                beat_tag,
    output reg [112*SLICES-1:0]     acc_data
);

    localparam OPERAND_BITS = 112 * SLICES;

    // INPUT REGISTER
    wire                      input_clk;
    reg  [OPERAND_BITS+31:0]  beat;

    tac_clock_gate input_gate (
        .clk         (clk),
        .enable      (op_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always @(posedge clk) begin
        if (reset) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= op_valid;
        end
    end

    always @(posedge input_clk) begin
        beat <= op_data;
    end

    // SIDEBAND FIELDS
    wire [31:0] sideband = beat[OPERAND_BITS +: 32];

    assign beat_index = sideband[6:0];
    assign beat_mark = sideband[7];
    assign beat_limb = sideband[12:8];
    assign beat_level = sideband[17:13];
    assign beat_scale = sideband[25:18];
    assign beat_tag = sideband[31:26];

    // FAN-OUT REGISTER
    wire fanout_clk;

    tac_clock_gate fanout_gate (
        .clk         (clk),
        .enable      (beat_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (fanout_clk)
    );

    always @(posedge fanout_clk) begin
        acc_data <= beat[OPERAND_BITS-1:0];
    end

endmodule
