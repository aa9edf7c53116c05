// Level and scale check of a group's products against its first product.
module tac_scale_tracker (
    input            clk,
    input            reset,
    input            scan_en,
    input      [7:0] threshold,
    input            open_now,
    input            member,
    input      [4:0] beat_limb,
    input      [4:0] beat_level,
    input      [7:0] beat_scale,
    input      [5:0] beat_tag,
    output reg [5:0] group_tag,
    output reg [4:0] group_limb,
    output reg [4:0] group_level,
    output reg [7:0] group_scale,
    output reg       group_rescale,
    output reg       level_mismatch,
    output reg       scale_mismatch,
    output reg       limb_mismatch
);

    // FIRST PRODUCT
    wire first_clk;

    tac_clock_gate first_gate (
        .clk         (clk),
        .enable      (open_now | reset),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    always @(posedge first_clk) begin
        group_tag <= beat_tag;
        group_limb <= beat_limb;
        group_level <= beat_level;
        group_scale <= beat_scale;
        group_rescale <= beat_scale >= threshold;
    end

    // LATER BEATS
    wire later = member & ~open_now;

    always @(posedge clk) begin
        if (reset || open_now) begin
            level_mismatch <= 1'b0;
            scale_mismatch <= 1'b0;
            limb_mismatch <= 1'b0;
        end else if (later) begin
            level_mismatch <= level_mismatch | (beat_level != group_level);
            scale_mismatch <= scale_mismatch | (beat_scale != group_scale);
            limb_mismatch <= limb_mismatch | (beat_limb != group_limb);
        end
    end

endmodule
