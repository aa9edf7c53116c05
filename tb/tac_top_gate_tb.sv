`timescale 1ns / 1fs

// GATE PULSE COUNTS
// The mutant runs flatten the whole top, so only its ports and its cells keep their names. The probes are bound
// to the clock-gate cells and tell from their own instance path whether they sit in a slice or in one of the
// top's stages that the ports alone time.
package tac_top_gate_pkg;

  localparam int SLICES = 6;
  localparam int UNITS = 4;
  localparam string UNIT_NAMES [UNITS] = '{"operand_in.input_gate", "operand_in.fanout_gate",
                                           "pass_through.west_gate", "pass_through.east_gate"};

  int slice_gates [SLICES];
  int slice_pulses [SLICES];
  int unit_gates [UNITS];
  int unit_pulses [UNITS];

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

bind ICGx1_ASAP7_75t_R tac_top_gate_probe top_gate_probe (.gated_clk(GCLK));

// GATE CHECKS AT THE PORTS
// Each edge is judged at the falling edge after it. The stages of the west column and the pass-through are timed
// exactly from the ports. A slice gate must clock at every reset edge of the slices, which follow the top's reset
// two edges later, and at no edge that no beat or drain read can reach; the latter are judged once the result
// beats of the edge are known.
module tac_top_gate_tb;

  import tac_top_gate_pkg::*;

  localparam int JUDGE_LAG = 14;

  tac_tb bench ();

  // port history, by edge
  bit armed_at [int];
  bit beat_at [int];
  bit pass_at [int];
  bit result_at [int];
  bit reset_at [int];
  bit slice_reset_at [int];
  int slice_busy_at [int];

  int reset_edges = 0;
  int idle_edges = 0;
  int unit_edges = 0;
  int unit_pulses_seen = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", bench.cycle, message);
    $error("%s", message);
  endtask

  always @(posedge bench.clk) begin
    automatic int edge_number = bench.cycle;
    armed_at[edge_number] = bench.clk_sync_seen;
    beat_at[edge_number] = bench.op_valid;
    pass_at[edge_number] = bench.pt_in_valid;
    result_at[edge_number] = bench.res_valid === 1'b1;
    reset_at[edge_number] = bench.clk_in_reset;
    slice_reset_at[edge_number] = bench.test_mode ? !bench.rst_n
                                                  : reset_at.exists(edge_number - 2) && reset_at[edge_number - 2];
  end

  function automatic bit was(ref bit history [int], input int edge_number);
    return history.exists(edge_number) && history[edge_number];
  endfunction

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
  end

  // The bench's own last line must stay its verdict, so the summary comes one cycle before its end.
  always @(negedge bench.clk) begin
    if (bench.cycle == bench.end_cycle - 1) begin
      $display("CHECK slice gates: %0d to %0d gates a slice, all clocked at %0d reset edges of the slices, none at %0d idle edges",
               slice_gates.min()[0], slice_gates.max()[0], reset_edges, idle_edges);
      $display("CHECK west column and pass-through gates: %0d edges, %0d pulses, each as the ports time it",
               unit_edges, unit_pulses_seen);
    end
  end

endmodule
