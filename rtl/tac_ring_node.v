// Register ring node with its registers and the ring clock end of the handshakes.
module tac_ring_node #(
    parameter       SLICES = 8,
    parameter [7:0] RING_NODE = 8'h3C
) (
    input             ring_clk,
    input             ring_reset,
    input             configuration_clear,
    input             scan_en,

    input             ring_in_valid,
    input      [31:0] ring_in_data,
    output reg        ring_out_valid,
    output reg [31:0] ring_out_data,

    output reg        write_request,
    output reg [1:0]  write_kind,
    output reg [7:0]  write_value,
    output reg [4:0]  write_limb,
    output reg [27:0] write_q,
    output reg [36:0] write_mu,
    input             write_acknowledge,

    output reg        snapshot_request,
    input             snapshot_acknowledge,
    input      [71:0] snapshot
);

    localparam [7:0] REGISTER_ID = 8'h00;
    localparam [7:0] REGISTER_CREDIT = 8'h01;
    localparam [7:0] REGISTER_THRESHOLD = 8'h02;
    localparam [7:0] REGISTER_LIMB_Q = 8'h03;
    localparam [7:0] REGISTER_LIMB_MU = 8'h04;
    localparam [7:0] REGISTER_LIMB_COMMIT = 8'h05;
    localparam [7:0] REGISTER_OVERRUNS = 8'h06;
    localparam [7:0] REGISTER_MISMATCHES = 8'h07;
    localparam [7:0] REGISTER_LOST = 8'h08;
    localparam [7:0] REGISTER_REQUESTS = 8'h09;

    localparam [1:0] KIND_CREDIT = 2'd0;
    localparam [1:0] KIND_THRESHOLD = 2'd1;
    localparam [1:0] KIND_COMMIT = 2'd2;

    localparam [1:0] OP_READ = 2'd1;
    localparam [1:0] OP_WRITE = 2'd2;

    localparam [31:0] SLICE_COUNT = SLICES;

    // INPUT STAGE
    wire       input_clk;
    reg        word_valid;
    reg [31:0] word;
    reg        out_header;          // the word in the output stage is a header

    tac_clock_gate input_gate (
        .clk         (ring_clk),
        .enable      (ring_in_valid | ring_reset),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= ring_in_valid;
        end
    end

    always @(posedge input_clk) begin
        word <= ring_in_data;
    end

    // PACKET FRAMING
    // A valid word right behind a valid header is its data word. The header
    // is marked done only when that data word is present, which is known from
    // ring_in_valid in the cycle the header leaves the input stage.
    wire       word_header = word_valid && !(ring_out_valid && out_header);
    wire [1:0] word_op = word[31:30];
    wire [7:0] word_register = word[7:0];
    wire       write_acknowledge_seen;
    wire       write_busy = write_request || write_acknowledge_seen;

    wire addressed = word_header && !word[29] && word[27:20] == RING_NODE && (word_op == OP_READ || word_op == OP_WRITE);
    wire serve = addressed && ring_in_valid;
    wire crossing = word_register == REGISTER_CREDIT || word_register == REGISTER_THRESHOLD || word_register == REGISTER_LIMB_COMMIT;
    wire retry = serve && word_op == OP_WRITE && crossing && write_busy;

    reg       read_pending;
    reg       write_pending;
    reg [7:0] pending_register;

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            read_pending <= 1'b0;
            write_pending <= 1'b0;
            pending_register <= 8'd0;
        end else begin
            read_pending <= serve && word_op == OP_READ;
            write_pending <= serve && word_op == OP_WRITE && !retry;
            pending_register <= word_register;
        end
    end

    // CONFIGURATION CLEAR
    wire clear_seen;

    tac_sync clear_sync (
        .clk      (ring_clk),
        .reset    (1'b0),
        .data_in  (configuration_clear),
        .data_out (clear_seen)
    );

    // REGISTERS
    reg [27:0] staged_q;
    reg [31:0] staged_mu;
    reg [7:0]  threshold_copy;
    reg [71:0] status_copy;
    reg [31:0] read_value;

    wire launch = write_pending && (pending_register == REGISTER_CREDIT || pending_register == REGISTER_THRESHOLD
                            || pending_register == REGISTER_LIMB_COMMIT);

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            staged_q <= 28'd0;
            staged_mu <= 32'd0;
        end else if (write_pending) begin
            if (pending_register == REGISTER_LIMB_Q) begin
                staged_q <= word[27:0];
            end
            if (pending_register == REGISTER_LIMB_MU) begin
                staged_mu <= word;
            end
        end
    end

    // The threshold copy follows the threshold itself, which only the clear
    // of both resets sets back, and takes a write exactly when it is launched.
    always @(posedge ring_clk) begin
        if (clear_seen) begin
            threshold_copy <= 8'hFF;
        end else if (launch && !ring_reset && pending_register == REGISTER_THRESHOLD) begin
            threshold_copy <= word[7:0];
        end
    end

    always @(*) begin
        case (pending_register)
            REGISTER_ID:          read_value = {16'h7AC0, SLICE_COUNT[7:0], 8'h01};
            REGISTER_CREDIT:      read_value = {24'd0, status_copy[71:64]};
            REGISTER_THRESHOLD:   read_value = {24'd0, threshold_copy};
            REGISTER_LIMB_Q:      read_value = {4'd0, staged_q};
            REGISTER_LIMB_MU:     read_value = staged_mu;
            REGISTER_OVERRUNS:    read_value = {16'd0, status_copy[15:0]};
            REGISTER_MISMATCHES:  read_value = {16'd0, status_copy[31:16]};
            REGISTER_LOST:        read_value = {16'd0, status_copy[47:32]};
            REGISTER_REQUESTS:    read_value = {16'd0, status_copy[63:48]};
            default:              read_value = 32'd0;
        endcase
    end

    // OUTPUT STAGE
    wire output_clk;

    tac_clock_gate output_gate (
        .clk         (ring_clk),
        .enable      (word_valid | ring_reset),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_out_valid <= 1'b0;
            out_header <= 1'b0;
        end else begin
            ring_out_valid <= word_valid;
            out_header <= word_header;
        end
    end

    always @(posedge output_clk) begin
        if (read_pending) begin
            ring_out_data <= read_value;
        end else begin
            ring_out_data <= {word[31:30], word[29] | serve, word[28] | retry, word[27:0]};
        end
    end

    // WRITE HANDSHAKE
    tac_sync write_acknowledge_sync (
        .clk      (ring_clk),
        .reset    (ring_reset),
        .data_in  (write_acknowledge),
        .data_out (write_acknowledge_seen)
    );

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            write_request <= 1'b0;
        end else if (launch) begin
            write_request <= 1'b1;
        end else if (write_acknowledge_seen) begin
            write_request <= 1'b0;
        end
    end

    always @(posedge ring_clk) begin
        if (launch) begin
            write_value <= word[7:0];
            write_limb <= word[4:0];
            write_q <= staged_q;
            write_mu <= {word[12:8], staged_mu};
            if (pending_register == REGISTER_CREDIT) begin
                write_kind <= KIND_CREDIT;
            end else if (pending_register == REGISTER_THRESHOLD) begin
                write_kind <= KIND_THRESHOLD;
            end else begin
                write_kind <= KIND_COMMIT;
            end
        end
    end

    // SNAPSHOT HANDSHAKE
    // The copies mirror registers that a ring reset alone keeps, so this
    // handshake runs on through that reset and stops only for the clear of
    // both resets.
    wire snapshot_acknowledge_seen;

    tac_sync snapshot_acknowledge_sync (
        .clk      (ring_clk),
        .reset    (clear_seen),
        .data_in  (snapshot_acknowledge),
        .data_out (snapshot_acknowledge_seen)
    );

    always @(posedge ring_clk) begin
        if (clear_seen) begin
            snapshot_request <= 1'b0;
            status_copy <= 72'd0;
        end else if (!snapshot_request && !snapshot_acknowledge_seen) begin
            snapshot_request <= 1'b1;
        end else if (snapshot_request && snapshot_acknowledge_seen) begin
            snapshot_request <= 1'b0;
            status_copy <= snapshot;
        end
    end

endmodule
