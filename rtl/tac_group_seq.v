// Group sequencer: group framing, overrun checks, drain order and the credit count.
module tac_group_seq #(
    parameter SLICES = 8
) (
    input             clk,
    input             reset,
    input  [SLICES-1:0] copy_reset,     // reset copy beside each slice
    input             config_reset,
    input             scan_en,

    input             beat_valid,
    input      [6:0]  beat_index,
    input             beat_mark,
    output            open_now,
    output            member,

    input      [5:0]  group_tag,
    input      [4:0]  group_limb,
    input      [4:0]  group_level,
    input      [7:0]  group_scale,
    input             group_rescale,
    input             level_mismatch,
    input             scale_mismatch,
    input             limb_mismatch,

    output reg                 acc_valid,
    output reg                 acc_first,
    output reg                 acc_bank,
    output reg [6:0]           acc_index,

    // one copy for each slice
    output     [SLICES-1:0]    slice_acc_valid,
    output     [SLICES-1:0]    slice_acc_first,
    output     [SLICES-1:0]    slice_acc_bank,
    output     [7*SLICES-1:0]  slice_acc_index,
    output     [SLICES-1:0]    slice_read_kill,
    output     [SLICES-1:0]    slice_write_kill,
    output     [SLICES-1:0]    slice_drain_valid,
    output     [SLICES-1:0]    slice_drain_bank,
    output     [2*SLICES-1:0]  slice_drain_component,
    output     [7*SLICES-1:0]  slice_drain_index,
    output     [28*SLICES-1:0] slice_drain_q,
    output     [37*SLICES-1:0] slice_drain_mu,

    output            drain_valid,
    output     [4:0]  limb_select,
    input      [27:0] limb_q,
    input      [36:0] limb_mu,

    output            result_valid,
    output     [15:0] result_sideband,

    input             credit_east,
    input      [7:0]  credit_add,
    output reg [7:0]  credit_count,

    input             take_east,
    output reg        request_write,
    output reg [37:0] request_data,
    output            request_publish,
    output            publish_overrun,
    output            publish_mismatch,
    output            lost
);

    // GROUP FRAMING
    reg       group_open;
    reg       group_bank;
    reg [7:0] products_done;    // saturates at 128
    reg       too_long;
    reg [1:0] dropped;          // a bit per bank

    wire start_beat = beat_mark && beat_index == 7'd0;
    wire end_beat = beat_index == 7'd127;
    wire close_now = beat_valid && group_open && beat_mark && end_beat;

    assign open_now = beat_valid && !group_open && start_beat;
    assign member = beat_valid && (group_open || start_beat);

    wire products_empty = products_done == 8'd0;
    wire beat_bank = open_now ? !group_bank : group_bank;
    wire beat_first = open_now || products_empty;
    wire beat_extra = !open_now && products_done[7];
    wire beat_dropped = !open_now && dropped[beat_bank];

    always @(posedge clk) begin
        if (reset) begin
            group_open <= 1'b0;
            group_bank <= 1'b1;
            products_done <= 8'd0;
            too_long <= 1'b0;
        end else if (open_now) begin
            group_open <= 1'b1;
            group_bank <= !group_bank;
            products_done <= 8'd0;
            too_long <= 1'b0;
        end else if (member) begin
            if (close_now) begin
                group_open <= 1'b0;
            end
            if (end_beat && !products_done[7]) begin
                products_done <= products_done + 8'd1;
            end
            if (beat_extra) begin
                too_long <= 1'b1;
            end
        end
    end

    // ACCUMULATING CONTROL
    wire next_acc_valid = member && !beat_extra && !beat_dropped;

    always @(posedge clk) begin
        if (reset) begin
            acc_valid <= 1'b0;
            acc_first <= 1'b0;
            acc_bank <= 1'b0;
            acc_index <= 7'd0;
        end else begin
            acc_valid <= next_acc_valid;
            acc_first <= beat_first;
            acc_bank <= beat_bank;
            acc_index <= beat_index;
        end
    end

    // Copy of the slices' control, stage k in cycle k of the beat.
    reg [8:3]  stage_valid;
    reg [6:3]  stage_first;
    reg [8:3]  stage_bank;
    reg [41:0] stage_index;     // 7 bits a stage, stage 3 lowest

    always @(posedge clk) begin
        if (reset) begin
            stage_valid <= 6'd0;
            stage_first <= 4'd0;
            stage_bank <= 6'd0;
            stage_index <= 42'd0;
        end else begin
            stage_valid <= {stage_valid[7:3], acc_valid};
            stage_first <= {stage_first[5:3], acc_first};
            stage_bank <= {stage_bank[7:3], acc_bank};
            stage_index <= {stage_index[34:0], acc_index};
        end
    end

    // OVERRUN CHECKS
    // Both checks are made two cycles ahead of the SRAM edge, against the
    // drain reads decided before this cycle, so they never wait on this
    // cycle's drain decision.
    reg  [1:0] drain_left;          // a bank's drain has reads left
    reg  [1:0] read_component;      // next drain read
    reg  [6:0] read_index;
    wire       head_bank;

    wire       read_bank = stage_bank[6];
    wire       write_bank = stage_bank[8];
    wire [6:0] write_index = stage_index[35 +: 7];

    wire read_conflict = stage_valid[6] && !stage_first[6] && drain_left[read_bank];
    wire write_behind = head_bank == write_bank && read_component == 2'd2 && read_index > write_index;
    wire write_conflict = stage_valid[8] && drain_left[write_bank] && !write_behind;

    wire [1:0] overrun_event;

    assign overrun_event[0] = (read_conflict && !read_bank) || (write_conflict && !write_bank);
    assign overrun_event[1] = (read_conflict && read_bank) || (write_conflict && write_bank);

    wire [1:0] open_bank = {open_now && beat_bank, open_now && !beat_bank};

    wire next_read_kill = stage_valid[6] && !stage_first[6] && (dropped[read_bank] || drain_left[read_bank]);
    wire next_write_kill = stage_valid[8] && (dropped[write_bank] || write_conflict);

    always @(posedge clk) begin
        if (reset) begin
            dropped <= 2'b00;
        end else begin
            dropped <= (dropped & ~open_bank) | overrun_event;
        end
    end

    // DRAIN QUEUE
    // A closed group is queued in cycle c+2 and may first drain in cycle c+9;
    // until then it is the newest entry and still collects overrun events.
    reg        close_pending;
    reg [1:0]  head;
    reg [2:0]  entry_count;
    reg [2:0]  newest_wait;
    reg [3:0]  entry_bank;
    reg [3:0]  entry_dropped;
    wire [4*37-1:0] entry_request;

    wire [1:0] tail = head + entry_count[1:0] - 2'd1;
    wire [1:0] slot = head + entry_count[1:0];
    wire       queue_full = entry_count[2];
    wire       push = close_pending && !queue_full;
    wire       tail_bank = entry_bank[tail];
    wire       tail_event = overrun_event[tail_bank];
    wire       push_dropped = dropped[group_bank] || overrun_event[group_bank];

    // Request fields without the overrun bit, which is added as the group leaves.
    wire [36:0] group_request = {products_done, too_long, limb_mismatch, scale_mismatch, level_mismatch,
                                 group_rescale, group_scale, group_level, group_limb, group_tag};

    assign lost = close_pending && queue_full;

    always @(posedge clk) begin
        if (reset) begin
            close_pending <= 1'b0;
        end else begin
            close_pending <= close_now;
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : queue_entry
            wire entry_clk;

            tac_clock_gate entry_gate (
                .clk         (clk),
                .enable      ((push && slot == entry) | reset),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            reg [36:0] request;

            always @(posedge entry_clk) begin
                request <= group_request;
            end

            assign entry_request[entry*37 +: 37] = request;
        end
    endgenerate

    // HEAD OF THE QUEUE
    reg  [4:0] entries_used;        // key-switch entries held or reserved
    reg        take_spine;

    wire        head_ready = entry_count != 3'd0 && (entry_count != 3'd1 || newest_wait == 3'd0);
    wire        head_dropped = entry_dropped[head];
    wire [36:0] head_request = entry_request[head*37 +: 37];

    assign head_bank = entry_bank[head];

    // DRAIN ISSUE
    wire drain_first = read_component == 2'd0 && read_index == 7'd0;
    wire last_read = read_component == 2'd2 && read_index == 7'd127;
    wire entry_free = !entries_used[4];
    wire issue = !reset && head_ready && !head_dropped && credit_count != 8'd0 && (entry_free || !drain_first);
    wire skip = !reset && head_ready && head_dropped && entry_free;
    wire pop = (issue && last_read) || skip;
    wire start = (issue && drain_first) || skip;

    always @(posedge clk) begin
        if (reset) begin
            head <= 2'd0;
            entry_count <= 3'd0;
            newest_wait <= 3'd0;
            entry_bank <= 4'd0;
            entry_dropped <= 4'd0;
            drain_left <= 2'b00;
            read_component <= 2'd0;
            read_index <= 7'd0;
            entries_used <= 5'd0;
            take_spine <= 1'b0;
        end else begin
            head <= head + {1'b0, pop};
            entry_count <= entry_count + {2'b0, push} - {2'b0, pop};

            if (push) begin
                newest_wait <= 3'd6;
                entry_bank[slot] <= group_bank;
                entry_dropped[slot] <= push_dropped;
            end else if (newest_wait != 3'd0) begin
                newest_wait <= newest_wait - 3'd1;
                if (tail_event) begin
                    entry_dropped[tail] <= 1'b1;
                end
            end

            if (issue && last_read) begin
                drain_left[head_bank] <= 1'b0;
            end
            if (newest_wait == 3'd1 && !entry_dropped[tail] && !tail_event) begin
                drain_left[tail_bank] <= 1'b1;
            end

            if (issue) begin
                read_index <= read_index + 7'd1;
                if (read_index == 7'd127) begin
                    read_component <= last_read ? 2'd0 : read_component + 2'd1;
                end
            end

            entries_used <= entries_used + {4'd0, start} - {4'd0, take_spine};
            take_spine <= take_east;
        end
    end

    // HEAD LIMB
    // The limb table is read with a register that holds the head entry's
    // limb, so that the head pointer's multiplexer stays out of the read that
    // the constants' copies take at a drain start. The register follows the
    // entry that heads the queue after this edge. A group pushed at this edge
    // is read a cycle later, which is in time, since it waits six cycles
    // before it may drain.
    wire [1:0] next_head = head + {1'b0, pop};
    reg  [4:0] head_limb;

    always @(posedge clk) begin
        head_limb <= entry_request[next_head*37 + 6 +: 5];
    end

    assign limb_select = head_limb;

    // DRAIN READ REGISTER AND RESULT DELAY LINE
    // Stage k holds a read issued in cycle t during cycle t+1+k. Stage 11
    // feeds the result register, and a token in stage 12 is in step with the
    // last beat on res_data.
    reg [11:0] line_valid;
    reg [12:0] line_token;
    reg [12:0] line_overrun;
    reg [12:0] line_mismatch;
    reg [15:0] read_sideband;
    wire [12*16-1:0] line_sideband;

    wire read_clk;

    tac_clock_gate read_gate (
        .clk         (clk),
        .enable      (issue | reset),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        read_sideband <= {head_request[24], head_request[5:0], read_index, read_component};
    end

    always @(posedge clk) begin
        if (reset) begin
            line_valid <= 12'd0;
            line_token <= 13'd0;
            line_overrun <= 13'd0;
            line_mismatch <= 13'd0;
        end else begin
            line_valid <= {line_valid[10:0], issue};
            line_token <= {line_token[11:0], pop};
            line_overrun <= {line_overrun[11:0], head_dropped};
            line_mismatch <= {line_mismatch[11:0], |head_request[27:25]};
        end
    end

    genvar stage;
    generate
        for (stage = 1; stage < 12; stage = stage + 1) begin : line_stage
            wire stage_clk;

            tac_clock_gate stage_gate (
                .clk         (clk),
                .enable      (line_valid[stage-1] | reset),
                .test_enable (scan_en),
                .gated_clk   (stage_clk)
            );

            reg [15:0] sideband;

            always @(posedge stage_clk) begin
                sideband <= line_sideband[(stage-1)*16 +: 16];
            end

            assign line_sideband[stage*16 +: 16] = sideband;
        end
    endgenerate

    assign line_sideband[15:0] = read_sideband;

    assign drain_valid = line_valid[0];
    assign result_valid = line_valid[11];
    assign result_sideband = line_sideband[11*16 +: 16];
    assign request_publish = line_token[12];
    assign publish_overrun = line_overrun[12];
    assign publish_mismatch = line_mismatch[12];

    // SLICE COPIES
    // Every register that drives the slices stands once for each slice, next
    // to it, and loads what the shared register would load in the same
    // cycle. One register along the whole spine missed setup by up to 124 ps
    // in trial top-x6r. The copies take the reset from a synchronizer stage
    // of their own, which acts in the same cycle as the shared one. The keep
    // attribute stops synthesis from merging the copies.
    genvar copy;
    generate
        for (copy = 0; copy < SLICES; copy = copy + 1) begin : slice_copy
            reg        acc_valid_copy;
            reg        acc_first_copy;
            reg        acc_bank_copy;
            reg [6:0]  acc_index_copy;
            reg        read_kill_copy;
            reg        write_kill_copy;
            reg        drain_valid_copy;

            // The copy decodes the beat itself from the beat register and
            // the group's registers, so that the decode sits beside its
            // slice and not beside the shared registers.
            wire       copy_acc_valid;
            wire       copy_beat_first;
            wire       copy_beat_bank;

            tac_beat_decode beat_decode (
                .beat_valid     (beat_valid),
                .beat_index     (beat_index),
                .beat_mark      (beat_mark),
                .group_open     (group_open),
                .group_bank     (group_bank),
                .products_empty (products_empty),
                .products_full  (products_done[7]),
                .dropped        (dropped),
                .next_acc_valid (copy_acc_valid),
                .beat_first     (copy_beat_first),
                .beat_bank      (copy_beat_bank)
            );

            (* keep *)
            always @(posedge clk) begin
                if (copy_reset[copy]) begin
                    acc_valid_copy <= 1'b0;
                    acc_first_copy <= 1'b0;
                    acc_bank_copy <= 1'b0;
                    acc_index_copy <= 7'd0;
                    read_kill_copy <= 1'b0;
                    write_kill_copy <= 1'b0;
                    drain_valid_copy <= 1'b0;
                end else begin
                    acc_valid_copy <= copy_acc_valid;
                    acc_first_copy <= copy_beat_first;
                    acc_bank_copy <= copy_beat_bank;
                    acc_index_copy <= beat_index;
                    read_kill_copy <= next_read_kill;
                    write_kill_copy <= next_write_kill;
                    drain_valid_copy <= issue;
                end
            end

            // drain read
            wire       copy_read_clk;
            reg        bank_copy;
            reg [1:0]  component_copy;
            reg [6:0]  index_copy;

            tac_clock_gate copy_read_gate (
                .clk         (clk),
                .enable      (issue | copy_reset[copy]),
                .test_enable (scan_en),
                .gated_clk   (copy_read_clk)
            );

            (* keep *)
            always @(posedge copy_read_clk) begin
                bank_copy <= head_bank;
                component_copy <= read_component;
                index_copy <= read_index;
            end

            // group constants
            wire       copy_constant_clk;
            reg [27:0] q_copy;
            reg [36:0] mu_copy;

            tac_clock_gate copy_constant_gate (
                .clk         (clk),
                .enable      ((issue && drain_first) | copy_reset[copy]),
                .test_enable (scan_en),
                .gated_clk   (copy_constant_clk)
            );

            (* keep *)
            always @(posedge copy_constant_clk) begin
                q_copy <= limb_q;
                mu_copy <= limb_mu;
            end

            assign slice_acc_valid[copy] = acc_valid_copy;
            assign slice_acc_first[copy] = acc_first_copy;
            assign slice_acc_bank[copy] = acc_bank_copy;
            assign slice_acc_index[7*copy +: 7] = acc_index_copy;
            assign slice_read_kill[copy] = read_kill_copy;
            assign slice_write_kill[copy] = write_kill_copy;
            assign slice_drain_valid[copy] = drain_valid_copy;
            assign slice_drain_bank[copy] = bank_copy;
            assign slice_drain_component[2*copy +: 2] = component_copy;
            assign slice_drain_index[7*copy +: 7] = index_copy;
            assign slice_drain_q[28*copy +: 28] = q_copy;
            assign slice_drain_mu[37*copy +: 37] = mu_copy;
        end
    endgenerate

    // REQUEST CONTENTS
    // A request is written behind the key-switch queue's visible entries
    // when its group leaves the drain queue, and is published when its token
    // reaches stage 12.
    wire request_clk;

    tac_clock_gate request_gate (
        .clk         (clk),
        .enable      (pop | reset),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge clk) begin
        if (reset) begin
            request_write <= 1'b0;
        end else begin
            request_write <= pop;
        end
    end

    always @(posedge request_clk) begin
        request_data <= {head_request[36:28], head_dropped, head_request[27:0]};
    end

    // CREDIT COUNT
    // A clk reset alone keeps the count and adds back the reads still in
    // stages 0 to 11, whose beats will never reach res_data. Only both resets
    // together clear it. The sum is formed before the issue decision, which
    // only selects the debited copy.
    reg       credit_spine;
    reg [3:0] in_flight;            // reads in stages 0 to 11

    wire [3:0] refund = reset ? in_flight : 4'd0;
    wire [9:0] credit_kept = {2'd0, credit_count} + {9'd0, credit_spine} + {2'd0, credit_add} + {6'd0, refund};
    wire [9:0] credit_spent = credit_kept - 10'd1;
    wire [7:0] kept_limited = credit_kept[9:8] != 2'd0 ? 8'hFF : credit_kept[7:0];
    wire [7:0] spent_limited = credit_spent[9:8] != 2'd0 ? 8'hFF : credit_spent[7:0];

    always @(posedge clk) begin
        credit_spine <= credit_east;
    end

    always @(posedge clk) begin
        if (reset) begin
            in_flight <= 4'd0;
        end else begin
            in_flight <= in_flight + {3'd0, issue} - {3'd0, line_valid[11]};
        end
    end

    always @(posedge clk) begin
        if (reset && config_reset) begin
            credit_count <= 8'd0;
        end else if (issue) begin
            credit_count <= spent_limited;
        end else begin
            credit_count <= kept_limited;
        end
    end

endmodule
