`timescale 1ns / 1fs

// ACTIVITY COUNTS
// The mutant runs flatten tac_slice, so only its ports, its clock-gate cells and its SRAM macros keep their
// names there. The probes below are bound to those cells and find their slice in their own instance path.
package tac_enable_pkg;

  localparam int SLICES = 6;

  int gates [SLICES];
  int pulses [SLICES];
  int reads [SLICES];
  int writes [SLICES];

endpackage

module tac_gate_probe (
  input gated_clk
);

  import tac_enable_pkg::*;
  import tac_slice_path_pkg::*;

  int slice = -1;

  initial begin
    slice = slice_of($sformatf("%m"));
    if (slice >= 0) gates[slice]++;
  end

  always @(posedge gated_clk) if (slice >= 0) pulses[slice]++;

endmodule

module tac_array_probe (
  input clk,
  input read,
  input write
);

  import tac_enable_pkg::*;
  import tac_slice_path_pkg::*;

  int slice = -1;

  initial slice = slice_of($sformatf("%m"));

  always @(posedge clk) begin
    if (slice >= 0 && read) reads[slice]++;
    if (slice >= 0 && write) writes[slice]++;
  end

endmodule

bind ICGx1_ASAP7_75t_R tac_gate_probe gate_probe (.gated_clk(GCLK));
bind fakeregfile_128x64 tac_array_probe array_probe (.clk(rclk), .read(ren_in), .write(wen_in));

// SLICE ENABLE CHECKS
// Each edge is checked at the falling edge after it, against the slice's control as the plan times it,
// rebuilt from the slice's ports.
module tac_slice_enable_check #(
  parameter int SLICE = 0
) (
  input clk,
  input rst,
  input acc_valid,
  input acc_first,
  input acc_read_kill,
  input acc_write_kill,
  input drain_valid,
  input out_valid,
  input int cycle,
  input int last_cycle
);

  import tac_enable_pkg::*;

  logic [9:2] accumulating = '0;    // bit k: the beat that entered k - 2 edges ago
  logic [8:2] first = '0;
  logic read_killed = 1'b0;
  logic [11:1] draining = '0;       // bit k: the drain read that entered k edges ago
  bit synced = 1'b0;

  bit reset_edge = 1'b0;
  bit busy_edge = 1'b0;
  int reads_due = 0;
  int writes_due = 0;

  int reset_edges = 0;
  int idle_edges = 0;
  int reads_checked = 0;
  int writes_checked = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: slice %0d %s", cycle, SLICE, message);
    $error("%s", message);
  endtask

  always @(negedge clk) begin
    // edge just passed
    if (synced) begin
      if (reset_edge) begin
        if (gates[SLICE] == 0) fail("has no clock gate to check");
        if (pulses[SLICE] != gates[SLICE])
          fail($sformatf("clocked %0d of its %0d gated stages at a reset edge", pulses[SLICE], gates[SLICE]));
        reset_edges++;
      end
      else if (!busy_edge) begin
        if (pulses[SLICE] != 0) fail($sformatf("clocked %0d gated stages with no beat in flight", pulses[SLICE]));
        idle_edges++;
      end
      if (reads[SLICE] != reads_due)
        fail($sformatf("read %0d partial-sum arrays, expected %0d", reads[SLICE], reads_due));
      if (writes[SLICE] != writes_due)
        fail($sformatf("wrote %0d partial-sum arrays, expected %0d", writes[SLICE], writes_due));
      if (out_valid !== draining[11]) fail("out_valid differs from the drain read eleven edges earlier");
      reads_checked += reads_due;
      writes_checked += writes_due;
    end
    pulses[SLICE] = 0;
    reads[SLICE] = 0;
    writes[SLICE] = 0;

    // next edge
    reset_edge = rst;
    busy_edge = acc_valid || (|accumulating[8:2]) || drain_valid || (|draining[10:1]);
    reads_due = (accumulating[7] && !first[7] && !read_killed ? 3 : 0) + (draining[1] ? 1 : 0);
    writes_due = accumulating[9] ? 3 : 0;

    if (rst) begin
      accumulating = '0;
      first = '0;
      read_killed = 1'b0;
      draining = '0;
      synced = 1'b1;
    end
    else begin
      accumulating = {accumulating[8] && !acc_write_kill, accumulating[7:2], acc_valid};
      first = {first[7:2], acc_first};
      read_killed = acc_read_kill;
      draining = {draining[10:1], drain_valid};
    end
  end

  // The bench's own last line must stay its verdict, so the summary comes one cycle before its end.
  always @(negedge clk) begin
    if (cycle == last_cycle - 1)
      $display("CHECK slice %0d enables: %0d clock gates, all clocked at %0d reset edges, none at %0d idle edges, %0d array reads and %0d writes, each at its planned edge",
               SLICE, gates[SLICE], reset_edges, idle_edges, reads_checked, writes_checked);
  end

endmodule

module tac_enable_tb;

  import tac_enable_pkg::*;

  tac_tb bench ();

  // SLICES
  for (genvar s = 0; s < SLICES; s++) begin : slice_check
    tac_slice_enable_check #(.SLICE(s)) check (
      .clk            (bench.dut.slice[s].slice_unit.clk),
      .rst            (bench.dut.slice[s].slice_unit.rst),
      .acc_valid      (bench.dut.slice[s].slice_unit.acc_valid),
      .acc_first      (bench.dut.slice[s].slice_unit.acc_first),
      .acc_read_kill  (bench.dut.slice[s].slice_unit.acc_read_kill),
      .acc_write_kill (bench.dut.slice[s].slice_unit.acc_write_kill),
      .drain_valid    (bench.dut.slice[s].slice_unit.drain_valid),
      .out_valid      (bench.dut.slice[s].slice_unit.out_valid),
      .cycle          (bench.cycle),
      .last_cycle     (bench.end_cycle)
    );
  end

endmodule
