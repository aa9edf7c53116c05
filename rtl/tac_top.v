// Towhee-TAC ciphertext tensor multiply-accumulator, top level.
module tac_top #(
    parameter       SLICES = 6,
    parameter [7:0] RING_NODE = 8'h3C
) (
    input                        clk,
    input                        ring_clk,
    input                        rst_n,
    input                        ring_rst_n,

    input                        op_valid,
    input  [112*SLICES+31:0]     op_data,

    input                        pt_in_valid,
    input  [511:0]               pt_in_data,
    output                       pt_out_valid,
    output [511:0]               pt_out_data,

    output                       res_valid,
    output [28*SLICES+15:0]      res_data,
    input                        res_credit,

    output                       ks_valid,
    output [63:0]                ks_data,
    input                        ks_ready,

    input                        ring_in_valid,
    input  [31:0]                ring_in_data,
    output                       ring_out_valid,
    output [31:0]                ring_out_data,

    input                        scan_en,
    input                        test_mode,
    // Only the slice chains are connected before scan insertion.
    /* verilator lint_off UNUSEDSIGNAL */
    input  [2*SLICES+4:0]        scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [2*SLICES+4:0]        scan_out
);

    localparam OPERAND_BITS = 112 * SLICES;

    // RESETS
    // The clk reset has a copy for the west column, the spine and the east
    // column, and one beside each slice.
    wire              reset_west;
    wire              reset;
    wire              reset_east;
    wire [SLICES-1:0] copy_reset;
    wire config_reset;
    wire ring_reset;
    wire configuration_clear;

    tac_reset_sync #(
        .COPIES (SLICES + 3)
    ) clk_reset_sync (
        .clk       (clk),
        .reset_n   (rst_n),
        .test_mode (test_mode),
        .reset     ({copy_reset, reset_east, reset, reset_west})
    );

    tac_reset_sync config_reset_sync (
        .clk       (clk),
        .reset_n   (ring_rst_n),
        .test_mode (test_mode),
        .reset     (config_reset)
    );

    tac_reset_sync ring_reset_sync (
        .clk       (ring_clk),
        .reset_n   (ring_rst_n),
        .test_mode (test_mode),
        .reset     (ring_reset)
    );

    // OPERAND INPUT
    wire                    beat_valid;
    wire [6:0]              beat_index;
    wire                    beat_mark;
    wire [4:0]              beat_limb;
    wire [4:0]              beat_level;
    wire [7:0]              beat_scale;
    wire [5:0]              beat_tag;
    wire [OPERAND_BITS-1:0] acc_data;

    tac_operand_in #(
        .SLICES (SLICES)
    ) operand_in (
        .clk        (clk),
        .reset      (reset_west),
        .scan_en    (scan_en),
        .op_valid   (op_valid),
        .op_data    (op_data),
        .beat_valid (beat_valid),
        .beat_index (beat_index),
        .beat_mark  (beat_mark),
        .beat_limb  (beat_limb),
        .beat_level (beat_level),
        .beat_scale (beat_scale),
        .beat_tag   (beat_tag),
        .acc_data   (acc_data)
    );

    // SCALE TRACKER
    wire       open_now;
    wire       member;
    wire [7:0] threshold;
    wire [5:0] group_tag;
    wire [4:0] group_limb;
    wire [4:0] group_level;
    wire [7:0] group_scale;
    wire       group_rescale;
    wire       level_mismatch;
    wire       scale_mismatch;
    wire       limb_mismatch;

    tac_scale_tracker scale_tracker (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .threshold      (threshold),
        .open_now       (open_now),
        .member         (member),
        .beat_limb      (beat_limb),
        .beat_level     (beat_level),
        .beat_scale     (beat_scale),
        .beat_tag       (beat_tag),
        .group_tag      (group_tag),
        .group_limb     (group_limb),
        .group_level    (group_level),
        .group_scale    (group_scale),
        .group_rescale  (group_rescale),
        .level_mismatch (level_mismatch),
        .scale_mismatch (scale_mismatch),
        .limb_mismatch  (limb_mismatch)
    );

    // GROUP SEQUENCER
    wire                 acc_valid;
    wire                 acc_first;
    wire                 acc_bank;
    wire [6:0]           acc_index;
    wire [SLICES-1:0]    slice_acc_valid;
    wire [SLICES-1:0]    slice_acc_first;
    wire [SLICES-1:0]    slice_acc_bank;
    wire [7*SLICES-1:0]  slice_acc_index;
    wire [SLICES-1:0]    slice_read_kill;
    wire [SLICES-1:0]    slice_write_kill;
    wire [SLICES-1:0]    slice_drain_valid;
    wire [SLICES-1:0]    slice_drain_bank;
    wire [2*SLICES-1:0]  slice_drain_component;
    wire [7*SLICES-1:0]  slice_drain_index;
    wire [28*SLICES-1:0] slice_drain_q;
    wire [37*SLICES-1:0] slice_drain_mu;
    wire                 drain_valid;
    wire [4:0]  limb_select;
    wire [27:0] limb_q;
    wire [36:0] limb_mu;
    wire        result_valid;
    wire [15:0] result_sideband;
    wire        credit_east;
    wire [7:0]  credit_add;
    wire [7:0]  credit_count;
    wire        take;
    wire        request_write;
    wire [37:0] request_data;
    wire        request_publish;
    wire        publish_overrun;
    wire        publish_mismatch;
    wire        lost;

    tac_group_seq #(
        .SLICES (SLICES)
    ) group_seq (
        .clk              (clk),
        .reset            (reset),
        .copy_reset       (copy_reset),
        .config_reset     (config_reset),
        .scan_en          (scan_en),
        .beat_valid       (beat_valid),
        .beat_index       (beat_index),
        .beat_mark        (beat_mark),
        .open_now         (open_now),
        .member           (member),
        .group_tag        (group_tag),
        .group_limb       (group_limb),
        .group_level      (group_level),
        .group_scale      (group_scale),
        .group_rescale    (group_rescale),
        .level_mismatch   (level_mismatch),
        .scale_mismatch   (scale_mismatch),
        .limb_mismatch    (limb_mismatch),
        .acc_valid        (acc_valid),
        .acc_first        (acc_first),
        .acc_bank         (acc_bank),
        .acc_index        (acc_index),
        .slice_acc_valid       (slice_acc_valid),
        .slice_acc_first       (slice_acc_first),
        .slice_acc_bank        (slice_acc_bank),
        .slice_acc_index       (slice_acc_index),
        .slice_read_kill       (slice_read_kill),
        .slice_write_kill      (slice_write_kill),
        .slice_drain_valid     (slice_drain_valid),
        .slice_drain_bank      (slice_drain_bank),
        .slice_drain_component (slice_drain_component),
        .slice_drain_index     (slice_drain_index),
        .slice_drain_q         (slice_drain_q),
        .slice_drain_mu        (slice_drain_mu),
        .drain_valid      (drain_valid),
        .limb_select      (limb_select),
        .limb_q           (limb_q),
        .limb_mu          (limb_mu),
        .result_valid     (result_valid),
        .result_sideband  (result_sideband),
        .credit_east      (credit_east),
        .credit_add       (credit_add),
        .credit_count     (credit_count),
        .take_east        (take),
        .request_write    (request_write),
        .request_data     (request_data),
        .request_publish  (request_publish),
        .publish_overrun  (publish_overrun),
        .publish_mismatch (publish_mismatch),
        .lost             (lost)
    );

    // SLICES
    wire [SLICES-1:0]    out_valid;
    wire [28*SLICES-1:0] out_residue;

    genvar s;
    generate
        for (s = 0; s < SLICES; s = s + 1) begin : slice
            // Two registers carry the slice's reset copy to it.
            reg slice_reset_stage;
            reg slice_reset_copy;

            (* keep *)
            always @(posedge clk) begin
                slice_reset_stage <= copy_reset[s];
                slice_reset_copy <= slice_reset_stage;
            end

            wire slice_reset = test_mode ? !rst_n : slice_reset_copy;

            tac_slice slice_unit (
                .clk             (clk),
                .rst             (slice_reset),
                .acc_valid       (slice_acc_valid[s]),
                .acc_first       (slice_acc_first[s]),
                .acc_bank        (slice_acc_bank[s]),
                .acc_index       (slice_acc_index[7*s +: 7]),
                .acc_data        (acc_data[112*s +: 112]),
                .acc_read_kill   (slice_read_kill[s]),
                .acc_write_kill  (slice_write_kill[s]),
                .drain_valid     (slice_drain_valid[s]),
                .drain_bank      (slice_drain_bank[s]),
                .drain_component (slice_drain_component[2*s +: 2]),
                .drain_index     (slice_drain_index[7*s +: 7]),
                .drain_q         (slice_drain_q[28*s +: 28]),
                .drain_mu        (slice_drain_mu[37*s +: 37]),
                .out_valid       (out_valid[s]),
                .out_residue     (out_residue[28*s +: 28]),
                .scan_en         (scan_en),
                .scan_in         (scan_in[2*s +: 2]),
                .scan_out        (scan_out[2*s +: 2])
            );
        end
    endgenerate

    assign scan_out[2*SLICES +: 5] = 5'd0;

    // RESULT OUTPUT
    tac_result_out #(
        .SLICES (SLICES)
    ) result_out (
        .clk             (clk),
        .reset           (reset_east),
        .scan_en         (scan_en),
        .out_residue     (out_residue),
        .result_valid    (result_valid),
        .result_sideband (result_sideband),
        .res_valid       (res_valid),
        .res_data        (res_data),
        .res_credit      (res_credit),
        .credit_east     (credit_east)
    );

    // KEY-SWITCH REQUEST QUEUE
    tac_ks_queue ks_queue (
        .clk             (clk),
        .reset           (reset_east),
        .scan_en         (scan_en),
        .request_write   (request_write),
        .request_data    (request_data),
        .request_publish (request_publish),
        .ks_ready        (ks_ready),
        .ks_valid        (ks_valid),
        .ks_data         (ks_data),
        .take            (take)
    );

    // PASS-THROUGH
    tac_pass_through pass_through (
        .clk          (clk),
        .reset_west   (reset_west),
        .reset_east   (reset_east),
        .scan_en      (scan_en),
        .pt_in_valid  (pt_in_valid),
        .pt_in_data   (pt_in_data),
        .pt_out_valid (pt_out_valid),
        .pt_out_data  (pt_out_data)
    );

    // CONFIGURATION AND STATUS
    wire        threshold_write;
    wire [7:0]  threshold_value;
    wire        commit;
    wire [4:0]  commit_limb;
    wire [27:0] commit_q;
    wire [36:0] commit_mu;
    wire [15:0] overruns;
    wire [15:0] mismatches;
    wire [15:0] lost_groups;
    wire [15:0] requests;

    tac_config configuration (
        .clk                 (clk),
        .reset               (reset),
        .config_reset        (config_reset),
        .scan_en             (scan_en),
        .configuration_clear (configuration_clear),
        .threshold_write     (threshold_write),
        .threshold_value     (threshold_value),
        .commit              (commit),
        .commit_limb         (commit_limb),
        .commit_q            (commit_q),
        .commit_mu           (commit_mu),
        .threshold           (threshold),
        .limb_select         (limb_select),
        .limb_q              (limb_q),
        .limb_mu             (limb_mu),
        .lost                (lost),
        .publish             (request_publish),
        .publish_overrun     (publish_overrun),
        .publish_mismatch    (publish_mismatch),
        .overruns            (overruns),
        .mismatches          (mismatches),
        .lost_groups         (lost_groups),
        .requests            (requests)
    );

    // REGISTER RING
    wire        write_request;
    wire [1:0]  write_kind;
    wire [7:0]  write_value;
    wire [4:0]  write_limb;
    wire [27:0] write_q;
    wire [36:0] write_mu;
    wire        write_acknowledge;
    wire        snapshot_request;
    wire        snapshot_acknowledge;
    wire [71:0] snapshot;

    tac_ring_node #(
        .SLICES    (SLICES),
        .RING_NODE (RING_NODE)
    ) ring_node (
        .ring_clk             (ring_clk),
        .ring_reset           (ring_reset),
        .configuration_clear  (configuration_clear),
        .scan_en              (scan_en),
        .ring_in_valid        (ring_in_valid),
        .ring_in_data         (ring_in_data),
        .ring_out_valid       (ring_out_valid),
        .ring_out_data        (ring_out_data),
        .write_request        (write_request),
        .write_kind           (write_kind),
        .write_value          (write_value),
        .write_limb           (write_limb),
        .write_q              (write_q),
        .write_mu             (write_mu),
        .write_acknowledge    (write_acknowledge),
        .snapshot_request     (snapshot_request),
        .snapshot_acknowledge (snapshot_acknowledge),
        .snapshot             (snapshot)
    );

    tac_ring_bridge ring_bridge (
        .clk                  (clk),
        .reset                (reset),
        .config_reset         (config_reset),
        .configuration_clear  (configuration_clear),
        .scan_en              (scan_en),
        .write_request        (write_request),
        .write_kind           (write_kind),
        .write_value          (write_value),
        .write_limb           (write_limb),
        .write_q              (write_q),
        .write_mu             (write_mu),
        .write_acknowledge    (write_acknowledge),
        .snapshot_request     (snapshot_request),
        .snapshot_acknowledge (snapshot_acknowledge),
        .snapshot             (snapshot),
        .credit_count         (credit_count),
        .overruns             (overruns),
        .mismatches           (mismatches),
        .lost_groups          (lost_groups),
        .requests             (requests),
        .credit_add           (credit_add),
        .threshold_write      (threshold_write),
        .threshold_value      (threshold_value),
        .commit               (commit),
        .commit_limb          (commit_limb),
        .commit_q             (commit_q),
        .commit_mu            (commit_mu)
    );

    // STAGE COUNT CHECKS
    // A beat on the operand port reaches the slice input two edges later, and
    // a drain read register reaches the result register twelve edges later
    // (the slice output eleven). The check registers serve the assertions only.
    reg                    port_valid;
    reg [6:0]              port_index;
    reg [OPERAND_BITS-1:0] port_operands;
    reg                    entry_valid;
    reg [6:0]              entry_index;
    reg [OPERAND_BITS-1:0] entry_operands;
    reg [11:0]             read_history;
    reg [15:0]             check_key;    // 16'hC3A5 once a reset has acted
    reg [15:0]             slice_key;    // 16'h5A3C once the slices' reset has followed it

    always @(posedge clk) begin
        port_valid <= op_valid;
        port_index <= op_data[OPERAND_BITS +: 7];
        port_operands <= op_data[OPERAND_BITS-1:0];
        entry_valid <= port_valid;
        entry_index <= port_index;
        entry_operands <= port_operands;
        if (reset) begin
            read_history <= 12'd0;
            check_key <= 16'hC3A5;
            slice_key <= 16'd0;
        end else begin
            read_history <= {read_history[10:0], drain_valid};
            if (slice[0].slice_reset && check_key == 16'hC3A5) begin
                slice_key <= 16'h5A3C;
            end
        end
    end

    // Gate-level runs start from arbitrary register contents, so the checks
    // wait for the first reset and for the slices' reset after it. From a
    // random start the synchronizer can pulse the reset for one cycle before
    // the power-on reset, which reaches the slices two cycles later.
    wire checks_on = !reset && !slice[0].slice_reset && check_key == 16'hC3A5 && slice_key == 16'h5A3C;

    always @(posedge clk) begin
        if (checks_on && acc_valid) begin
            assert (entry_valid && entry_index == acc_index && entry_operands == acc_data);
        end
        if (checks_on) begin
            assert (slice_acc_valid == {SLICES{acc_valid}} && slice_acc_first == {SLICES{acc_first}});
            assert (slice_acc_bank == {SLICES{acc_bank}} && slice_acc_index == {SLICES{acc_index}});
            assert (slice_drain_valid == {SLICES{drain_valid}});
            assert (out_valid == {SLICES{read_history[10]}});
            assert (res_valid == read_history[11]);
        end
    end

endmodule
