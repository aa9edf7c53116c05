// One slice of the tensor multiply-accumulator with its partial-sum banks and Barrett drain.
module tac_slice (
    input          clk,
    input          rst,
    input          acc_valid,
    input          acc_first,
    input          acc_bank,
    input  [6:0]   acc_index,
    input  [111:0] acc_data,
    input          acc_read_kill,
    input          acc_write_kill,
    input          drain_valid,
    input          drain_bank,
    input  [1:0]   drain_component,
    input  [6:0]   drain_index,
    input  [27:0]  drain_q,
    input  [36:0]  drain_mu,
    output         out_valid,
    output [27:0]  out_residue,
    input          scan_en,
    // Chains are stitched after synthesis.
    /* verilator lint_off UNUSEDSIGNAL */
    input  [1:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [1:0]   scan_out
);

    assign scan_out = 2'b00;

    // ACCUMULATING CONTROL
    // Bit k of each vector is loaded at edge k. The write valid at edge 9
    // already carries the write kill.
    reg [9:2]  beat_valid;
    reg [8:2]  beat_first;
    reg [9:2]  beat_bank;
    reg [55:0] beat_index;    // 7 bits an edge, edge 2 lowest
    reg        read_kill;     // edge 7

    always @(posedge clk) begin
        if (rst) begin
            beat_valid <= 8'b0;
            beat_first <= 7'b0;
            beat_bank <= 8'b0;
            beat_index <= 56'b0;
            read_kill <= 1'b0;
        end else begin
            beat_valid <= {beat_valid[8] & ~acc_write_kill, beat_valid[7:2], acc_valid};
            beat_first <= {beat_first[7:2], acc_first};
            beat_bank <= {beat_bank[8:2], acc_bank};
            beat_index <= {beat_index[48:0], acc_index};
            read_kill <= acc_read_kill;
        end
    end

    wire [6:0] read_index = beat_index[5*7 +: 7];
    wire [6:0] write_index = beat_index[7*7 +: 7];

    // SLICE INPUT REGISTER
    wire       entry_clk;
    reg [27:0] entry_a0;
    reg [27:0] entry_a1;
    reg [27:0] entry_b0;
    reg [27:0] entry_b1;

    tac_clock_gate entry_gate (
        .clk         (clk),
        .enable      (acc_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    always @(posedge entry_clk) begin
        entry_a0 <= acc_data[27:0];
        entry_a1 <= acc_data[55:28];
        entry_b0 <= acc_data[83:56];
        entry_b1 <= acc_data[111:84];
    end

    // TENSOR PRODUCTS
    wire [55:0] d0;
    wire [56:0] d1;
    wire [55:0] d2;

    tac_karatsuba_mul tensor (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .stage_valid (beat_valid[7:2]),
        .a0          (entry_a0),
        .a1          (entry_a1),
        .b0          (entry_b0),
        .b1          (entry_b1),
        .d0          (d0),
        .d1          (d1),
        .d2          (d2)
    );

    wire [3*64-1:0] product = {8'b0, d2, 7'b0, d1, 8'b0, d0};

    // DRAIN COMMAND AND READ STAGES
    reg [3:1]  drain_stage_valid;    // bit k loaded at edge t+k
    reg        command_bank;
    reg [1:0]  command_component;
    reg [6:0]  command_index;
    reg        select_bank;
    reg [1:0]  select_component;

    always @(posedge clk) begin
        if (rst) begin
            drain_stage_valid <= 3'b0;
            command_bank <= 1'b0;
            command_component <= 2'b0;
            command_index <= 7'b0;
            select_bank <= 1'b0;
            select_component <= 2'b0;
        end else begin
            drain_stage_valid <= {drain_stage_valid[2:1], drain_valid};
            command_bank <= drain_bank;
            command_component <= drain_component;
            command_index <= drain_index;
            select_bank <= command_bank;
            select_component <= command_component;
        end
    end

    wire       command_clk;
    wire       select_clk;
    wire       drain_sum_clk;
    reg [27:0] command_modulus;
    reg [36:0] command_constant;
    reg [27:0] select_modulus;
    reg [36:0] select_constant;
    reg [27:0] drain_modulus;
    reg [36:0] drain_constant;
    reg [63:0] drain_sum;

    tac_clock_gate command_gate (
        .clk         (clk),
        .enable      (drain_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    tac_clock_gate select_gate (
        .clk         (clk),
        .enable      (drain_stage_valid[1] | rst),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
    );

    tac_clock_gate drain_sum_gate (
        .clk         (clk),
        .enable      (drain_stage_valid[2] | rst),
        .test_enable (scan_en),
        .gated_clk   (drain_sum_clk)
    );

    always @(posedge command_clk) begin
        command_modulus <= drain_q;
        command_constant <= drain_mu;
    end

    always @(posedge select_clk) begin
        select_modulus <= command_modulus;
        select_constant <= command_constant;
    end

    // PARTIAL-SUM BANKS
    // Array b*3+c holds component c of bank b. A drain read wins the read
    // port, and the sequencer kills any accumulating read that meets it.
    wire [6*64-1:0] stored;
    wire [3*64-1:0] partial_sum;
    wire [1:0]      bank_write;

    genvar bank;
    genvar component;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : bank_arrays
            localparam [0:0] BANK = bank;
            wire accumulate_read = beat_valid[7] & ~beat_first[7] & ~read_kill & (beat_bank[7] == BANK);

            assign bank_write[bank] = beat_valid[9] & (beat_bank[9] == BANK);

            for (component = 0; component < 3; component = component + 1) begin : component_arrays
                localparam [1:0] COMPONENT = component;
                wire drain_read = drain_stage_valid[1] & (command_bank == BANK) & (command_component == COMPONENT);

                tac_sram_1r1w_128x64 sums (
                    .clk     (clk),
                    .rd_en   (drain_read | accumulate_read),
                    .rd_addr (drain_read ? command_index : read_index),
                    .rd_data (stored[(bank*3+component)*64 +: 64]),
                    .wr_en   (bank_write[bank]),
                    .wr_addr (write_index),
                    .wr_data (partial_sum[component*64 +: 64])
                );
            end
        end
    endgenerate

    // ACCUMULATE INTO THE WRITE REGISTER
    wire accumulate_clk;

    tac_clock_gate accumulate_gate (
        .clk         (clk),
        .enable      (beat_valid[8] | rst),
        .test_enable (scan_en),
        .gated_clk   (accumulate_clk)
    );

    generate
        for (component = 0; component < 3; component = component + 1) begin : accumulate
            wire [63:0] previous = beat_bank[8] ? stored[(3+component)*64 +: 64] : stored[component*64 +: 64];
            wire [63:0] addend = beat_first[8] ? 64'b0 : previous;
            wire [63:0] term = product[component*64 +: 64];
            reg  [32:0] low_total;    // with its carry out
            reg  [31:0] high_addend;
            reg  [31:0] high_term;

            always @(posedge accumulate_clk) begin
                low_total <= {1'b0, addend[31:0]} + {1'b0, term[31:0]};
                high_addend <= addend[63:32];
                high_term <= term[63:32];
            end

            // The upper half is added in front of the write port, so that the
            // late read data crosses only a 32-bit carry chain before edge 9.
            assign partial_sum[component*64 +: 64] = {high_addend + high_term + {31'b0, low_total[32]}, low_total[31:0]};
        end
    endgenerate

    // DRAIN READ DATA
    wire [63:0] drain_bank_component0 = select_bank ? stored[3*64 +: 64] : stored[0 +: 64];
    wire [63:0] drain_bank_component1 = select_bank ? stored[4*64 +: 64] : stored[64 +: 64];
    wire [63:0] drain_bank_component2 = select_bank ? stored[5*64 +: 64] : stored[2*64 +: 64];
    wire [63:0] drain_read_data = (select_component == 2'd0) ? drain_bank_component0 :
                                  (select_component == 2'd1) ? drain_bank_component1 :
                                  drain_bank_component2;

    always @(posedge drain_sum_clk) begin
        drain_sum <= drain_read_data;
        drain_modulus <= select_modulus;
        drain_constant <= select_constant;
    end

    // BARRETT REDUCTION
    tac_barrett reducer (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (drain_stage_valid[3]),
        .sum       (drain_sum),
        .modulus   (drain_modulus),
        .constant  (drain_constant),
        .out_valid (out_valid),
        .residue   (out_residue)
    );

    // STAGE COUNT CHECKS
    // A beat in the slice input register reaches the SRAM write enable eight
    // edges after it entered, and a drain command leaves ten edges after its
    // command register.
    reg [6:0] entry_history;
    reg       write_kill_seen;
    reg [9:0] command_history;
    reg [15:0] check_key;    // 16'hC3A5 once a reset has acted

    always @(posedge clk) begin
        if (rst) begin
            entry_history <= 7'b0;
            write_kill_seen <= 1'b0;
            command_history <= 10'b0;
            check_key <= 16'hC3A5;
        end else begin
            entry_history <= {entry_history[5:0], beat_valid[2]};
            write_kill_seen <= acc_write_kill;
            command_history <= {command_history[8:0], drain_stage_valid[1]};
        end
    end

    // Gate-level runs start from arbitrary register contents, so the checks
    // wait for the first reset.
    always @(posedge clk) begin
        if (!rst && check_key == 16'hC3A5) begin
            write_stage_count: assert ((|bank_write) == (entry_history[6] & ~write_kill_seen));
            drain_stage_count: assert (out_valid == command_history[9]);
        end
    end

endmodule
