// Clock-domain end of the ring node's write and snapshot handshakes.
module tac_ring_bridge (
    input             clk,
    input             reset,
    input             config_reset,
    input             configuration_clear,
    input             scan_en,

    input             write_request,
    input      [1:0]  write_kind,
    input      [7:0]  write_value,
    input      [4:0]  write_limb,
    input      [27:0] write_q,
    input      [36:0] write_mu,
    output reg        write_acknowledge,

    input             snapshot_request,
    output reg        snapshot_acknowledge,
    output reg [71:0] snapshot,

    input      [7:0]  credit_count,
    input      [15:0] overruns,
    input      [15:0] mismatches,
    input      [15:0] lost_groups,
    input      [15:0] requests,

    output reg [7:0]  credit_add,
    output            threshold_write,
    output     [7:0]  threshold_value,
    output            commit,
    output     [4:0]  commit_limb,
    output     [27:0] commit_q,
    output     [36:0] commit_mu
);

    localparam [1:0] KIND_CREDIT = 2'd0;
    localparam [1:0] KIND_THRESHOLD = 2'd1;
    localparam [1:0] KIND_COMMIT = 2'd2;

    // WRITE HANDSHAKE
    // The payload has been stable since the request rose, so it is used
    // directly once the synchronized request is seen. Only both resets
    // together stop this end: a request raised just before a ring reset alone
    // is still taken, since the ring node has already answered it.
    wire write_seen;

    tac_sync write_sync (
        .clk      (clk),
        .reset    (configuration_clear),
        .data_in  (write_request),
        .data_out (write_seen)
    );

    wire accept = write_seen && !write_acknowledge;

    // The configuration registers its clear, so this end is also held in the
    // first cycle in which both resets are asserted. A CREDIT write accepted
    // there would reach the count after the count's last clearing edge.
    wire write_clear = configuration_clear || (reset && config_reset);

    always @(posedge clk) begin
        if (write_clear) begin
            write_acknowledge <= 1'b0;
            credit_add <= 8'd0;
        end else begin
            if (accept) begin
                write_acknowledge <= 1'b1;
            end else if (!write_seen) begin
                write_acknowledge <= 1'b0;
            end
            credit_add <= (accept && write_kind == KIND_CREDIT) ? write_value : 8'd0;
        end
    end

    assign threshold_write = accept && write_kind == KIND_THRESHOLD;
    assign threshold_value = write_value;
    assign commit = accept && write_kind == KIND_COMMIT;
    assign commit_limb = write_limb;
    assign commit_q = write_q;
    assign commit_mu = write_mu;

    // SNAPSHOT HANDSHAKE
    wire snapshot_seen;
    wire capture = snapshot_seen && !snapshot_acknowledge;
    wire snapshot_clk;

    tac_sync snapshot_sync (
        .clk      (clk),
        .reset    (configuration_clear),
        .data_in  (snapshot_request),
        .data_out (snapshot_seen)
    );

    always @(posedge clk) begin
        if (configuration_clear) begin
            snapshot_acknowledge <= 1'b0;
        end else if (capture) begin
            snapshot_acknowledge <= 1'b1;
        end else if (!snapshot_seen) begin
            snapshot_acknowledge <= 1'b0;
        end
    end

    // The snapshot register takes no reset term: it changes only at a
    // capture, so a clear cannot change it while the ring end may load it.
    // The ring end loads it only after a capture.
    tac_clock_gate snapshot_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        snapshot <= {credit_count, requests, lost_groups, mismatches, overruns};
    end

endmodule
