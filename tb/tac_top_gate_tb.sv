`timescale 1ns / 1fs

// GATE PULSE AND ARRAY READ COUNTS
// The mutant runs flatten the whole top, so only its ports and its cells keep their names. The probes are bound
// to the clock-gate cells and the SRAM macros, and tell from their own instance path whether they sit in a slice
// or in one of the top's stages that the ports alone time, and which bank and component an array holds.
package tac_top_gate_pkg;

  localparam int SLICES = 6;
  localparam int BANKS = 2;
  localparam int COMPONENTS = 3;
  localparam int ARRAYS = SLICES * BANKS * COMPONENTS;
  localparam int UNITS = 4;
  localparam string UNIT_NAMES [UNITS] = '{"operand_in.input_gate", "operand_in.fanout_gate",
                                           "pass_through.west_gate", "pass_through.east_gate"};

  int slice_gates [SLICES];
  int slice_pulses [SLICES];
  int unit_gates [UNITS];
  int unit_pulses [UNITS];
  int arrays_found [ARRAYS] = '{default: 0};
  int array_reads [ARRAYS] = '{default: 0};
  logic [6:0] array_addresses [ARRAYS];

  function automatic int array_number(input int slice, input int bank, input int component);
    return (slice * BANKS + bank) * COMPONENTS + component;
  endfunction

  function automatic int unit_of(input string path);
    for (int u = 0; u < UNITS; u++) begin
      for (int i = 0; i + UNIT_NAMES[u].len() <= path.len(); i++) begin
        if (path.substr(i, i + UNIT_NAMES[u].len() - 1) == UNIT_NAMES[u]) return u;
      end
    end
    return -1;
  endfunction

endpackage

module tac_top_gate_probe (
  input gated_clk
);

  import tac_top_gate_pkg::*;
  import tac_slice_path_pkg::*;

  int slice = -1;
  int unit = -1;

  initial begin
    slice = slice_of($sformatf("%m"));
    unit = slice < 0 ? unit_of($sformatf("%m")) : -1;
    if (slice >= 0) slice_gates[slice]++;
    if (unit >= 0) unit_gates[unit]++;
  end

  always @(posedge gated_clk) begin
    if (slice >= 0) slice_pulses[slice]++;
    if (unit >= 0) unit_pulses[unit]++;
  end

endmodule

// An unknown read enable counts as a read.
module tac_top_array_probe (
  input clk,
  input read,
  input [6:0] address
);

  import tac_top_gate_pkg::*;
  import tac_slice_path_pkg::*;

  int array = -1;

  initial begin
    automatic int slice = slice_of($sformatf("%m"));
    automatic int bank = path_number($sformatf("%m"), "bank_arrays[", "]");
    automatic int component = path_number($sformatf("%m"), "component_arrays[", "]");
    if (slice >= 0 && bank inside {[0 : BANKS - 1]} && component inside {[0 : COMPONENTS - 1]}) begin
      array = array_number(slice, bank, component);
      arrays_found[array]++;
    end
  end

  always @(posedge clk) begin
    if (array >= 0 && read !== 1'b0) begin
      array_reads[array]++;
      array_addresses[array] = address;
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R tac_top_gate_probe top_gate_probe (.gated_clk(GCLK));
bind fakeregfile_128x64 tac_top_array_probe top_array_probe (.clk(rclk), .read(ren_in), .address(raddr_in));

// GATE AND ARRAY READ CHECKS AT THE PORTS
// Each edge is judged at the falling edge after it. The stages of the west column and the pass-through are timed
// exactly from the ports. A slice gate must clock at every reset edge of the slices, which follow the top's reset
// two edges later, and at no edge that no beat or drain read can reach. A partial-sum array must be read at the
// edge of every drain read of its bank and component, and otherwise only by a later product of a group on its
// bank. Both are judged once the result beats of the edge are known.
module tac_top_gate_tb;

  import tac_top_gate_pkg::*;

  localparam int JUDGE_LAG = 14;
  localparam int RESULT_FIELDS = 28 * SLICES;

  tac_tb bench ();

  // port history, by edge
  bit armed_at [int];
  bit beat_at [int];
  bit pass_at [int];
  bit result_at [int];
  bit reset_at [int];
  bit slice_reset_at [int];
  int slice_busy_at [int];
  int beat_index_at [int];
  bit beat_mark_at [int];
  int drain_bank_at [int];
  int drain_component_at [int];
  int drain_index_at [int];
  bit [ARRAYS-1:0] read_at [int];
  logic [7*ARRAYS-1:0] address_at [int];

  int reset_edges = 0;
  int idle_edges = 0;
  int unit_edges = 0;
  int unit_pulses_seen = 0;
  int read_edges = 0;
  int drain_reads = 0;
  int accumulating_reads = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", bench.cycle, message);
    $error("%s", message);
  endtask

  // GROUP BANKS
  // The sequencer's decision on each beat is rebuilt from the ports. Groups take the banks in turn, from bank 0
  // after every reset, and a beat of a later product reads its bank at edge c + 8.
  bit group_open = 1'b0;
  int group_bank = 0;
  int next_bank = 0;
  int product = 0;
  int reading_bank_at [int];    // by beat cycle
  int closing_bank_at [int];    // by the cycle of the group's last beat
  int run_number = 0;

  task automatic decide_beat(input int beat_cycle);
    automatic int index = beat_index_at[beat_cycle];
    automatic bit mark = beat_mark_at[beat_cycle];
    if (!group_open && index == 0 && mark) begin
      group_open = 1'b1;
      group_bank = next_bank;
      next_bank = 1 - next_bank;
      product = 1;
    end
    if (!group_open) return;
    if (product > 1 && product <= 128) reading_bank_at[beat_cycle] = group_bank;
    if (index == 127) begin
      if (mark) begin
        closing_bank_at[beat_cycle] = group_bank;
        group_open = 1'b0;
      end
      else product++;
    end
  endtask

  // The case's result runs name the last operand beat of each beat's group.
  function automatic int bank_of_result(input int result_cycle);
    logic [255:0] run;
    int runs = int'(bench.words[bench.runs_base][31:0]);
    while (run_number < runs) begin
      run = bench.words[bench.runs_base + 1 + run_number];
      if (int'(run[31:0]) + int'(run[49:41]) > result_cycle) break;
      run_number++;
    end
    if (run_number >= runs || int'(run[31:0]) > result_cycle) return -1;
    if (!closing_bank_at.exists(int'(run[159:128]))) return -1;
    return closing_bank_at[int'(run[159:128])];
  endfunction

  always @(posedge bench.clk) begin
    automatic int edge_number = bench.cycle;
    armed_at[edge_number] = bench.clk_sync_seen;
    beat_at[edge_number] = bench.op_valid;
    pass_at[edge_number] = bench.pt_in_valid;
    result_at[edge_number] = bench.res_valid === 1'b1;
    reset_at[edge_number] = bench.clk_in_reset;
    slice_reset_at[edge_number] = bench.test_mode ? !bench.rst_n
                                                  : reset_at.exists(edge_number - 2) && reset_at[edge_number - 2];

    // sequencer decision on the beat of the last cycle
    beat_index_at[edge_number] = int'(bench.op_data[112 * SLICES +: 7]);
    beat_mark_at[edge_number] = bench.op_data[112 * SLICES + 7];
    if (reset_at[edge_number]) begin
      group_open = 1'b0;
      next_bank = 0;
    end
    else if (was(beat_at, edge_number - 1) && !was(reset_at, edge_number - 1)) decide_beat(edge_number - 1);

    // drain read of the result beat
    if (result_at[edge_number]) begin
      drain_bank_at[edge_number] = bank_of_result(edge_number);
      drain_component_at[edge_number] = int'(bench.res_data[RESULT_FIELDS +: 2]);
      drain_index_at[edge_number] = int'(bench.res_data[RESULT_FIELDS + 2 +: 7]);
    end
  end

  function automatic bit was(ref bit history [int], input int edge_number);
    return history.exists(edge_number) && history[edge_number];
  endfunction

  // A drain read at edge e leaves in cycle e + 11. Reads near a reset may be cancelled or left without a result
  // beat, so those edges are not judged.
  function automatic bit reads_judged(input int edge_number);
    if (!was(armed_at, edge_number - 12) || !read_at.exists(edge_number)) return 1'b0;
    for (int e = edge_number - 3; e <= edge_number + 11; e++) begin
      if (was(reset_at, e) || was(slice_reset_at, e)) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic judge_reads(input int edge_number);
    automatic int result_cycle = edge_number + 11;
    automatic int beat_cycle = edge_number - 8;
    automatic int drain_bank = -1;
    automatic int drain_component = -1;
    automatic int reading_bank = reading_bank_at.exists(beat_cycle) ? reading_bank_at[beat_cycle] : -1;
    if (read_edges == 0) begin
      for (int a = 0; a < ARRAYS; a++)
        if (arrays_found[a] != 1) fail($sformatf("%0d SRAM arrays found for array %0d", arrays_found[a], a));
    end
    if (was(result_at, result_cycle)) begin
      drain_bank = drain_bank_at[result_cycle];
      drain_component = drain_component_at[result_cycle];
      if (drain_bank < 0) fail($sformatf("result beat in cycle %0d has no group closed at the ports", result_cycle));
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int c = 0; c < COMPONENTS; c++) begin
          automatic int array = array_number(s, b, c);
          automatic bit read = read_at[edge_number][array];
          automatic logic [6:0] address = address_at[edge_number][7 * array +: 7];
          automatic bit drained = b == drain_bank && c == drain_component;
          automatic int expected = drained ? drain_index_at[result_cycle] : beat_index_at[beat_cycle];
          if (drained && !read)
            fail($sformatf("slice %0d bank %0d component %0d missed its drain read at edge %0d", s, b, c, edge_number));
          else if (read && !drained && b != reading_bank)
            fail($sformatf("slice %0d bank %0d component %0d read at edge %0d, %s", s, b, c, edge_number,
                           "which no drain or accumulating read of its own addresses"));
          else if (read && address !== 7'(expected))
            fail($sformatf("slice %0d bank %0d component %0d read index %0d at edge %0d, expected %0d", s, b, c,
                           address, edge_number, expected));
          else if (read && drained) drain_reads++;
          else if (read) accumulating_reads++;
        end
      end
    end
    read_edges++;
  endtask

  // A beat in port cycle c keeps the slice busy at edges c + 2 to c + 10, and a drain read whose result leaves in
  // cycle r at edges r - 12 to r - 2. One more edge is allowed on each side. Reads in flight when a reset falls
  // leave no result beat, so the edges just before the slices' reset are not judged.
  function automatic bit slice_idle(input int edge_number);
    for (int e = edge_number; e <= edge_number + 3; e++) if (was(slice_reset_at, e)) return 1'b0;
    for (int c = edge_number - 11; c <= edge_number - 1; c++) if (was(beat_at, c)) return 1'b0;
    for (int r = edge_number + 1; r <= edge_number + 13; r++) if (was(result_at, r)) return 1'b0;
    return 1'b1;
  endfunction

  always @(negedge bench.clk) begin
    automatic int edge_number = bench.cycle - 1;
    automatic bit expected [UNITS];
    automatic int pulses = 0;

    // From a random start the internal reset can begin a cycle later than the bench's copy of it, so each check
    // waits until the history that it reads lies within the reset.
    if (was(armed_at, edge_number - 1)) begin
      // west column and pass-through
      expected[0] = was(beat_at, edge_number) || was(reset_at, edge_number);
      expected[1] = (was(beat_at, edge_number - 1) && !was(reset_at, edge_number - 1)) || was(reset_at, edge_number);
      expected[2] = was(pass_at, edge_number) || was(reset_at, edge_number);
      expected[3] = (was(pass_at, edge_number - 1) && !was(reset_at, edge_number - 1)) || was(reset_at, edge_number);
      for (int u = 0; u < UNITS; u++) begin
        if (unit_gates[u] != 1) fail($sformatf("%0d clock gates found for %s", unit_gates[u], UNIT_NAMES[u]));
        else if (unit_pulses[u] != int'(expected[u]))
          fail($sformatf("%s clocked %0d times, expected %0d", UNIT_NAMES[u], unit_pulses[u], expected[u]));
        unit_pulses_seen += unit_pulses[u];
      end
      unit_edges++;
    end

    // slices
    if (was(armed_at, edge_number - 2)) begin
      for (int s = 0; s < SLICES; s++) begin
        pulses += slice_pulses[s];
        if (was(slice_reset_at, edge_number)) begin
          if (slice_gates[s] == 0) fail($sformatf("slice %0d has no clock gate to check", s));
          if (slice_pulses[s] != slice_gates[s])
            fail($sformatf("slice %0d clocked %0d of its %0d gated stages at a reset edge of the slices", s,
                           slice_pulses[s], slice_gates[s]));
        end
      end
      if (was(slice_reset_at, edge_number)) reset_edges++;
      slice_busy_at[edge_number] = pulses;
    end
    if (slice_busy_at.exists(edge_number - JUDGE_LAG) && slice_idle(edge_number - JUDGE_LAG)) begin
      if (slice_busy_at[edge_number - JUDGE_LAG] != 0)
        fail($sformatf("slices clocked %0d gated stages at edge %0d, which no beat or drain read reaches",
                       slice_busy_at[edge_number - JUDGE_LAG], edge_number - JUDGE_LAG));
      idle_edges++;
    end
    for (int s = 0; s < SLICES; s++) slice_pulses[s] = 0;
    for (int u = 0; u < UNITS; u++) unit_pulses[u] = 0;

    // partial-sum arrays
    for (int a = 0; a < ARRAYS; a++) begin
      read_at[edge_number][a] = array_reads[a] != 0;
      address_at[edge_number][7 * a +: 7] = array_addresses[a];
      array_reads[a] = 0;
    end
    if (reads_judged(edge_number - JUDGE_LAG)) judge_reads(edge_number - JUDGE_LAG);
    read_at.delete(edge_number - JUDGE_LAG);
    address_at.delete(edge_number - JUDGE_LAG);
  end

  // The bench's own last line must stay its verdict, so the summary comes one cycle before its end.
  always @(negedge bench.clk) begin
    if (bench.cycle == bench.end_cycle - 1) begin
      $display("CHECK slice gates: %0d to %0d gates a slice, all clocked at %0d reset edges of the slices, none at %0d idle edges",
               slice_gates.min()[0], slice_gates.max()[0], reset_edges, idle_edges);
      $display("CHECK west column and pass-through gates: %0d edges, %0d pulses, each as the ports time it",
               unit_edges, unit_pulses_seen);
      if (read_edges == 0) fail("no edge was judged for its partial-sum reads");
      $display("CHECK partial-sum reads: %0d arrays, %0d drain reads and %0d accumulating reads at %0d edges, %s",
               ARRAYS, drain_reads, accumulating_reads, read_edges,
               "each only on its own bank and component, at its index");
    end
  end

endmodule
