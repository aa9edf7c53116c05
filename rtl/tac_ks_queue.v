// Key-switch request queue with a registered valid/ready port.
module tac_ks_queue (
    input             clk,
    input             reset,
    input             scan_en,
    input             request_write,
    input      [37:0] request_data,
    input             request_publish,
    input             ks_ready,
    output reg        ks_valid,
    output     [63:0] ks_data,
    output reg        take
);

    // ENTRY STORE
    // An entry is written when its group leaves the drain queue and becomes
    // visible later, when the group's last result beat has left.
    wire [16*38-1:0] entry;
    reg [3:0]  write_pointer;
    reg [3:0]  read_pointer;
    reg [4:0]  visible_count;      // published entries not yet in the port register

    genvar slot;
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : store
            wire slot_clk;

            tac_clock_gate slot_gate (
                .clk         (clk),
                .enable      ((request_write && write_pointer == slot) | reset),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            reg [37:0] request;

            always @(posedge slot_clk) begin
                request <= request_data;
            end

            assign entry[slot*38 +: 38] = request;
        end
    endgenerate

    // PORT REGISTER
    // ks_ready arrives late in the cycle, so every update below is prepared
    // without it and only selected by load.
    wire       have_entry = visible_count != 5'd0 || request_publish;
    wire       load = have_entry && (!ks_valid || ks_ready);
    wire [4:0] visible_kept = visible_count + {4'd0, request_publish};
    wire [4:0] visible_taken = visible_kept - 5'd1;
    wire [3:0] read_next = read_pointer + 4'd1;
    wire       port_clk;
    reg [37:0] port_data;

    tac_clock_gate port_gate (
        .clk         (clk),
        .enable      (load | reset),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always @(posedge port_clk) begin
        port_data <= entry[read_pointer*38 +: 38];
    end

    assign ks_data = {26'd0, port_data};

    always @(posedge clk) begin
        if (reset) begin
            ks_valid <= 1'b0;
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            visible_count <= 5'd0;
            take <= 1'b0;
        end else begin
            ks_valid <= have_entry || (ks_valid && !ks_ready);
            write_pointer <= write_pointer + {3'd0, request_write};
            read_pointer <= load ? read_next : read_pointer;
            visible_count <= load ? visible_taken : visible_kept;
            take <= ks_valid && ks_ready;
        end
    end

endmodule
