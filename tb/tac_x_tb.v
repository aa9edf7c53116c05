// Four-state check that no control output of the top is unknown once its reset has acted.
`timescale 1ps/1ps

module tac_x_tb;

    localparam SLICES       = 6;
    localparam RESET_CYCLES = 8;
    localparam IDLE_CYCLES  = 300;
    localparam RING_NODE    = 8'h3C;

    // CLOCKS
    reg clk      = 1'b0;
    reg ring_clk = 1'b0;

    always #455 clk = !clk;
    always #2000 ring_clk = !ring_clk;

    // INPUTS
    reg                     rst_n         = 1'b1;
    reg                     ring_rst_n    = 1'b1;
    reg                     op_valid      = 1'b0;
    reg  [112*SLICES+31:0]  op_data       = 0;
    reg                     pt_in_valid   = 1'b0;
    reg  [511:0]            pt_in_data    = 0;
    reg                     res_credit    = 1'b0;
    reg                     ks_ready      = 1'b0;
    reg                     ring_in_valid = 1'b0;
    reg  [31:0]             ring_in_data  = 0;
    reg                     scan_en       = 1'b0;
    reg                     test_mode     = 1'b0;
    reg  [2*SLICES+4:0]     scan_in       = 0;

    // OUTPUTS
    wire                    pt_out_valid;
    wire [511:0]            pt_out_data;
    wire                    res_valid;
    wire [28*SLICES+15:0]   res_data;
    wire                    ks_valid;
    wire [63:0]             ks_data;
    wire                    ring_out_valid;
    wire [31:0]             ring_out_data;
    wire [2*SLICES+4:0]     scan_out;

    tac_top dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .op_valid       (op_valid),
        .op_data        (op_data),
        .pt_in_valid    (pt_in_valid),
        .pt_in_data     (pt_in_data),
        .pt_out_valid   (pt_out_valid),
        .pt_out_data    (pt_out_data),
        .res_valid      (res_valid),
        .res_data       (res_data),
        .res_credit     (res_credit),
        .ks_valid       (ks_valid),
        .ks_data        (ks_data),
        .ks_ready       (ks_ready),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // CYCLE COUNTS
    // A count is the number of rising edges seen, so cycle n of a clock runs
    // while its count is n - 1.
    integer clk_edges  = 0;
    integer ring_edges = 0;

    always @(posedge clk) clk_edges <= clk_edges + 1;
    always @(posedge ring_clk) ring_edges <= ring_edges + 1;

    // CHECKS
    // The outputs are sampled in the middle of each cycle. A reset asserted in
    // cycle r holds the clk outputs low from cycle r + 3, and the ring node
    // follows the same pattern in ring_clk cycles, so checking starts there.
    integer clk_armed  = -1;
    integer ring_armed = -1;
    integer clk_samples  = 0;
    integer ring_samples = 0;
    integer unknowns     = 0;
    integer res_beats    = 0;
    integer requests     = 0;
    integer pt_beats     = 0;
    integer ring_words   = 0;

    always @(negedge clk) begin
        if (clk_armed >= 0 && clk_edges >= clk_armed) begin
            clk_samples = clk_samples + 1;
            if (^{res_valid, ks_valid, pt_out_valid} === 1'bx) begin
                unknowns = unknowns + 1;
                if (unknowns <= 10) begin
                    $display("FAIL: clk cycle %0d: res_valid %b ks_valid %b pt_out_valid %b",
                             clk_edges + 1, res_valid, ks_valid, pt_out_valid);
                end
            end
            res_beats = res_beats + (res_valid === 1'b1);
            requests = requests + (ks_valid === 1'b1 && ks_ready);
            pt_beats = pt_beats + (pt_out_valid === 1'b1);
        end
    end

    always @(negedge ring_clk) begin
        if (ring_armed >= 0 && ring_edges >= ring_armed) begin
            ring_samples = ring_samples + 1;
            if (^ring_out_valid === 1'bx) begin
                unknowns = unknowns + 1;
                if (unknowns <= 10) begin
                    $display("FAIL: ring_clk cycle %0d: ring_out_valid %b", ring_edges + 1, ring_out_valid);
                end
            end
            ring_words = ring_words + (ring_out_valid === 1'b1);
        end
    end

    // CREDIT RETURN
    // Each result beat's credit comes back one cycle later.
    always @(posedge clk) begin
        res_credit <= (res_valid === 1'b1);
    end

    // RING WRITES
    task ring_write(input [7:0] register, input [31:0] value);
        begin
            @(posedge ring_clk);
            ring_in_valid <= 1'b1;
            ring_in_data <= {2'd2, 1'b0, 1'b0, RING_NODE, 12'd0, register};
            @(posedge ring_clk);
            ring_in_data <= value;
            @(posedge ring_clk);
            ring_in_valid <= 1'b0;
            ring_in_data <= 0;
            repeat (16) @(posedge ring_clk);
        end
    endtask

    // OPERAND BEATS
    task operand_beat(input [6:0] index, input mark);
        integer s;
        begin
            @(posedge clk);
            op_valid <= 1'b1;
            for (s = 0; s < 4 * SLICES; s = s + 1) begin
                op_data[28*s +: 28] <= {$random} % 28'h8000001;
            end
            op_data[112*SLICES +: 32] <= {6'd5, 8'd40, 5'd3, 5'd1, mark, index};
        end
    endtask

    // SEQUENCE
    integer index;

    initial begin
        repeat (3) @(posedge ring_clk);

        // Both resets fall together in the middle of a clk cycle and last
        // their minimum length in their own clocks.
        @(negedge clk);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        clk_armed = clk_edges + 3;
        ring_armed = ring_edges + 3;
        fork
            begin
                repeat (RESET_CYCLES) @(negedge clk);
                rst_n = 1'b1;
            end
            begin
                repeat (RESET_CYCLES) @(negedge ring_clk);
                ring_rst_n = 1'b1;
            end
        join

        // idle
        repeat (IDLE_CYCLES) @(posedge clk);

        // configuration
        ring_write(8'h01, 32'd40);
        ring_write(8'h02, 32'h10);
        ring_write(8'h00, 32'd0);

        // pass-through and one group of one product
        ks_ready <= 1'b1;
        repeat (16) begin
            @(posedge clk);
            pt_in_valid <= 1'b1;
            pt_in_data <= {16{$random}};
        end
        @(posedge clk);
        pt_in_valid <= 1'b0;
        for (index = 0; index < 128; index = index + 1) begin
            operand_beat(index, index == 0 || index == 127);
        end
        @(posedge clk);
        op_valid <= 1'b0;

        // drain and request
        repeat (600) @(posedge clk);

        $display("samples: %0d clk, %0d ring_clk; seen: %0d result beats, %0d requests, %0d pass-through beats, %0d ring words",
                 clk_samples, ring_samples, res_beats, requests, pt_beats, ring_words);
        if (unknowns == 0 && clk_samples > 0 && ring_samples > 0) begin
            $display("xcheck: pass");
        end else begin
            $display("xcheck: FAIL, %0d unknown samples", unknowns);
            $fatal(1);
        end
        $finish;
    end

endmodule
