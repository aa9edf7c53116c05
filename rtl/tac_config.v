// Limb table, rescale threshold and status counters, cleared by the ring reset and the clk reset together.
module tac_config (
    input             clk,
    input             reset,
    input             config_reset,
    input             scan_en,
    output reg        configuration_clear,

    input             threshold_write,
    input      [7:0]  threshold_value,
    input             commit,
    input      [4:0]  commit_limb,
    input      [27:0] commit_q,
    input      [36:0] commit_mu,
    output reg [7:0]  threshold,

    input      [4:0]  limb_select,
    output     [27:0] limb_q,
    output     [36:0] limb_mu,

    input             lost,
    input             publish,
    input             publish_overrun,
    input             publish_mismatch,
    output reg [15:0] overruns,
    output reg [15:0] mismatches,
    output reg [15:0] lost_groups,
    output reg [15:0] requests
);

    // CONFIGURATION CLEAR
    // The clear is held for seven cycles after the configuration reset ends,
    // so that the ring node's synchronizer sees it however short the overlap
    // of the two resets was. It must still end before the ring node takes its
    // first packet after the ring reset.
    reg [2:0] clear_hold;

    always @(posedge clk) begin
        if (reset && config_reset) begin
            clear_hold <= 3'd6;
        end else if (!config_reset && clear_hold != 3'd0) begin
            clear_hold <= clear_hold - 3'd1;
        end
        configuration_clear <= (reset && config_reset) || clear_hold != 3'd0;
    end

    // RESCALE THRESHOLD
    always @(posedge clk) begin
        if (configuration_clear) begin
            threshold <= 8'hFF;
        end else if (threshold_write) begin
            threshold <= threshold_value;
        end
    end

    // LIMB TABLE
    wire [32*65-1:0] limb_table;

    genvar limb;
    generate
        for (limb = 0; limb < 32; limb = limb + 1) begin : table_entry
            wire entry_clk;

            tac_clock_gate entry_gate (
                .clk         (clk),
                .enable      ((commit && commit_limb == limb) | configuration_clear),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            reg [64:0] constants;

            always @(posedge entry_clk) begin
                if (configuration_clear) begin
                    constants <= 65'd0;
                end else begin
                    constants <= {commit_q, commit_mu};
                end
            end

            assign limb_table[limb*65 +: 65] = constants;
        end
    endgenerate

    wire [64:0] selected = limb_table[limb_select*65 +: 65];

    assign limb_q = selected[64:37];
    assign limb_mu = selected[36:0];

    // STATUS COUNTERS
    always @(posedge clk) begin
        if (config_reset) begin
            overruns <= 16'd0;
            mismatches <= 16'd0;
            lost_groups <= 16'd0;
            requests <= 16'd0;
        end else begin
            if (publish && publish_overrun && overruns != 16'hFFFF) begin
                overruns <= overruns + 16'd1;
            end
            if (publish && publish_mismatch && mismatches != 16'hFFFF) begin
                mismatches <= mismatches + 16'd1;
            end
            if (lost && lost_groups != 16'hFFFF) begin
                lost_groups <= lost_groups + 16'd1;
            end
            if (publish) begin
                requests <= requests + 16'd1;
            end
        end
    end

endmodule
