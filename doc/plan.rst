Towhee-TAC design plan
======================

Towhee-TAC sums up to 128 CKKS ciphertext products in the NTT domain, so that
the key-switch engine relinearizes and rescales the sum once. Each of
``SLICES`` identical slices takes one coefficient of both operands per cycle,
forms the three tensor components with three Karatsuba multipliers and adds
them unreduced into 64-bit partial sums held in SRAM. When a group ends, its
bank is drained through a Barrett reducer per slice, and the residues leave on
the result stream. A shared top holds the group sequencer, the scale tracker,
the key-switch request queue, the pass-through pipeline and the ring node.
The ports, field layouts and ring registers are in the interface note; this
note gives the behaviour behind them.

Function
--------

For a coefficient with operands ``a = (a0, a1)`` and ``b = (b0, b1)`` a slice forms

- ``d0 = a0*b0`` and ``d2 = a1*b1`` (28 x 28 bits),
- ``m = (a0+a1)*(b0+b1)`` (29 x 29 bits) and ``d1 = m - d0 - d2``,

and adds ``d0``, ``d1`` and ``d2`` to the partial sums at the coefficient's
index. ``d1`` is formed before accumulation because ``d1 < 2^57`` while
``m < 2^58``; with ``d1`` formed, 128 products stay below ``2^64``. The first
product of a group writes without reading. Sums wrap modulo ``2^64``, which
only a group of over 128 products could reach, and such products are not added.

Each slice has two banks, each of three ``tac_sram_1r1w_128x64`` (one per
component). Groups use the banks in turn: the group that opens after a reset
uses bank 0, the next bank 1, and so on, a dropped group included.

The residue of a 64-bit sum ``x`` for the limb's modulus ``q`` and constant
``mu`` is computed exactly as follows, for any table contents:

1. ``t = floor(x * mu / 2^64)`` (the 101-bit product's upper 37 bits),
2. ``r0 = (x - t*q) mod 2^30``,
3. ``r1 = r0 - q`` if ``r0 >= q``, else ``r0``; ``r2 = r1 - q`` if ``r1 >= q``, else ``r1``,
4. the residue is ``r2 mod 2^28``.

With ``2^27 < q < 2^28`` and ``mu = floor(2^64/q)``, ``x - t*q`` lies below
``3q``, so the residue is ``x mod q``. The reference model uses the same steps,
so it also matches the hardware for a table that is not set.

Groups and the sequencer
------------------------

No group is open after a ``clk`` reset. A beat with index 0 and the mark opens
a group. While no group is open, other beats are ignored. The beat with index
127 and the mark closes the group, as its last product. Every product of an
open group counts, and the beat at index 127 ends a product.

The first product's limb, level, scale and tag are the group's. The scale
tracker compares every later beat's limb, level and scale with these and sets
the matching mismatch flag. ``rescale_pending`` is decided against the
``RESCALE_THRESHOLD`` in force in the cycle after the group's first beat is on
the port (the sequencer's decision). Mismatched products are still added.

Products after the 128th are not added: their reads and writes are suppressed,
``too_long`` is set, and ``products`` stays at 128.

Accumulating pipeline
---------------------

An operand beat at the port in cycle 0 is written to its partial sums at edge
10. Each stage is a register loaded at the edge given.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - edge
     - where
     - stage
   * - 0
     - top, west column
     - operand input register (``tac_operand_in``), sideband decoded after it
   * - 1
     - top
     - sequencer decision (open, first product, bank, suppressed) and fan-out register
   * - 2
     - slice, west edge
     - slice input register
   * - 3
     - slice
     - pre-add ``a0+a1``, ``b0+b1``
   * - 4 to 7
     - slice
     - three multipliers: partial products, reduction and carry-propagate add
   * - 8
     - slice
     - ``d1 = m - d0 - d2``; the SRAM samples the accumulating read at this edge
   * - 9
     - slice
     - read data plus the products into the write register (zero in place of the read data for the first product)
   * - 10
     - slice
     - SRAM write of the three partial sums

The top keeps a copy of each beat's control (valid, index, bank, first
product, suppressed) in step with the slices, so that it can decide the
overrun rule at the read and the write. RTL assertions hold the stage counts
from the top input register to the slice input register (2) and from the
slice input register to the SRAM write (8).

Drain
-----

A drain reads its bank's 384 entries in the result order, one read per cycle
while credits last. The sequencer decides each read in a cycle *t*; the read
reaches the slices in cycle *t* + 1, the SRAMs sample it at edge *t* + 2, and
the result beat is on ``res_data`` in cycle *t* + 13.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - edge
     - where
     - stage
   * - *t*
     - top, spine
     - read decision register: bank, component, index, limb constants
   * - *t* + 1
     - slice, north edge
     - drain command register
   * - *t* + 2
     - slice
     - SRAM read
   * - *t* + 3
     - slice
     - read data register ``x``
   * - *t* + 4 to *t* + 6
     - slice
     - ``x * mu``, three stages, giving ``t``
   * - *t* + 7, *t* + 8
     - slice
     - low 30 bits of ``t * q``
   * - *t* + 9
     - slice
     - ``r0``
   * - *t* + 10
     - slice
     - ``r1``
   * - *t* + 11
     - slice, east edge
     - ``r2``, slice output register
   * - *t* + 12
     - top, east column
     - result register, driving ``res_valid`` and ``res_data``

Drains run in group order, one at a time, from a queue of four groups, the
group being drained included. A group enters the queue at edge *c* + 2. The drain of a group whose last beat was in cycle *c* can first issue a
read in cycle *c* + 9, so that its first SRAM read (edge *c* + 11) follows the
group's last write (edge *c* + 10). A read is issued in cycle *t* when:

- the group is at the head of the queue and *t* is *c* + 9 or later,
- the credit count at the start of cycle *t* is above zero, and
- for its first read, a request entry can be reserved: entries held in the key-switch queue plus entries reserved are below 16.

The next group's drain may issue its first read in the cycle after the last
read of the previous one, so back-to-back groups of three products drain with
no gap. The sequencer latches the limb's ``q`` and ``mu`` when a drain issues
its first read, and the drain uses them throughout. A dropped group at the head
of the queue reserves an entry, issues no read, and leaves the queue after one
cycle. It waits for cycle *c* + 9 and a free request entry, but not for a
credit. Its request passes down the same delay line as a beat, so requests keep
the group order: it is written 13 cycles after the cycle *t* in which the group
leaves the head, where a read's beat would be in cycle *t* + 13. A group that closes while the queue holds four groups at the
start of cycle *c* + 2 is lost, even if the head leaves in that cycle: it gets
no drain and no request, and ``LOST`` counts it.

If no drain is held up, the first result beat of a group leaves 22 cycles after
the group's last operand beat (*c* + 9 + 13).

Overrun
-------

A drain that is held up (by credits, by a full key-switch queue, or by an
earlier drain) falls behind the group that reuses its bank two groups later.
The sequencer checks each of that group's accesses to a bank with a drain
that has reads left (active or waiting):

- an accumulating read sampled at edge *e* while the bank's drain still has a read that reaches the SRAMs at edge *e* or later (including a drain that has not started), or
- a partial-sum write of index *i* at edge *w* while the drain's read of component 2, index *i*, reaches the SRAMs at edge *w* or later.

The sequencer decides both in the cycle two before the edge, the same cycle in
which it decides a drain read for that edge.

Either event drops the accumulating group: the drain keeps the SRAM, the
access is suppressed, and every later read and write of the dropped group is
suppressed too. The dropped group sends no result beats. Its request is sent
in order with ``overrun`` set and ``products`` as counted, and ``OVERRUNS``
counts it. The older group's results are exact.

For back-to-back groups of three products at full rate, the drain of group
*n* may lag by 126 cycles with no overrun. At a lag of 127 cycles its last read
meets the first accumulating read of group *n* + 2's second product at the same
edge, and group *n* + 2 is dropped. A stream of one-product groups needs at
least 256 idle cycles after each group, since each drain takes 384 cycles.

Credits
-------

The credit count is kept by the sequencer. Each read debits one credit when it
is issued, so every beat between the SRAM and ``res_data`` owns a credit and
the drain path never stalls. ``res_credit`` is registered at the east column
and again in the spine, and the count takes it at the next edge, so a credit
returned in cycle *u* can pay for a read in cycle *u* + 3. A read issued in
cycle *t* leaves in cycle *t* + 13. If the crossbar returns a beat's credit *k*
cycles after the beat (*k* >= 1), a full-rate drain needs at least
13 + 3 + *k* = 16 + *k* credits; with fewer, the drain has a gap in every
16 + *k* cycles. The count is set by writes to ``CREDIT`` and saturates at 255.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a
two-stage synchronizer in its own domain, followed by two more stages without
asynchronous reset. The logic uses only that last output, as a synchronous
reset, so both edges of the internal reset are synchronous, and a step of a
counter cannot see the reset on some bits and not on others. The ``clk`` reset
reaches the slices through two more pipeline registers. ``ring_rst_n`` is also
synchronized into the ``clk`` domain, the same way, as the configuration reset.
In ``test_mode`` the reset ports are used directly: the internal reset is
asserted in each cycle in which the port is low, and acts at that cycle's
ending edge, still as a synchronous reset. ``test_mode`` must not change while
either reset is asserted or within four cycles after its release.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - clears
     - keeps
   * - ``rst_n`` alone
     - operand, pass-through and accumulating pipelines, open group, drain queue, drain pipeline, key-switch queue and reservations, result register
     - configuration (limb table, threshold), status counters, credit count (with the credits of cancelled reads added back), ``res_credit`` path, the ring node and its handshake
   * - ``ring_rst_n`` alone
     - ring node (framing, ``LIMB_Q`` and ``LIMB_MU`` staging, the ring end of the write handshake), status counters
     - the datapath and its traffic, the credit count, the configuration (limb table, threshold), the snapshot handshake and the node's copies of ``CREDIT``, the counters and the threshold; a crossing write whose data word has left ``ring_out`` takes effect
   * - both together
     - everything: the credit count (to zero), the limb table (to zero), the threshold (to 0xFF), both ends of both handshakes. The crossbar must be reset with the block, since a credit that it returns after the count is cleared is added to the count
     -

Let cycle *r* be the cycle in which ``rst_n`` falls and cycle *R* the first
cycle whose ending edge samples it high again. The internal reset is asserted
in cycles *r* + 2 to *R* + 3, ``pt_out_valid``, ``res_valid`` and ``ks_valid``
are low from cycle *r* + 3, and the first operand or pass-through beat that is
taken is in cycle *R* + 4. The ring node's reset follows the same pattern in
``ring_clk`` cycles.

The minimum length is eight cycles of the reset's own clock: eight ``clk``
cycles for ``rst_n`` and eight ``ring_clk`` cycles for ``ring_rst_n``. When
both resets are asserted together, each must meet its own length. The design
itself needs less, and the eight cycles are margin:

- ``rst_n``: the synchronizer stretches even a pulse shorter than a cycle to
  at least three cycles of internal reset. Every valid register clears at the
  first of them, in the top and two cycles later in the slices, and the first
  beat after the reset reaches the slice input register only after the slices'
  reset has ended.
- ``ring_rst_n``: at least three ``ring_clk`` cycles. The ``ring_clk`` end of
  the write handshake drops its request at the third ``ring_clk`` edge after
  the port falls, and the ``clk`` end, which a ring reset alone does not stop,
  takes a request that was raised before that. When both resets are asserted
  together, the ``clk`` end is held from the first cycle of their overlap until
  seven cycles after the configuration reset ends, by which time the request
  has long dropped, so no stale write request is taken after the reset. The
  four-state reset check bears out the bounds (run resets-3).

A ``clk`` reset in mid-drain cancels the beats between the read and
``res_data``. The sequencer counts the reads that are issued and whose beats
have not left, and adds that number back to the credit count as the reset
takes effect. The beats that did leave are returned by the crossbar through
``res_credit``, which is taken during the reset too. The count is therefore
neither short nor over once the crossbar has returned its credits. Groups that
were open or waiting to drain are lost without requests; the testbench restarts
the stream with a start mark.

Reset tests
~~~~~~~~~~~

Each reset requirement is covered by the runs below. Testbench runs are
named by their case (``+case=NAME``), and sign-off repeats every one of them
on the synthesized and the final netlist from three random start states and
from all ones. Every run checks every output against the reference model,
through the resets too.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requirement
     - covered by
   * - ``rst_n`` alone in mid-traffic
     - ``clk_reset``: in mid-drain with credits outstanding and pass-through beats in flight, in mid-group, while idle, and in mid-drain in ``test_mode``. Full-rate traffic after it is checked against the crossbar's capacity, and a threshold written during the reset is read back. ``crossings``: during a drain at full rate, with reads in flight in every slice.
   * - ``ring_rst_n`` alone in mid-traffic
     - ``ring_reset``: during back-to-back groups and their drains, with a ring read sent during the reset. ``ring_keep``: in a group that then drains with the limb entry it had, before the entry written again after the reset has crossed, a group opening after it against the threshold it had, and ``CREDIT`` writes whose data word left the node 0 to 5 ``clk`` cycles before it fell, each read back
   * - an access in the first cycle after ``rst_n`` ends
     - ``clk_reset``: a group's first beat and a pass-through beat in cycle *R* + 4
   * - an access in the first cycle after ``ring_rst_n`` ends
     - ``ring_reset``: a read packet in the first ``ring_clk`` cycle that the node takes. ``ring_keep``: ``CREDIT`` reads with headers in ring cycles *R'* + 4, *R'* + 6 and *R'* + 8, which return the kept count
   * - each reset alone at its minimum length
     - ``clk_reset`` and ``ring_reset`` (eight cycles of the reset's own clock), ``reset_sweep``, ``crossings``
   * - both resets together at their minimum lengths
     - ``reset_sweep``: 40 times around a ``CREDIT`` crossing and 3 times from random points in traffic, each followed by traffic or a read-back. ``crossings``: in each cycle of a status snapshot and of a write crossing. ``ring_keep``: a ``RESCALE_THRESHOLD`` write in ring cycle *R'* + 4 after both, which takes effect, and ``ring_rst_n`` falling four ``clk`` cycles (alone: the configuration and the count are kept) and one cycle (together: both are cleared) after ``rst_n`` rises. The four-state reset check of the RTL (``make xcheck``), from an unknown state.
   * - from a random start state
     - sign-off's gate-level runs of every case from random start states, whose power-on resets last exactly the minimum lengths, eight ``clk`` and eight ``ring_clk`` cycles from the same instant. The four-state reset check, with both resets at their minimum lengths from an unknown state, which checks only that no control output is unknown.
   * - in each cycle of a transfer between ``clk`` and ``ring_clk``
     - ``crossings``: ``rst_n`` alone, ``ring_rst_n`` alone and both, in each ``clk`` cycle of one status snapshot handshake (``clk`` to ``ring_clk``) and of one configuration write crossing (``ring_clk`` to ``clk``), from three cycles before the handshake to its end. The case finds those cycles with the model of the two handshakes, and reads back the credit count, ``REQUESTS`` or ``RESCALE_THRESHOLD`` after each reset. ``reset_sweep``: ``rst_n`` alone in each of 40 ``clk`` cycles around a ``CREDIT`` write crossing, ``ring_rst_n`` alone in each of 11 ``ring_clk`` cycles of a ``RESCALE_THRESHOLD`` crossing, both in each of 40 ``clk`` cycles of a ``CREDIT`` crossing, each followed by a read-back of the register

Configuration
-------------

The configuration is the limb table (32 entries of a 28-bit ``q`` and a 37-bit
``mu``, 2,080 bits), the rescale threshold and the credit count. It lives in
the ``clk`` domain. A limb entry is written as three ring words: ``LIMB_Q`` and
``LIMB_MU`` are staged in the ring node, and ``LIMB_COMMIT`` carries the limb
number and the top five bits of ``mu``, and sends the whole entry across the
handshake, where it is written in one ``clk`` cycle. A drain latches its
constants when it issues its first read, so a commit takes effect from the next
drain to start, and a commit in the same cycle as a drain start is not seen by
that drain.

Only both resets together clear the configuration. A ``clk`` cycle in which the
``clk`` reset and the configuration reset (``ring_rst_n`` synchronized into
``clk``) are both asserted clears the table and the threshold, and holds them
clear until seven cycles after the configuration reset ends. The ring node sees
that clear through a synchronizer, sets its copies back and holds its end of
the snapshot handshake with it. The synchronized clear ends before the node
raises the request of its first write after the ring reset, at the edge that
ends ring cycle *R'* + 6 at the earliest, for a ``clk`` period up to 1.4 ns
with ``ring_clk`` at 4 ns. In ``test_mode`` the node takes packets from the
cycle after the port rises, so a ring write after a reset of both must then
wait four ``ring_clk`` cycles.

Ring node
---------

The ring node runs on ``ring_clk`` and forwards every word with a latency of
two cycles. Writes that reach the ``clk`` domain use a four-phase request and
acknowledge handshake through two-stage synchronizers at both ends. The node
raises the request at the edge at which the write's data word leaves
``ring_out``, and the ``clk`` end stops only for the clear of both resets, so a
write whose data word has left lands exactly once when either reset alone
follows it. The request's payload is a register of its own, loaded as the
request rises and held until the next request, and no reset clears it, so a
later ``LIMB_Q`` or ``LIMB_MU`` write or a ring reset cannot change a payload
that is crossing. A second handshake of the same kind brings back a snapshot of
the credit count and the status counters, refreshed continuously, also through
a ring reset alone. The node's threshold copy, which a ``RESCALE_THRESHOLD``
read returns, takes each write as the node raises its request.

Clocks, clock gating and scan
-----------------------------

``clk`` drives the whole datapath, and the slices use ``clk`` alone.
``ring_clk`` drives only the ring node. Every data stage is clock-gated by the
valid that enters that stage (``tac_clock_gate``), so a beat in flight keeps
moving when the stream goes idle. Valid and control registers run on the free
clock. The synchronous reset is ORed into every gate enable but the ring
snapshot register's, and each gate's test enable is ``scan_en``. The snapshot
register changes only at a capture, so that a reset cannot change it while the
ring end may be loading it, and the ring end loads it only after a capture.

A gated stage is clocked at the edges at which it takes a valid beat and at
every edge of a reset. At all other edges its clock is stopped and its
registers hold their contents. The data registers behind the gates have no
reset of their own. The reset term clocks them during a reset, so that they
hold defined values after it. A partial-sum SRAM is read only for an
accumulating product after the first of its group whose read is not killed
(edge 8), and for a drain read of its bank and component (edge *t* + 2). Its
read enable is low at every other edge. The slice's enable bench counts these
reads in each slice, and the top's gate bench checks each array of every slice
against the bank and component that the ports give each beat and drain read.

Scan chains are separate for each clock domain: two in each slice, four
``clk`` chains and one ``ring_clk`` chain in the top, brought out in the order
of the interface note. No chain ends on a synchronizer's first stage.

Partitions
----------

``tac_slice`` is hardened once and placed ``SLICES`` times. Its ports are
below; cycles are those of the top-level pipeline.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - edge
     - width
     - timing and use
   * - ``clk``
     - north
     - 1
     -
   * - ``rst``
     - north
     - 1
     - synchronous reset, active high
   * - ``acc_valid``, ``acc_first``, ``acc_bank``, ``acc_index``
     - west
     - 1, 1, 1, 7
     - the beat's control, on the port in cycle 2 (sampled at edge 2); ``acc_valid`` is low for a suppressed beat
   * - ``acc_data``
     - west
     - 112
     - ``a0``, ``a1``, ``b0``, ``b1`` as in the operand beat, with ``acc_valid``
   * - ``acc_read_kill``
     - north
     - 1
     - on the port in cycle 7: suppresses the read sampled at edge 8 for the beat given in cycle 2
   * - ``acc_write_kill``
     - north
     - 1
     - on the port in cycle 9: suppresses the write at edge 10 for that beat
   * - ``drain_valid``, ``drain_bank``, ``drain_component``, ``drain_index``
     - north
     - 1, 1, 2, 7
     - a drain read, on the port in cycle *t* + 1
   * - ``drain_q``, ``drain_mu``
     - north
     - 28, 37
     - the drain's constants, with each read
   * - ``out_valid``, ``out_residue``
     - east
     - 1, 28
     - the residue, on the port in cycle *t* + 12
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - 1, 2, 2
     - scan; ``scan_out`` is driven low in the RTL

The top's units are ``tac_operand_in`` (west column), ``tac_group_seq`` and
``tac_scale_tracker`` (spine), ``tac_result_out`` and ``tac_ks_queue`` (east
column), ``tac_pass_through`` (one stage at each edge) and ``tac_ring_node``
(spine, by the north edge).

Size
----

The requirements' figure of about 256,000 placed instances is their estimate
of logic at eight slices, 30,000 a slice and 16,000 for the top, and it
counts none of the cells that physical design adds. At six slices we plan
about 325,000 placed instances, counted as sign-off counts them (core and
tie cells, without tap cells, fillers and decaps). Run clean-1 placed
6 x 47,156 + 41,383 = 324,319, made up as follows:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - kind
     - a slice
     - top
     - block
   * - logic from synthesis, with flip-flops and clock gates
     - 33,676
     - 17,743
     - 219,799
   * - design repair and long-wire repeaters
     - 7,265
     - 15,482
     - 59,072
   * - hold repair
     - 4,650
     - 4,158
     - 32,058
   * - clock tree
     - 845
     - 1,598
     - 6,668
   * - port buffers, scan-enable tree, tie cells, setup repair
     - 720
     - 2,402
     - 6,722
   * - placed
     - 47,156
     - 41,383
     - 324,319

The logic is 12% over the requirements' estimate at six slices (196,000),
and physical design adds half as much again, mostly buffers for the 80 ps
transition limit and for hold.
