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
its four ``tile_seq`` partitions. Its outline is 117.13 x 597.51 um
(69,984 um2, run top-r5), with the DMA, descriptor, clock, reset and
scan ports on the west edge, the safety island and register ring on the
north edge, and the ports of each MAC tile on the east edge beside that
tile's partition. The block routes signals on M2 to M7 and its power
grid reaches M9. No signal routing of the SoC over the block is planned.

The ports, formats, cycle timing and register map are given in the
kanun-seq interface, and the physical figures and their derivation in
the kanun-seq specification. This document lists what the SoC must
provide and which views it receives.

2 Revisions
===========

Two revisions of the block are handed over. They differ only in the
partition's read check, and only in the read valid that a MAC tile sees
after a failed read check.

=============  ==============================================================
Revision       ``tileN_rd_valid`` after a read fails its CRC or epoch check
=============  ==============================================================
Base           High for the failing read, which also raises the fault
Stepping B     Low for the failing read and for every later read of the same
               bank until a replay of the tile or a core reset
=============  ==============================================================

The outline, the pins and their order, the abstracts (LEF of both
levels) and the supply pins are identical in both revisions, so either
can be placed in the same floorplan slot and the SoC's routing to the
block does not change. ``tileN_rd_data``, the cycle of every read, the
fault records and the ``si_`` handshakes are the same in both. The rules
of stepping B are given in the kanun-seq interface, section 4 "Stepping
B".

The SoC takes stepping B only if each MAC tile accepts a command that is
followed by no read data (section 11). Otherwise it takes the base
revision. The views of one revision are used together and are never
mixed with those of the other, because the partition's Liberty and
netlist differ between them.

3 Hand-off views
================

``make handoff`` builds the views of both revisions and collects them in
``build/handoff/base/`` and ``build/handoff/stepb/``. Each revision
folder holds a folder for each level, ``tile_seq/`` and ``kanun_seq/``,
with the files below.

=============  ============================  ===================================================
View           File                          Contents
=============  ============================  ===================================================
GDS            ``6_final.gds``               Routed layout, SRAM macros as empty cells. The
                                             top's GDS contains the partition's
LEF            ``tile_seq.lef``,             Abstract of the level, with the routing layers it
               ``kanun_seq.lef``             uses obstructed. Over the partition's tile pin
                                             field M5 is open only in one slot over each pin
Liberty        ``LEVEL_ss.lib``              SS, 0.63 V, 100 C
Liberty        ``LEVEL_tt.lib``              TT, 0.70 V, 25 C
Liberty        ``LEVEL_ff.lib``              FF, 0.77 V, 0 C
Netlist        ``6_final.v``                 Final netlist with scan
SPEF           ``6_final.spef``              Extracted parasitics of the level
SDC            ``func.sdc``, ``shift.sdc``   Constraints of each mode
=============  ============================  ===================================================

The kit has one set of extraction rules, so each level has one SPEF,
which serves all three corners. The base views come from the routed
flow of both levels. In stepping B the partition's views come from the
ECO of the routed base partition, and the top is the base top unchanged,
with its Liberty views written on the stepping B partition's models and
its GDS merged with the stepping B partition's layout.

Each Liberty view is written by a separate OpenROAD run with one corner
loaded, so that its clock-to-output times belong to that corner and
hold can be checked against the fast view. Each run reads a copy of the
level's ``func.sdc`` without ``set_driving_cell``, because the model
would otherwise count the block's assumed port driver into its arcs.
The SoC's own drivers and loads are timed against the views. The SDCs
in the hand-off are the ones the block was built and signed off with,
and they still contain the assumed drivers and loads of section 4.

The SRAM macros have a typical timing view only, which the flow loads at
every corner with a 10% derate on the macro delays. The SS and FF
Liberty views of both levels are written from timing that uses this
model, so they are estimates, and so is the sign-off slack at SS and FF
of every path into or out of an SRAM. The TT views use the model at its
own corner, with the derate as a margin. The macro power in the drop
analysis (section 13) is also an estimate (specification, section 5).
The views of the macros themselves are the kit's and are not handed
over. The SoC merges its own SRAM layouts into the GDS, and
the behavioural models used in simulation are in ``rtl/macros/``.

4 Port budgets
==============

The views assume the external delays below at the top's ports. Each is
measured from the mean clock arrival at the port registers, and the
minimum external delay is 0 for every port. In ``shift`` the functional
ports keep their ``func`` budgets.

=========================================  ====  =====  ========  =========
Ports                                      Dir   Clock  ``func``  ``shift``
=========================================  ====  =====  ========  =========
``dma_*`` except ``dma_ready``             in    core   625 ps    625 ps
``dma_ready``                              out   core   625 ps    625 ps
``desc_*`` except ``desc_ready``           in    core   600 ps    600 ps
``desc_ready``                             out   core   600 ps    600 ps
``tileN_cmd_*``, ``tileN_rd_*``            out   core   500 ps    500 ps
``tileN_credit_return``                    in    core   450 ps    450 ps
``si_fault_ack``, ``si_replay_req``        in    core   625 ps    625 ps
``si_replay_tile``, ``si_replay_layer``    in    core   625 ps    625 ps
``si_fault_valid``, ``si_fault_code``      out   core   675 ps    675 ps
``si_replay_ack``, ``si_replay_status``    out   core   675 ps    675 ps
``ring_in_*``                              in    ring   4.0 ns    4.0 ns
``ring_out_*``                             out   ring   4.0 ns    4.0 ns
``scan_in``                                in    core   500 ps    4.0 ns
``scan_out``                               out   core   500 ps    4.0 ns
``scan_en``                                in    core   held 0    4.0 ns
=========================================  ====  =====  ========  =========

The block was signed off with every input driven by a
``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF. A weaker
driver or a larger load moves the block's internal timing away from the
signed-off figures, even where the SoC's own path meets its budget.

The resets carry bounds instead of budgets. ``rst_core_n`` must reach
its synchronizer within 1.25 ns and ``rst_ring_n`` within 10 ns, both
without clock latency and with hold cut. The raw ``rst_core_n`` also
gates ``dma_ready`` and ``desc_ready`` at the port, and the block keeps
500 ps for that gate and its wires.

The partition's views assume the pin budgets below, which follow from
what the top spends outside the partition (specification, section 6.2).
They matter to the SoC only for flat timing with the ``tile_seq`` views,
in which the partitions are instances of the ``kanun_seq`` netlist.

==============================================  ====  ========  =========
Pins                                            Dir   ``func``  ``shift``
==============================================  ====  ========  =========
``rst_n``, ``dma_*``, ``cmdld_*``, ``ctl_*``    in    500 ps    500 ps
``sts_*``                                       out   500 ps    500 ps
``tile_cmd_*``, ``tile_rd_*``                   out   600 ps    600 ps
``tile_credit_return``                          in    550 ps    550 ps
``scan_in``, ``scan_en``                        in    500 ps    4.0 ns
``scan_out``                                    out   500 ps    4.0 ns
==============================================  ====  ========  =========

5 Clocks
========

The SoC provides the clocks below. They are asynchronous to each other
in ``func``, and no phase relation is assumed.

=================  =========  =================  ================  ===================================
Port               Frequency  Setup uncertainty  Hold uncertainty  Requirement
=================  =========  =================  ================  ===================================
``clk_core``       800 MHz    40 ps              10 ps             Jitter within the setup uncertainty
``clk_ring``       100 MHz    300 ps             10 ps             Jitter within the setup uncertainty
Both, ``shift``    100 MHz    as above           as above          Driven from one tester clock
=================  =========  =================  ================  ===================================

The only crossing between the clocks is the ring node's access to the
core registers, a four-phase handshake through two-stage synchronizers.
Its paths are bounded to one period of the receiving clock and their
hold is cut, so the SoC needs no constraint of its own for it.

The MAC tiles run on the same clock as ``clk_core``. The top's tree is
balanced to its partitions only, so the SoC balances its tile registers
against the clock latency that the block's timing model states.

6 Resets and bring-up
=====================

Each reset is active low, may be asserted at any time without a clock,
and is released synchronously inside the block. Each must be held low
for at least four cycles of its clock with the clock running. The two
resets are independent, and either may be asserted alone in operation
(specification, sections 2.3 and 2.4). The MAC tiles must be reset
together with ``rst_core_n``.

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
   across the tiles (section 7).

A tile starts layer 0 only when its fill for layer 0 is closed, so
every tile needs at least its ``dma_last`` beat for that layer. The
fills open after the reset scrub, and beats offered earlier wait with
``dma_ready`` low.

7 DMA stream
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

8 Descriptor and command load
=============================

The loader sends SEC-DED (64,57) codewords without address folding,
with the data bits above the payload at zero. The block corrects single
errors, counts them, and refuses uncorrectable words and illegal
targets with the desc_load fault. A command buffer entry of the running
layer may be rewritten, and the host must then keep the order of its
writes against the layer's fetches.

9 Safety island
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
safety island has completed the record handshake. A replay of a layer
that has already completed, or of layer 0 before the tile's first layer,
runs nothing and only clears the tile's stop (kanun-seq interface,
section 2.6).

A record marked persistent means that the tile faulted again during a
replay, before the replayed layer completed, so a further replay will
not help. Data corrupted
inside an SRAM is not repaired by a replay. A dispatch, descriptor or
checkpoint fault stops the dispatcher, and only a core reset recovers
it. The safety island decides the escalation in these cases.

10 Register ring
================

The block is node 0 of a 16-bit ring clocked by ``clk_ring``. It passes
other nodes' frames with a fixed delay and answers its own requests in
the order received. The ring master must wait for the response of one
request to node 0 before it sends the next, because a request that
arrives while another is served is answered with the error flag. During
a core reset accesses to the block complete with the error flag, and for
eight ring cycles after its release they may still do so (kanun-seq
interface, section 2.7). An access answered with the error flag has no
effect that survives the reset, so the ring master repeats it.

11 MAC tile
===========

Each MAC tile must meet the obligations below.

* Accept a command in every cycle in which ``tileN_cmd_valid`` is high,
  and the read data four cycles later, without back-pressure.
* Return one credit for each command, on bit c of
  ``tileN_credit_return`` for class c, and hold room for as many
  outstanding commands of each class as the reset credits allow.
* Be reset with ``rst_core_n`` and return no credit for a command issued
  before the reset. A credit returned to a class with nothing
  outstanding raises the credit fault.
* With stepping B, accept a command that is followed by no read data
  (``tileN_rd_valid`` low) after a failed read check.

12 Scan
=======

The scan ports are ``scan_en``, ``scan_in[17:0]`` and ``scan_out[17:0]``.
Each partition has four chains and the top two of its own. Top chain
4N+k is chain k of tile N, so chains 0 to 15 run through the partitions
and chains 16 and 17 through the spine. The chains are stitched by
location and balanced within each level. The scan flops have only an
inverted output, so the data inverts at every flop along a chain.

The lengths known so far are listed below, with their sources. The
lengths of the final netlists are given by the chain files of the final
databases and will replace them.

=================  =====  ======================  ==============================================
Chains             Count  Length                  Source
=================  =====  ======================  ==============================================
Partition, 0 to 3  4      728                     balanced from the synthesized netlist of run
                                                  tile-p2 (specification, section 10)
Partition, 0 to 3  4      730 to 731              shift simulation of the placed partition, run
                                                  tile-p3
Top, 0 to 15       16     those of the partition  one partition chain each
Top, 16 and 17     2      1,833                   top's first placement (specification, section
                                                  10), and the shift simulation of run top-p3
Final, base        22     (figure of run ...)     shift simulation of the final databases
Final, stepping B  22     (figure of run ...)     shift simulation of the ECO's netlist
=================  =====  ======================  ==============================================

Chain 17 carries the 182 ring-domain flops at its end, behind a lockup
latch. The stepping B ECO stitches its new flip-flops into the nearest
partition chains, so those chains are a few flops longer than in the
base revision. At 100 MHz the longest chain loads in about 18.3 us.

During shift ``scan_en`` is high, both clock ports are driven from one
tester clock at up to 100 MHz, and both resets are held high. Capture at
speed uses the functional clocks. In functional operation ``scan_en``
must be held low.

13 Supply
=========

The block has one supply (VDD, VSS) at 0.70 V typical. Its supply pins
are its M9 straps, and it has no other supply pins. Its grid was
analysed with the SoC's bumps modelled as feed points on those straps,
and the SoC must place bumps, or a grid of lower resistance, at that
pitch over the block. The model is given below.

=================================  ======================================================
Quantity                           Value
=================================  ======================================================
Bump pitch, each rail              50 um in both directions
VDD bump sites                     (23 + 50 i, 23 + 50 j) um from the die's lower left
                                   corner, 24 sites
VSS bump sites                     offset from VDD by 25 um in both directions, 22 sites
Bump pad                           16 x 16 um
Feed points                        every 2 um along each M9 strap of the rail under a pad,
                                   648 for VDD and 396 for VSS
M8 and M9 straps                   1.6 um wide, 6.25 um pitch, the VSS straps halfway
                                   between the VDD straps
M9 VDD straps                      centres at x = 23 + 6.25 k um, three under each VDD pad
Top grid over a partition, M6      0.288 um wide, 2.7 um pitch, a pair at the mid-height
                                   of the partition's supply pins
Top grid over a partition, M7      0.544 um wide, 5.4 um pitch, each strap 0.24 um beside
                                   a partition supply pin of its own net
Partition supply pins              M5 straps, 0.12 um wide, 5.4 um pitch
=================================  ======================================================

The grid over the partitions belongs to the top but is defined on the
partition, so all four copies get the same straps relative to their
origin. Because each M7 strap runs beside an M5 supply pin of its net,
V6 stands next to V5 and the current reaches the pin without a run along
M6. The M6 straps and the partition's M7 straps stop short of the east
16 um of each tile pin field, where the top's signal wires turn down to
the strips.

The static drop budget is 3% of 0.70 V, 21.0 mV, at each rail. The top
takes 2.4% (16.8 mV) and each partition 0.6% (4.2 mV), because the two
drops add at the partition's cells. The drop is analysed at the typical
corner with the workload's activity.

14 Sign-off state
=================

The RTL that this document describes repairs five defects of release
1.0 (commit c0341dc). Release 1.1 (commit 71b1ae8) is that RTL laid out
again at both levels (build i1), and one ``make signoff`` at that commit,
in a build folder that already held the layout stages, ended with
SIGNOFF PASS at all four levels, flat timing and the drop sum passing.
The figures of each item are listed below. A build of the same files
from an empty folder (build j1) gives the partition with the same
figures, and the stepping B partition as well, but not the same top,
whose sign-off is open. The top's tree and global route stages have
since been repaired (run top-k1, setup +0.6 ps at SS and no overflow
after global route), and its detailed route ends with no violation; its
ECO rounds, port-register stage, final stage and sign-off have not yet
run from the empty folder. The top's figures below are therefore not
yet those of a database that the committed files rebuild.

========================================  ==========================================
Item                                      State of release 1.1
========================================  ==========================================
Partition sign-off, base                  PASS (tile-i1): setup +39.5 ps SS, hold
                                          +11.0 ps FF, clock-pin slew 45.7 ps at
                                          TT, drop 0.494%
Stepping B partition                      PASS (tile-b10): setup +39.1 ps SS, hold
                                          +11.0 ps FF, 20 cells added by the ECO
Top sign-off, base                        PASS (top-i4): setup +14.7 ps SS, hold
                                          +3.6 ps FF, port registers within
                                          58.7 ps of the mean at SS (62.5 ps
                                          allowed), drop 1.825%
Flat timing of both levels                PASS: setup +14.7 ps SS, hold +3.6 ps FF
Stepping B top                            PASS (top-i4 on tile-b10's views),
                                          frozen against the base top
Sum of both static drops                  PASS: VDD 1.713%, VSS 2.320% against 3%
Own checks of the final databases         pass at both levels; scan shift of all
                                          chains, copy registers and the four-state
                                          reset check pass
Hand-off views                            written for both revisions
========================================  ==========================================

The port registers toward the SoC are clocked within 58.7 ps of the mean
clock arrival at SS, the input and output budgets of section 4 count from
that mean, and the largest offset is that of the last register of scan
chain 16. The hold margin of the top in functional mode at FF is 3.6 ps.

Some limits hold whatever the runs give. The SRAM timing at SS and FF is
estimated from the typical model (section 3), and the SRAMs are empty
cells in the GDS, so DRC and LVS cover the block up to the macro
boundaries only. Each level is extracted with the kit's one RC set. Only
static drop is analysed, at the typical corner and on the bump model of
section 13.
