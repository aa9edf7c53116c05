Towhee-TAC interface
====================

Towhee-TAC is seen from outside through its ports on ``clk`` and ``ring_clk``
and through the registers of its ring node. This note gives everything that a
testbench or an integrator needs to drive and check the block. Timing rules
count clock cycles of ``clk`` unless a ring clock is named. Cycle *n* is the
cycle in which a value is on a port, and edge *n* is the rising edge of ``clk``
that ends cycle *n*. Widths are given for ``SLICES`` = 8 and scale as stated.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - datapath clock, 1.1 GHz (909 ps)
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 250 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - ``clk`` domain reset, active low, asserted asynchronously
   * - ``ring_rst_n``
     - in
     - 1
     - ring node reset, active low, asserted asynchronously; with ``rst_n`` it also clears the configuration
   * - ``op_valid``
     - in
     - 1
     - operand beat valid
   * - ``op_data``
     - in
     - 112 x SLICES + 32
     - operand beat, see `Operand beat`_
   * - ``pt_in_valid``, ``pt_in_data``
     - in
     - 1, 512
     - pass-through beat from the NTT cluster
   * - ``pt_out_valid``, ``pt_out_data``
     - out
     - 1, 512
     - the same beat, exactly two cycles later
   * - ``res_valid``
     - out
     - 1
     - result beat valid; each beat spends one credit
   * - ``res_data``
     - out
     - 28 x SLICES + 16
     - result beat, see `Result beat`_
   * - ``res_credit``
     - in
     - 1
     - one credit returned by the crossbar in each cycle that it is high
   * - ``ks_valid``, ``ks_data``
     - out
     - 1, 64
     - key-switch request, see `Key-switch request`_
   * - ``ks_ready``
     - in
     - 1
     - the key-switch engine takes the request in a cycle with ``ks_valid`` and ``ks_ready`` high
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - register ring words, on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - register ring words, on ``ring_clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - selects the reset ports directly as the internal resets, for scan
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 x SLICES + 5
     - scan chains: two per slice, then four ``clk`` chains and one ``ring_clk`` chain of the top

``test_mode`` and ``scan_en`` are low in functional use. The scan chains are
stitched after synthesis, so in the RTL ``scan_out`` is driven low.

Operand beat
------------

One beat carries one coefficient of both operands for every slice. Slice *s*
takes bits ``112*s`` to ``112*s+111``. The operands are residues below the
limb's modulus.

.. list-table::
   :header-rows: 1

   * - bits (slice *s*)
     - field
   * - ``112*s + 27 : 112*s``
     - ``a0``
   * - ``112*s + 55 : 112*s + 28``
     - ``a1``
   * - ``112*s + 83 : 112*s + 56``
     - ``b0``
   * - ``112*s + 111 : 112*s + 84``
     - ``b1``

The sideband is the top 32 bits, ``op_data[112*SLICES+31 : 112*SLICES]``
(``op_data[927:896]`` at eight slices). Bit positions below are within the sideband.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 6:0
     - ``index``
     - coefficient index, 0 to 127, ascending within a product
   * - 7
     - ``mark``
     - at index 0: start of group (first product); at index 127: end of group (last product); ignored at other indexes
   * - 12:8
     - ``limb``
     - limb number, selects the modulus and Barrett constant
   * - 17:13
     - ``level``
     - ciphertext level of the product
   * - 25:18
     - ``scale``
     - scale of the product
   * - 31:26
     - ``tag``
     - group tag, returned in every result beat and in the request

A product is 128 beats with indexes 0 to 127 in ascending order. Idle cycles
(``op_valid`` low) may fall anywhere. A group of one product carries the mark at
both index 0 and index 127.

Result beat
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``28*s + 27 : 28*s``
     - residue of slice *s*, below the limb's modulus
   * - ``28*SLICES + 1 : 28*SLICES``
     - ``component`` (0: ``d0``, 1: ``d1``, 2: ``d2``)
   * - ``28*SLICES + 8 : 28*SLICES + 2``
     - ``index``
   * - ``28*SLICES + 14 : 28*SLICES + 9``
     - ``tag``
   * - ``28*SLICES + 15``
     - ``rescale_pending``

A group drains in 384 beats: component 0 at indexes 0 to 127, then
component 1, then component 2. The beat with component 2 and index 127 is the
last. A dropped group (see `Overrun`_) sends no result beats.

Key-switch request
------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 5:0
     - ``tag``
     - the group's tag
   * - 10:6
     - ``limb``
     - the group's limb
   * - 15:11
     - ``level``
     - the first product's level
   * - 23:16
     - ``scale``
     - the first product's scale
   * - 24
     - ``rescale_pending``
     - ``scale`` at or above the rescale threshold
   * - 25
     - ``level_mismatch``
     - a later product's level differs from the first
   * - 26
     - ``scale_mismatch``
     - a later product's scale differs from the first
   * - 27
     - ``limb_mismatch``
     - a later product's limb differs from the first
   * - 28
     - ``overrun``
     - the group was dropped and sent no result beats
   * - 29
     - ``too_long``
     - the group had more than 128 products; products after the 128th were not added
   * - 37:30
     - ``products``
     - products in the group, at most 128, also for a dropped group
   * - 63:38
     - reserved
     - zero

``ks_valid`` stays high and ``ks_data`` stays unchanged until the request is
taken. Requests leave in group order.

Register ring
-------------

The ring runs on ``ring_clk``. A packet is two words on consecutive cycles with
``ring_in_valid`` high: a header, then a data word. Every word, whether or not
it belongs to this node, leaves ``ring_out`` exactly two ``ring_clk`` cycles
after it entered ``ring_in``, so the ring's order is kept. A header followed by
a cycle with ``ring_in_valid`` low is forwarded and otherwise ignored.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:30
     - ``op``
     - 1 read, 2 write, 0 and 3 no operation: the packet is forwarded unchanged, ``done`` included
   * - 29
     - ``done``
     - set by the node that served the packet; a node serves only packets with ``done`` clear
   * - 28
     - ``retry``
     - set with ``done`` when a write could not be taken; the write had no effect
   * - 27:20
     - ``node``
     - node number; this block is node ``0x3C`` (parameter ``RING_NODE``)
   * - 19:8
     - reserved
     - forwarded unchanged
   * - 7:0
     - ``register``
     - register number below

For a read, the node replaces the data word with the register's value. For a
write, the data word is forwarded unchanged.

.. list-table:: Registers
   :header-rows: 1
   :widths: 8 22 8 62

   * - number
     - name
     - access
     - contents
   * - 0x00
     - ``ID``
     - R
     - ``0x7AC0`` in bits 31:16, ``SLICES`` in bits 15:8, 0x01 in bits 7:0
   * - 0x01
     - ``CREDIT``
     - RW
     - write: adds bits 7:0 to the credit count (saturating at 255); read: the credit count
   * - 0x02
     - ``RESCALE_THRESHOLD``
     - RW
     - bits 7:0; ``rescale_pending`` is set when a group's scale is at or above it; reset value 0xFF; a read returns the last value written, also while that write is still crossing
   * - 0x03
     - ``LIMB_Q``
     - RW
     - staging: modulus ``q`` in bits 27:0; bits 31:28 read as zero; cleared by ``ring_rst_n``
   * - 0x04
     - ``LIMB_MU``
     - RW
     - staging: Barrett constant bits 31:0; cleared by ``ring_rst_n``
   * - 0x05
     - ``LIMB_COMMIT``
     - W
     - bits 4:0 limb number, bits 12:8 constant bits 36:32; commits the staged entry; reads as zero
   * - 0x06
     - ``OVERRUNS``
     - R
     - groups dropped by overrun, 16 bits, saturating, counted when the group's request is written
   * - 0x07
     - ``MISMATCHES``
     - R
     - groups with a level, scale or limb mismatch, 16 bits, saturating, counted when the group's request is written
   * - 0x08
     - ``LOST``
     - R
     - groups lost because four drains were already waiting, 16 bits, saturating
   * - 0x09
     - ``REQUESTS``
     - R
     - key-switch requests written to the queue, 16 bits, wrapping; a request written at the edge at which a ``clk`` reset clears the queue is counted

Since ``OVERRUNS`` and ``MISMATCHES`` count at the request's write, a lost
group counts in ``LOST`` alone, and a group that a ``clk`` reset cuts before
its request is not counted. Other register numbers read as zero and ignore writes. The Barrett constant of
limb *l* with modulus *q* (2^27 < *q* < 2^28) is floor(2^64 / *q*), which fits 37 bits.

Writes to ``CREDIT``, ``RESCALE_THRESHOLD`` and ``LIMB_COMMIT`` cross into the
``clk`` domain by a request and acknowledge handshake, which takes at most
eight ``ring_clk`` cycles. A write to one of these three that arrives while the
previous one is still crossing is answered with ``retry`` and has no effect.
A write to one of the three whose data word has left ``ring_out`` takes effect
exactly once, also when ``rst_n`` or ``ring_rst_n`` alone follows it; one whose
data word a ``ring_clk`` reset stops has no effect. Writes to ``LIMB_Q`` and
``LIMB_MU`` stay in the ring node and never retry. ``CREDIT`` and the four
counters are read from copies that the ring node refreshes from the ``clk``
domain continuously, also during a ``ring_rst_n`` reset alone, and a read
returns a value that the register held at most 16 ``ring_clk`` cycles before
its data word leaves the node.

Fixed latencies
---------------

.. list-table::
   :header-rows: 1

   * - path
     - cycles
   * - ``pt_in_valid``, ``pt_in_data`` to ``pt_out_valid``, ``pt_out_data``
     - exactly 2 (a beat in cycle *n* leaves in cycle *n* + 2)
   * - operand beat to its partial-sum write
     - 10 (a beat in cycle *n* is written at edge *n* + 10)
   * - a group's last operand beat to its first result beat, drain not held up
     - 22
   * - drain read issued (cycle *t*) to its result beat on ``res_data``
     - 13 (cycle *t* + 13)
   * - ``res_credit`` high in cycle *u* to a drain read that spends that credit
     - 3 (cycle *u* + 3 at the earliest)
   * - request taken (``ks_valid`` and ``ks_ready``, cycle *u*) to a drain start that uses the freed entry
     - 3 (cycle *u* + 3 at the earliest)
   * - last result beat of a group (cycle *v*) to its request in the queue
     - 1 (``ks_valid`` can first show it in cycle *v* + 1)
   * - ring word in to ring word out
     - exactly 2 ``ring_clk`` cycles

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - accumulating read and drain read on one SRAM at one edge
     - the drain read is served; the accumulating group is dropped (`Overrun`_)
   * - partial-sum write at edge *w* to an entry whose drain read reaches the SRAMs at edge *w* or later (issued in cycle *w* - 2 or later)
     - the write is suppressed and its group is dropped (`Overrun`_)
   * - SRAM entry read and written at the same edge
     - cannot occur in a group that is not dropped: writes follow reads of the same entry by at least 128 beats, and a drain starts only after its group's last write has landed
   * - limb-table commit and a drain start in the same cycle
     - the drain latches the table as it was before the commit; the commit takes effect from the next drain to start
   * - ``LIMB_COMMIT`` to the limb of the group being drained
     - that drain keeps the constants it latched at its start
   * - queue full and a drain wanting to start
     - the drain waits (it must reserve an entry first); a take in cycle *u* frees an entry for a start in cycle *u* + 3
   * - queue full and a request being written
     - cannot occur: every drain reserved its entry when it started
   * - take and write of a request in one cycle
     - both happen; the order of requests is kept
   * - credit returned and credit spent in one cycle
     - both count; the count is the old count plus returns minus reads issued
   * - ``CREDIT`` write and credit traffic in one cycle
     - all three count
   * - credits outstanding at a ``clk`` reset
     - the credits of reads that were issued but whose beats had not left are added back; beats that left are returned by the crossbar as usual, and ``res_credit`` is taken during the reset
   * - operand beat during a ``clk`` reset
     - ignored; after the reset, beats are ignored until a beat with index 0 and the mark
   * - pass-through beat during a ``clk`` reset
     - ignored; ``pt_out_valid`` is low from the second cycle of the reset until two cycles after the first beat that follows it
   * - ring packet during a ``ring_clk`` reset
     - ignored; ``ring_out_valid`` is low
   * - ring packet during a ``clk`` reset alone
     - served as usual; the handshake and the configuration are not reset by ``rst_n``
   * - start mark while a group is open
     - treated as an ordinary beat of the open group
   * - beat while no group is open and without a start mark
     - ignored

Hand-off views
--------------

Chip integration places ``tac_top`` as a block. ``make views`` writes its
views into ``build/views/tac_top`` from the top's final database, and the
slice's into ``build/views/tac_slice``, with the same names under
``tac_slice``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``tac_top.gds``
     - layout, with the slices' layout merged in
   * - ``tac_top.lef``
     - abstract: a pin for every port and supply, and obstructions over every layer that the block uses, the slices' included
   * - ``tac_top_slow.lib``, ``tac_top_typical.lib``, ``tac_top_fast.lib``, ``tac_top_fast_aged.lib``
     - timing model at SS, TT and FF, and at FF with the clock cells aged, each with the grade's derates of its corner
   * - ``tac_top.v``
     - netlist, with the slices as instances of ``tac_slice``
   * - ``tac_top.spef``
     - parasitics extracted from the routed database
   * - ``tac_top_func.sdc``, ``tac_top_func_aged.sdc``, ``tac_top_shift.sdc``
     - constraints of each mode, written out in full, without derates
   * - ``build/views/grade``
     - the grade's derates and limits of each corner as SDC lines, and a table of them and of the trunk layers

How the views are written and checked, and what the models leave out, is
given in the hand-off note (Towhee-TAC hand-off views). The models carry the
derates of their corner, so the level that reads them leaves their instances
out of its own cell derates.
