..
   ------------------------------------------------------------------
   integration.rst   integration notes for the kanun-seq block
   ------------------------------------------------------------------

==============================
kanun-seq integration notes
==============================

1 The block
===========

kanun-seq is delivered as one hard block, ``kanun_seq``, which contains
its four ``tile_seq`` partitions. Its outline is 116.96 x 597.51 um
(specification, section 7.3), with the DMA, descriptor, clock, reset and
scan ports on the west edge, the safety island and register ring on the
north edge, and the ports of each MAC tile on the east edge beside that
tile's partition. The block
routes signals on M2 to M7 and its power grid reaches M9, and no signal
routing of the SoC over the block is planned.

The ports, formats, cycle timing and register map are given in the
kanun-seq interface, and the port budgets and physical figures in the
kanun-seq specification (sections 6 and 7). The SoC's paths to and
from the ports must meet the external delays of the specification,
section 6.1. This document lists what else the SoC must provide. Two
revisions are handed over, the base revision and stepping B, which
differ only in the read valid after a failed read check (specification,
section 11).

2 Clocks
========

The SoC provides the clocks below. They are asynchronous to each other
in functional operation, and no phase relation is assumed.

=============  ===========  ======================================================
Port           Frequency    Requirement
=============  ===========  ======================================================
``clk_core``   800 MHz      Jitter within the block's setup and hold uncertainty
``clk_ring``   100 MHz      Jitter within the block's setup and hold uncertainty
Both, shift    100 MHz      Driven from one tester clock
=============  ===========  ======================================================

The uncertainties are given in the specification, section 2.1.

The MAC tiles run on the same clock as ``clk_core``. The top's tree is
balanced to its partitions only, so the SoC balances its tile registers
against the clock latency that the block's timing model states.

3 Resets and bring-up
=====================

Each reset is active low, may be asserted at any time without a clock,
and is released synchronously inside the block. Each must be held low
for at least four cycles of its clock with the clock running. The
two resets are independent, and either may be asserted alone in
operation (specification, sections 2.3 and 2.4). The MAC tiles must be
reset together with ``rst_core_n``.

The steps below bring the block into operation after power-up.

1. Start both clocks and hold both resets low.
2. Release ``rst_ring_n`` and ``rst_core_n``, in either order.
3. Load the commands of every tile and the descriptors through the
   ``desc_`` port as soon as ``desc_ready`` is high.
4. If a starting epoch other than 0 is wanted, write EPOCH_PRESET before
   the first DMA beat.
5. Write CONTROL with the start descriptor address and go, through the
   ring.
6. Stream the fills of layer 0 for every tile, each closed by its
   ``dma_last`` beat, then those of the following layers in layer order
   across the tiles (section 4).

A tile starts layer 0 only when its fill for layer 0 is closed, so
every tile needs at least its ``dma_last`` beat for that layer. The
fills open after the reset scrub, and beats offered earlier wait with
``dma_ready`` low.

4 DMA stream
============

The DMA source must keep the stream ordered by layer across the tiles.
Every beat of any tile's fill for layer k+1 comes after the ``dma_last``
beats of all four tiles for layer k, and every fill, empty or not, ends
with exactly one ``dma_last`` beat, which writes no data. Within one
layer the beats of the four tiles may be interleaved freely. Rows of a
fill may be written in any order and more than once, and the last write
wins. A row that a fill leaves out fails the epoch check when it is
read.

A beat for a tile whose fill is closed is held at the input with
``dma_ready`` low until that tile opens its next fill, and beats for
other tiles wait behind it. A stream ordered only per tile can therefore
hang the block, because a held beat can block the closing beats of other
tiles that its own fill waits for. A tile's next fill opens only after
the older layer of its bank has completed, so a tile whose fault record
is outstanding also holds the stream at its first beat for that fill.

5 Descriptor and command load
=============================

The loader sends SEC-DED (64,57) codewords without address folding,
with the data bits above the payload at zero. The block corrects single
errors, counts them, and refuses uncorrectable words and illegal
targets with the desc_load fault. A command buffer entry of the running
layer may be rewritten, and the host must then keep the order of its
writes against the layer's fetches.

6 Safety island
===============

The safety island serves two four-phase handshakes, one for fault
records and one for replay requests. It must acknowledge every record,
because a tile with a record queued or presented holds its bank swap,
its fill opening and the completion of its layers. The hold is released
only after the handshake of the tile's last record has ended. A fault of
a source whose record is out is presented as a new record of that source
once the handshake ends. A prompt acknowledge keeps the sustained rate.

A replay must be requested while the tile's record is presented, for the
layer named in that record, and at most once for each record. The
safety island keeps ``si_fault_ack`` high until ``si_replay_ack`` has
risen, because the block judges a request in the cycle in which it
answers it and refuses a request that it first sees after the record
handshake has ended. A refused request is answered with a nonzero
``si_replay_status`` and raises the replay fault. An accepted replay does
not release the hold, so the tile resumes its swaps only after the
safety island has completed the record handshake.

A record marked persistent means that the fault recurred during the
replay of its layer, so a further replay will not help. Data corrupted
inside an SRAM is not repaired by a replay. A dispatch, descriptor or
checkpoint fault stops the dispatcher, and only a core reset recovers
it. The safety island decides the escalation in these cases.

7 Register ring
===============

The block is node 0 of a 16-bit ring clocked by ``clk_ring``. It passes
other nodes' frames with a fixed delay and answers its own requests in
the order received. The ring master must wait for the response of one
request to node 0 before it sends the next, because a request that
arrives while another is served is answered with the error flag. During
a core reset, accesses to the block complete with the error flag.

8 MAC tile
==========

Each MAC tile must meet the obligations below.

* Accept a command in every cycle in which ``tileN_cmd_valid`` is high,
  and the read data four cycles later, without back-pressure.
* Return one credit for each command, on bit c of
  ``tileN_credit_return`` for class c, and hold room for as many
  outstanding commands of each class as the reset credits allow.
* Be reset with ``rst_core_n`` and return no credit for a command issued
  before the reset. A credit returned to a class with nothing
  outstanding raises the credit fault.
* In stepping B, accept a command that is followed by no read data
  (``tileN_rd_valid`` low) after a failed read check.

9 Scan
======

The scan ports are ``scan_en``, ``scan_in[17:0]`` and ``scan_out[17:0]``.
Chain 4N+k is chain k of tile N, and chains 16 and 17 are the top's
own. The chains are stitched by location and balanced within each
level, and their lengths are given by the final netlist (current
figures in the specification, section 10). The scan flops have only an
inverted output, so the data inverts at every flop along a chain.

During shift ``scan_en`` is high, both clock ports are driven from one
tester clock at up to 100 MHz, and both resets are held high. The
ring-domain flops sit at the end of chain 17 behind a lockup latch.
Capture at speed uses the functional clocks. In functional operation
``scan_en`` must be held low.

10 Power
========

The block has one supply (VDD, VSS). Its grid is analysed with feed
points on M9 strap segments under bump sites at a 50 um pitch, which
stand for the SoC's bumps. The top level's share of the drop budget
(specification, section 9) assumes supply at those sites, so the SoC
must place bumps, or a grid of lower resistance, at that pitch over the
block.

11 Hand-off views
=================

The complete hand-off set of each level and each revision holds the GDS
(SRAM macros as empty cells), the LEF abstract, Liberty models at the
SS, TT and FF corners, the final netlist with scan, the extracted
parasitics and the SDC of both modes. It is produced by the routed flow
of both levels. The constraints are ``func.sdc`` and ``shift.sdc`` in
``flow/tile_seq/`` and ``flow/kanun_seq/``. The partition's flow writes
the views below in ``build/tile_seq/views/`` today.

=============  =====================  ==============================================
View           File                   Notes
=============  =====================  ==============================================
LEF            ``tile_seq.lef``       Abstract of the partition
Liberty        ``tile_seq_ss.lib``    SS, 0.63 V, 100 C
Liberty        ``tile_seq_tt.lib``    TT, 0.70 V, 25 C
Liberty        ``tile_seq_ff.lib``    FF, 0.77 V, 0 C
=============  =====================  ==============================================

Until the partition has been routed, the top's flow writes these views
from the placed partition, so that the top can be floorplanned and
placed. The partition's routed flow writes them again from its routed
database and parasitics. When the routed flow has run,
``build/tile_seq/`` also holds the routed database ``6_final.odb``, its
GDS ``6_final.gds``, the final netlist ``6_final.v`` and the parasitics
``6_final.spef`` (one RC set in the kit). The top's flow continues on
the routed partition's views through its clock tree and routing to its
own GDS, into which the partition's GDS is merged. ``make handoff``
gathers GDS, LEF, Liberty, netlist, SPEF and the SDCs of both levels in
``build/handoff/``. The ECO of stepping B is not in the flow yet, so its
views are not produced yet.

Each Liberty view is written in a session with one corner loaded, from
an SDC without driving cells, so that the view's clock-to-output times
hold at its corner and no input arc counts a driver that the top does
not have. The ``tile_seq`` views
serve flat timing with the ``kanun_seq`` netlist, in which the
partitions are instances.

The kit provides no layout for its SRAM macros, and the views of the
macros themselves are the kit's and are not handed over. The SoC merges
its own SRAM layouts into the GDS, and the behavioural models used in
simulation are in ``rtl/macros/``.
