..
   ------------------------------------------------------------------
   spec.rst   specification of the kanun-seq scheduler
   ------------------------------------------------------------------

=========================
kanun-seq specification
=========================

1 Design
========

kanun-seq is the tile scheduler and activation staging block of the NPU
in an ASIL-D driving SoC. It is built in the ASAP7 kit at 800 MHz as two
levels. The top level ``kanun_seq`` holds a spine of shared logic and
three SRAMs along its west side. The partition ``tile_seq`` is hardened
once and placed four times (``u_tile0`` to ``u_tile3``), and each copy
controls one MAC tile to its east. Data enters from the west and leaves
to the east at both levels.

Each partition runs the layer program of its tile. Two sequencer copies
loop over the layer's commands, and a comparator releases a command only
when both copies agree in that cycle. The DMA stream fills one of two
activation banks while the tile reads the other, and every row carries a
CRC-16 and a layer epoch that are checked on every read. The banks swap
roles at each layer. The spine steers the DMA stream, loads descriptors
and commands, dispatches layers from a duplicated dispatcher, keeps a
checkpoint of every layer for replay, collects faults for the safety
island and holds the head of the register ring.

The ports, registers, word formats, cycle timing and collision outcomes
of both levels are given in the kanun-seq interface, which this
specification does not repeat. The sizes of both levels are listed
below. Cell counts are standard cells without taps or fill.

=======================  =========  =============  =================  ==========  ===================
Level                    Instances  Planned cells  Synthesized cells  SRAMs each  Sizing parameter
=======================  =========  =============  =================  ==========  ===================
``kanun_seq`` own logic  1          14,000         about 16,400       3           none
``tile_seq``             4          22,000         13,698             5           ``WINDOW_DEPTH`` 12
Block                               102,000        about 71,200       23
=======================  =========  =============  =================  ==========  ===================

The partition's count is from run tile-p2, in which it places to 13,931
cells. ``WINDOW_DEPTH`` can be set from 4 to 12, and the RTL's default
is 12. The first synthesis at the planned depth of 8 gave 11,483 cells,
and each window entry costs 554 cells for both sequencer copies
together. The planned 22,000 cells would need about 19 more entries, a
depth of about 27, which is outside that range. The depth is therefore
12, the value nearest the plan, and no logic is added to reach a size.
The spine's count is that of the top's first synthesis.

1.1 Targets
-----------

The targets below are the specification's limits. Port budgets are in
section 6.

=============================  ==================================================
Target                         Value
=============================  ==================================================
Core clock                     800 MHz (1.25 ns)
Sustained rate, each tile      one command and one 128-bit read per cycle
Sustained rate, block          one 128-bit DMA write per cycle
Rate goals in the workload     at least 99% for commands, reads and DMA writes
Setup corner                   SS, 0.63 V, 100 C, 5% OCV
Hold corner                    FF, 0.77 V, 0 C, 5% OCV
SLVT cells                     at most 35% of cells, at each level
Partition utilization          52%, standard cells and macros over the core
Channels between partitions    at most 12 um
Static IR drop                 at most 3% per rail, 2.4% top and 0.6% partition
=============================  ==================================================

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks. They are asynchronous in ``func`` and are
driven from one tester clock in ``shift``.

============  ============  ========  =========  =================  ================
SDC clock     Port          ``func``  ``shift``  Setup uncertainty  Hold uncertainty
============  ============  ========  =========  =================  ================
``core_clk``  ``clk_core``  1.25 ns   10 ns      40 ps              10 ps
``ring_clk``  ``clk_ring``  10 ns     10 ns      300 ps             10 ps
============  ============  ========  =========  =================  ================

The partition has ``core_clk`` only. The only crossing between the
clocks is the access of the ring node to the core registers, a
four-phase request and acknowledge through ``sync_bit`` synchronizers.
The SRAM models have a typical view only, so their timing is derated by
10% at every corner and every SRAM figure in this document is an
estimate.

2.2 Modes
---------

The two modes are ``func`` and ``shift``. Capture at speed is timed by
``func``, in which ``scan_en`` is held at 0 by case analysis. In
``shift`` both clocks run at 10 ns from one source, and ``scan_en`` is
timed as an input, so that its way to every scan flop and clock gate is
checked for both of its values.

2.3 Core reset alone
--------------------

``rst_core_n`` is asserted asynchronously and released through a
``sync_reset`` in the spine. Core flip-flops use the synchronized reset
synchronously, because the kit's scan flops have no asynchronous reset.
Each partition receives it on its ``rst_n`` pin through one register in
that partition's retiming stage beside its west edge. The four registers
sit in separate retiming instances, which synthesis keeps, because it
would otherwise merge them into one.

While the core is in reset the scheduler stops, ``dma_ready`` and
``desc_ready`` are low, every tile valid is low, and credits, windows,
layer state, fault state and epochs return to their reset values. The
ready outputs are the registered ready ANDed with the raw reset pin, so
that neither is high at the clock edge where the reset takes effect.
The MAC tiles are reset with the core domain. The ring node keeps
forwarding frames and answers an access to a core register with the
error flag and zero data.

After the release every partition writes the reserved tag into every row
of both tag SRAMs before its first fill opens, so that no row written
before the reset can pass the epoch check. Layer numbers restart at 0.
The dispatcher stays idle until a CONTROL.go written after the release
is served. An access answered with the error flag has no effect after
the reset (kanun-seq interface, section 2.7).

2.4 Ring reset alone
--------------------

``rst_ring_n`` is asserted asynchronously and released through a
``sync_reset`` on ``clk_ring``. During a ring reset the ring outputs are
idle, the core keeps running, and the core registers keep their values.
An access in progress is abandoned, and the core side completes its half
of the handshake without effect on the ring.

In both cases no port accepts a transfer while the logic behind it is in
reset.

3 Partition ``tile_seq``
========================

3.1 Units
---------

A partition contains the units below, in the order of the data flow.

=========================  ==================================================================
Unit                       Function
=========================  ==================================================================
West input registers       Register every ``dma_``, ``cmdld_`` and ``ctl_`` pin before use
Command buffer             128x64 1R1W, address-folded SEC-DED codewords
Sequencer copies A and B   Fetch, decode, window, credits and issue select, each its own
Lockstep comparator        Compares both copies every cycle, drives the issue register
Bank control               Bank roles, armed slot, fill state, scrub, swap, fault hold and count
Activation banks A and B   256x128 data SRAM and 256x32 tag SRAM each
Read check                 Recomputes the CRC-16, compares CRC and epoch on every read
East registers             ``tile_cmd_``, ``tile_rd_`` outputs and the credit input
=========================  ==================================================================

3.2 Fetch and prefetch
----------------------

Copy A drives the single read port of the command buffer. Both copies
decode the shared read word, each with its decoder and its fetch address
for the address check. Each copy runs ``count`` commands
from ``base`` (entries wrap at 128) for ``loops`` iterations, computes
the read row of each issue, and fills its window of ``WINDOW_DEPTH``
entries in program order. A fetch starts only when the window has room
for it, counting the fetches in flight.

When the running layer has no fetch left, each copy loads the armed
layer's fields from bank control, checks them (section 3.6), and
prefetches the armed layer's first commands behind the running layer's
last ones. A layer whose fields fail the check is never fetched. Every
window entry carries a layer parity bit. Entries of the armed layer are
not eligible for issue until the partition has swapped banks, whatever
their class credits, and are eligible in the swap cycle itself. A prefetched command therefore never reaches the tile ahead of
the last command of the running layer.

3.3 Issue and compare
---------------------

Each cycle each copy selects the oldest eligible entry whose class has a
credit, which keeps program order within a class. Each copy updates its
window and credits from its own selection and never waits for the
comparison. The comparator sees everything that either copy drives in a
cycle (fetch address, issue valid, command with its read row, bank,
epoch, layer parity and layer end), and gates the issue valid into the
issue register only when the copies agree. A mismatch sets a sticky
lockstep fault, which stops issue until a replay.

The path of one cycle is therefore issue select, credit check, the
crossing of the gap between the copy regions, the compare and the gated
valid. It is estimated at 0.55 to 0.9 ns at SS, within the 1.21 ns that
the period leaves after the setup uncertainty.

3.4 Credits
-----------

Each copy keeps four credit counters, one per class, with the reset
values of the interface document. An issue takes one credit of its
class, and each bit of ``tile_credit_return`` returns one after the east
input register. Beside the comparator, a count per class of released
commands whose credits have not returned is kept from the released valid
alone. A credit that returns to a class with nothing outstanding raises
the credit fault. The MAC tile is reset with the core domain and returns
no credit for commands issued before the reset, so after a core reset the
counters and the tile agree.

3.5 Read pipeline
-----------------

A command issued in cycle I reaches the east port in I+1 and its read
data reaches the east port in I+5. The tile sees the data L = 4 cycles
after the command. The tile's operand pipeline has no back-pressure and
accepts the data at most 5 cycles after the issue register, so the
pipeline has no spare cycle and no stage may be added. Each stage is one
physical step of the path. The estimates below use the kit's SS Liberty
for cells and the typical SRAM model with its 10% derate.

=====  ===========================================================  ==========
Stage  Path into the next register                                  Estimate
=====  ===========================================================  ==========
I      Issue register to east command register and to the read      300 ps
       address register beside the bank channel (about 50 um)
I+1    Address register to the SRAM pins at the channel mouth       190 ps
I+2    SRAM access, read data down the channel, bank multiplexer    380 ps
I+3    CRC-16 over 136 bits (7 XOR levels), CRC and epoch compare   590 ps
I+4    Result register to the east read register (about 60 um)      240 ps
=====  ===========================================================  ==========

Every read carries its bank, its row, its expected epoch and its layer
parity down the pipeline, because reads of two layers are in flight
together around a swap. A read passes the check when its CRC and its
epoch match. A failing read is reported as an epoch fault if the epoch
differs and as a crc fault otherwise.

3.6 Fills and the swap
----------------------

DMA writes go to the fill bank with the tag {CRC-16, fill epoch}. The
fill epoch advances when the fill closes, skipping the reserved epoch.
Reads go to the read bank.

The partition swaps in the cycle after the last issue of its running
layer, once a layer is armed, the armed layer's fill is closed and no
fault of the tile is held. A layer whose count or loops is 0 issues
nothing, and its swap waits only for those conditions. No issue cycle is
lost at a swap when the fill is ready.

A bank opens for its next fill only after the layer that last read it
has completed and its scrub, if one is due, has ended. The bank
therefore keeps its rows for as long as that layer can still be
replayed. Because the data and tag macros are single-port, a bank
becomes the fill bank only after its last read has left the SRAM stage.

The dispatcher sends a CRC-8 over the armed fields (bank, epoch, loops,
count and base). The armed slot stores it with the fields, and each
sequencer copy checks it when it loads the fields to prefetch. An upset
in the armed slot therefore cannot start a layer with wrong fields on
which both copies agree. The arm fault that a failed check raises is
described in section 3.8.

3.7 Scrub
---------

A scrub writes the reserved tag into every row of a bank's tag SRAM and
leaves the data SRAM unchanged. After a core reset both banks are
scrubbed before the first fill. When the fill epoch wraps to 0x0000 both
banks are marked, but only the bank about to be filled is scrubbed,
after all reads of its older layer have been checked. The other bank is
scrubbed the same way before its next fill. Scrubbing both banks at
the wrap would erase the tags of the layer being read.

3.8 Faults, hold and replay at the partition
--------------------------------------------

Every fault event of the tile pulses ``sts_fault`` and sets the hold,
which stops the tile's bank swap, fill opening and layer completion. The
partition counts its ``sts_fault`` pulses since reset, mod 16. The hold
is cleared only by a ``ctl_release`` whose ``ctl_release_count`` equals
that count, so a release sent for an earlier record cannot clear the
hold of a fault that the safety island has not yet been shown. A fault
event in the cycle of the comparison keeps the hold.

A lockstep, command or arm fault also stops issue until a replay. The
running layer does not complete while its issue is stopped, so a
mismatch on a layer's last command cannot let the layer complete without
that command. A crc or epoch fault of the running layer does not stop
issue in the base revision. A failing read of the previous layer, found
after the swap, stops issue of the running layer until the hold is
released or a replay restarts it. A credit fault does not stop issue,
and the returned credit is dropped.

A layer completes when every read of it has been checked, whether it
passed or failed, no fault of the tile is held, no replay of the tile is
in progress, and, for the running layer, its last command has issued and
its issue is not stopped. The kanun-seq interface states the rule in
full (section 2.6). Every layer gives exactly one ``sts_layer_start``
and one ``sts_layer_done``.

The arm fault is raised at the swap to the layer whose fields failed.
The swap still takes place, with its ``sts_layer_start`` pulse and the
change of bank roles, so the failed layer is the running one and its
record carries its number. The layer issues nothing until a replay,
which brings its fields again from the checkpoint store and the
descriptor and so repairs an upset held in the armed slot. An armed bank
equal to the read bank at the swap is an arm fault of the same kind.

``ctl_replay`` flushes both sequencer copies in the next cycle. The
partition then waits until no released command has a credit outstanding
in any class, the east credit input register holds no return, and every
issued read has been checked. Reads in flight when the replay arrives
are still checked and can raise crc or epoch events during the wait. In
the restart cycle both copies' credit counters return to their reset
values, the lockstep, command and arm faults, the late-fault stop and
the stepping B refusal are cleared, and the CRC-8 of the replayed fields
is checked. The layer then runs from its start with its own epoch and
bank roles. A replay does not clear the hold, so the restarted layer
neither swaps nor completes before the release. A replay that finds no
running layer, before the tile's first layer or after the running layer
has completed, leaves the fields unused and runs nothing, because a
completed layer run again would complete a second time. Its restart
only restores the counters and clears the faults, the stop and the
refusal.

When the replayed layer is the previous one, the running layer is put
back as the armed layer and runs again from its start once the replay
ends, without a second ``sts_layer_start``. Restarting the running layer
does not complete the older layer, which still completes by the rule
above. The partition ignores a ``ctl_replay``, with no flush, when a
replay is waiting to restart and ``ctl_bank`` equals the read bank, or
when the armed slot holds the layer put back by a replay and
``ctl_bank`` equals its bank. These are the replays that the spine
accepts without further effect (section 4.5). Data corrupted inside an
SRAM fails again on every replay, because only the fill bank is written.

4 Spine
=======

4.1 Units
---------

The spine contains the units below.

=========================  ====================================================================
Unit                       Function
=========================  ====================================================================
Reset                      ``sync_reset`` for each domain, one ``rst_n`` register per tile in its retiming stage
DMA steering               Input register, fill tracking, CRC-16, one retiming stage per tile
Descriptor load            Checks each codeword and writes it re-encoded with address folding
Descriptor store           Two 256x64 SRAMs, low and high halves of each descriptor
Dispatcher copies A and B  Fetch and check descriptors, arm layers, epoch counter, replay reads
Dispatch comparator        Compares both copies every cycle, drives the ``ctl_`` stages
Checkpoint store           64x64 1R1W, one record per layer at index layer mod 64
Fault collector            Layer and fault-event counts per tile, fault queue, safety island handshakes
Core registers             Register map, error injection, core half of the ring crossing
Ring node                  Frame handling on ``clk_ring``, ring half of the crossing
=========================  ====================================================================

4.2 DMA steering
----------------

The DMA stream is ordered by layer across tiles. Every beat of any
tile's fill for layer k+1 comes after the ``dma_last`` beats of all four
tiles for layer k, and each tile's fill for a layer is closed by one
beat with ``dma_last`` that writes nothing. A tile with nothing to fill
sends that beat alone. The spine keeps each tile's closed flag at its
input stage from ``dma_last``, not from the partitions' delayed status,
and every flag is set at reset. A beat for a closed tile waits in the
input register with ``dma_ready`` low until that tile opens its next
fill, and beats for other tiles wait behind it. Each accepted beat gets
its CRC-16 over {data, row} in one stage and goes to its partition
through a retiming stage beside that partition's west edge.

The order across tiles is needed because a held beat blocks the whole
stream. In a stream ordered only per tile, a tile that runs two fills
ahead offers a beat that is held, the closing beats of the other tiles
for an older layer queue behind it, and the layer that would open its
fill is never armed. In a stream ordered by layer, a held beat belongs
to its tile's fill for layer k+1 while every fill for layer k is already
closed. That fill opens once the tile has swapped to layer k and layer
k-1 has completed, which needs no further beat. The wait therefore
ends, provided that the safety island completes the tile's record
handshakes.

4.3 Descriptor load and the stores
----------------------------------

An incoming codeword is decoded without address folding. A single error
is corrected and counted, and a refused word raises the desc_load fault.
A good word is re-encoded with its entry address folded into the check
bits and written to a command buffer through that tile's retiming stage,
or to the descriptor store.

The command buffer, the descriptor store and the checkpoint store fold
the low six address bits into the check bits, each bit as an independent
even-weight syndrome (0x40 | 1<<j). The remaining address bits (one for
the command buffer, two for the descriptor store) are stored in the
payload and compared after decoding. Every read of a wrong entry is then
uncorrectable. A plain fold of seven or eight address bits into the
seven check bits cannot achieve this. A (64,57) code has 63
uncorrectable syndromes (the nonzero even-weight vectors), fewer than
the 127 or 255 nonzero address differences, so some wrong-entry reads
would decode as clean or be miscorrected. Six bits map one to one onto
the 63 syndromes.

4.4 Dispatcher, layers and epochs
---------------------------------

Both dispatcher copies compute the same state, and only copy A drives
the store addresses. The dispatch comparator passes the ``ctl_``
outputs from copy A only when the copies agree. A mismatch is the
dispatch fault, which stops the dispatcher until a core reset, as do the
descriptor and checkpoint faults.

The dispatcher arms the next layer on all four partitions in one cycle
while the current one runs, once every partition has started the
previously armed layer and reports ``sts_arm_ready``. It samples a
tile's ``sts_arm_ready`` only after it has received that tile's
``sts_layer_start`` for the previous arm, because the level reaches the
spine through the status registers and lags the partition. The tiles
therefore stay within one layer of each other. With each arm it sends
the CRC-8 of each partition's fields, writes the layer's checkpoint
record, advances the layer number and the epoch, and prefetches the next
descriptor. The epoch counter restarts at reset (or at EPOCH_PRESET) and
never issues the reserved epoch.

4.5 Fault collector, release and replay
---------------------------------------

The fault collector counts the layers that each tile has started and
completed, and each tile's ``sts_fault`` pulses mod 16. It queues fault
records for the safety island in the order of arrival, with at most one
record of each source queued or presented. A fault of a source whose
record is out updates the sticky status, and when that record's
handshake ends a new record of the source is queued with the kind and
layer of the latest such fault. A tile's second fault is therefore
always shown to the safety island before the tile is released.

When the handshake of a tile's last record ends, the spine sends
``ctl_release`` with the tile's count on ``ctl_release_count``. The
release is not sent while an accepted replay of the tile has yet to be
sent to it. In that case it reaches the partition two cycles after
``ctl_replay``, or at once if the dispatcher stops and drops the replay.

A replay request is accepted only while a record of the tile is queued
or presented, for the layer named in that record, and only once for each
record. The safety island therefore asks for a replay before it
completes the record handshake. A request for the layer that an
accepted replay has put back as the armed one, or for a layer newer than
the one being replayed, is also accepted and has no further effect,
because that layer runs again from its start. Any other request is
refused and raises the replay fault. An accepted replay, including one
without effect, reads the checkpoint record at layer mod 64 and the
descriptor it names, so that both reads are checked, and sends
``ctl_replay`` with that tile's fields. A replay before the tile's first
layer has no checkpoint record to read and sends ``ctl_replay`` at once. Faults of
the tile that follow an accepted replay are marked persistent by the
rule of the kanun-seq interface (section 2.6), so that the safety island
can escalate.

4.6 Register ring and error injection
-------------------------------------

The ring node on ``clk_ring`` passes each word with a fixed delay,
removes requests for node 0, and reaches the core registers through the
four-phase crossing. Error injection through the INJECT register can
corrupt one compared bit of any copy, one CRC, one codeword, one read
address bit or the armed slot, so that each safety mechanism can be
tested in the system.

5 Memories
==========

All SRAMs are ASAP7 platform macros behind the project's wrappers. Every
pin lies on the macro's west edge on M4, and M1 to M4 are obstructed
over the whole macro, so inside a partition only M5 crosses a macro. The
macros, their sizes and the power used for IR analysis are given below.

==========================  ======================  ============  =====  ==========  ======
Memory                      Macro                   Size (um)     Count  Area (um2)  Power
==========================  ======================  ============  =====  ==========  ======
Data bank A, B              ``fakeram_256x128``     16.72 x 84.0  8      1,404.5     4.0 mW
Tag bank A, B               ``fakeram7_256x32``     8.36 x 42.0   8      351.1       1.2 mW
Command buffer              ``fakeregfile_128x64``  8.36 x 33.6   4      280.9       1.0 mW
Descriptor store low, high  ``fakeram_256x64``      16.72 x 42.0  2      702.2       2.0 mW
Checkpoint store            ``fakeregfile_64x64``   8.36 x 28.0   1      234.1       0.8 mW
==========================  ======================  ============  =====  ==========  ======

Area and power are for one macro. One partition holds 3,792.1 um2 and
11.4 mW of macros, and the spine 1,638.6 um2 and 4.8 mW.

6 Interfaces and port budgets
=============================

6.1 Top level
-------------

The top's ports are grouped by interface below. Budgets are external
delays from the mean clock arrival at the port registers, in ``func``
unless ``shift`` is named. The minimum external delay is 0 for every
port. Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with
5 fF.

=================  =====  ===================  ====================================
Interface          Edge   Ports                Budget
=================  =====  ===================  ====================================
DMA write stream   west   ``dma_*``            input 625 ps, ``dma_ready`` output 625 ps
Descriptor load    west   ``desc_*``           input 600 ps, ``desc_ready`` output 600 ps
Tile N command     east   ``tileN_cmd_*``      output 500 ps
Tile N read data   east   ``tileN_rd_*``       output 500 ps
Tile N credit      east   ``tileN_credit_*``   input 450 ps
Safety island      north  ``si_*``             input 625 ps, output 675 ps
Register ring      north  ``ring_*``           4.0 ns each way, on ``ring_clk``
Scan               west   ``scan_*``           4.0 ns each way in ``shift``, 500 ps in ``func``
Clocks and resets  west   clocks, resets       asynchronous
=================  =====  ===================  ====================================

6.2 Partition pin budgets
-------------------------

The partition's budgets follow from what the top spends outside it. The
element delays below are taken from the kit's SS Liberty (RVT) at the
loads that occur here.

===========================================  =======
Element                                      Delay
===========================================  =======
Register clock to output                     100 ps
``BUFx2`` with 5 to 10 fF                    40 ps
Register setup                               20 ps
Route of up to 60 um beyond one buffer       10 ps
Skew between spine and partition registers   30 ps
===========================================  =======

The last entry is the residue left after the top's tree has been
balanced against the partition's insertion delay (section 8). The
partition's budgets are listed below, with the part of the period that
the partition keeps after the setup uncertainty. They are the external
delays of the partition's own constraints. In ``shift`` the functional
pins keep their ``func`` budgets.

=================================  ====  ==========================================  ==========  ======  =========
Pin group                          Dir   Top's path                                  Top spends  Budget  Partition
=================================  ====  ==========================================  ==========  ======  =========
``dma_``, ``cmdld_``, ``ctl_``,    in    spine retiming register beside the west     180 ps      500 ps  710 ps
``rst_n``                                edge, one buffer
``sts_``                           out   one buffer, spine register beside the edge  100 ps      500 ps  710 ps
``tile_cmd_``, ``tile_rd_``        out   one buffer in the strip, then the top's     580 ps      600 ps  610 ps
                                         500 ps output budget
``tile_credit_return``             in    the top's 450 ps input budget, then one     530 ps      550 ps  660 ps
                                         buffer in the strip
``scan_in``, ``scan_out``          both  top port, one buffer, spine crossing        580 ps      500 ps  710 ps
``scan_in``, ``scan_en`` (shift)   in    top port, one buffer, spine crossing        4.08 ns     4.0 ns  5.96 ns
``scan_out`` (shift)               out   spine crossing, one buffer, top port        4.08 ns     4.0 ns  5.96 ns
=================================  ====  ==========================================  ==========  ======  =========

The west pins need little inside the partition, because every west input
is registered at the pin and every ``sts_`` output comes from a register
there. They are given 40% of the period, which leaves the spine room
for its routing beside the DMA trunk. The tile budgets are the top's
part rounded up to the next 50 ps. The scan pins take the west budget,
40% of the period, in both modes, although the top spends 80 ps more
on them. This is safe because each scan pin is wired straight to the
first or from the last flop of its chain, so the partition uses a small
part of what it keeps, and flat timing checks the whole path. The scan
ports carry no data in ``func``, and their budgets there only keep every
endpoint constrained.

6.3 Timing exceptions
---------------------

Each exception below carries its reason in the SDC. No other exception
is planned.

======================================  =================================================
Paths                                   Constraint
======================================  =================================================
``core_clk`` to ``ring_clk`` and back   ``set_max_delay -ignore_clock_latency`` of one
                                        period of the receiving clock, and
                                        ``set_false_path -hold``
``rst_core_n``, ``rst_ring_n`` to the   ``set_max_delay`` of one period of the domain's
synchronizers' clear pins               clock, and ``set_false_path -hold``
``rst_core_n`` to ``dma_ready``,        ``set_max_delay`` 500 ps, and
``desc_ready``                          ``set_false_path -hold``
``scan_en``                             case analysis 0 in ``func``
======================================  =================================================

The crossing is bounded by one receiving period because the four-phase
handshake samples the held address and data only after its request or
acknowledge has passed two synchronizer stages.

7 Floorplan
===========

7.1 Partition outline
---------------------

The partition is sized from the 52% utilization, counted as standard
cells and macros over the core, and from the cell area synthesized at
RTL freeze. The inputs and the result are listed below.

==================================================  ======================
Quantity                                            Value
==================================================  ======================
Standard cells, 13,871 after synthesis              2,173 um2
Macros, 2 data, 2 tag and the command buffer        3,792 um2
Core at 52%, (2,173 + 3,792) / 0.52                 11,471 um2
Core width at 1.60:1, on the 0.054 um site          84.73 um
Core height, on the 0.27 um row                     135.54 um
Core area                                           11,484 um2
Utilization at that core                            51.9%
Core margin, east and west                          1.08 um
Core margin, north and south                        1.35 um
Partition outline                                   86.89 x 138.24 um
==================================================  ======================

The long side runs north to south because an 84 um data SRAM would wall
off a partition only 85 um tall. The macro row needs at least 80.16 um,
its macros and channels (section 7.2) and a strip of at least 10 um east
of them. That is less than the core width, so the area sets the
outline. The outline is measured again from the synthesized area at RTL
freeze.

7.2 Partition arrangement
-------------------------

A macro row 84 um tall lies along the north edge of the core and a
logic band along its south edge. The row holds, from west to east, the
objects below. The data macros fill the row's height. Tag A stands flush
north. The command buffer stands flush north in the column east of bank
channel B, and tag B stands right below it, which leaves the foot of the
column open and widens the mouth of channel B. Every macro is flipped
north to south (MX or R180), so that its clock, address, enable and
write pins lie at its south end, facing a channel mouth, and its read
data pins higher up.

=========================  ==========  ======  ===========  ===========
Object                     Width (um)  x (um)  Pins facing  Orientation
=========================  ==========  ======  ===========  ===========
Tag A                      8.36        0.00    east         R180
Bank channel A             8.00        8.36
Data A                     16.72       16.36   west         MX
Data B                     16.72       33.08   east         R180
Bank channel B             12.00       49.80
Command buffer, north      8.36        61.80   east         R180
Tag B, below it            8.36        61.80   west         MX
Strip of copy A            14.40       70.16
=========================  ==========  ======  ===========  ===========

The x positions count from the core's west edge. The strip of copy A
takes the rest of the core width. The command buffer's pins face that
strip, because copy A drives its read port. The bank channels carry the
signals below south to their mouths, with the hold buffers of those
pins. The track counts are vertical M3 and M5 tracks before the M5
supply straps.

==============  =====  =======================================  ===============  =====
Channel         Width  Signals                                  Tracks, M3 + M5  Use
==============  =====  =======================================  ===============  =====
Bank channel A  8 um   tag A 75, data A 267                     222 + 166        88%
Bank channel B  12 um  data B 267, tag B 75                     333 + 250        59%
==============  =====  =======================================  ===============  =====

Channel A can be the narrower one because tag A walls only its upper
half. Below tag A the pins of data A also open onto the free west part
of the row above the logic band, so not all of its signals need the
channel.

The logic band is about 50.5 um tall, the core height less the macro
row and its 1 um halo. It holds the west input registers, the read
address registers at the channel mouths, the bank multiplexers, the
read check and the sequencer copy B. The fenced regions are listed
below. Each fence is sized from the cell area of its unit at the density
given.

===========  =============================================================  =======
Fence        Place                                                          Density
===========  =============================================================  =======
Copy A       strip east of the column, from the north edge down into the    60%
             logic band
Copy B       logic band below copy A, across a gap of 6 um, west of an      60%
             8 um strip along the east edge
Comparator   the gap between copy A and copy B                              whole gap
Read check   below the data macros, from the mouth of channel A to 6 um     50%
             west of copy B
===========  =============================================================  =======

The gap keeps the copies at least 5 um apart, and the floorplan check
measured 6.2 um between the placed copies. The comparator fills the gap,
so that the select, compare and gated valid path crosses it once from
each side. The read check lies where the read data comes down from the
channels, and its density stays below 60% so that stepping B has room.
The 8 um strip along the east edge is left for the east registers beside
the tile pins.

The placer keeps general logic out of the channels with soft
blockages. Taps are inserted every 25 um along each row, outside a 1 um
halo around every macro.

The partition's pins are listed below.

=============================================  =====  =====  =====  ====================================
Pins                                           Edge   Layer  Count  Placed
=============================================  =====  =====  =====  ====================================
Clock, reset, scan                             west   M4     11     south end of the west edge
``sts_``, ``ctl_``, ``cmdld_``, ``dma_``       west   M4     299    northwards from there, to 60 um
``tile_cmd_``, ``tile_rd_``, ``tile_credit_``  east   M5     190    within 40 um of the south-east corner
=============================================  =====  =====  =====  ====================================

Each west interface takes a stretch of the south 60 um of the west edge
in proportion to its pin count. The tile pins are M5 shapes 0.40 um long
in the die margin east of the core, where the top drops onto them from
M6, because the top routes M6 and M7 over the partition and nothing lies
east of it. Each tile pin is centred on an M6 track, one pin to every
three tracks, so the 190 pins take 570 M6 tracks at 0.064 um, 36.5 um of
the 40 um zone. At two pins in three tracks (18.2 um), the top's global
route overflowed on M6 over the pin field, where each wire runs west to
an M7 track that takes it down to the strip (runs top-p2 and top-p3).
Neighbouring pins go to different columns among six M5 columns on every
other track. Partitions route signals on M2 to M5.

7.3 Top level
-------------

The top stacks the four partitions north to south with ``u_tile0`` at
the north, each with its east edge on the top's east edge and in
orientation R0, so that all four present the same pins. A strip lies
below each partition and the spine runs the full height west of them.
The top's outline is derived below.

================================================  ====================
Quantity                                          Value
================================================  ====================
Partition outline                                 86.89 x 138.24 um
Partition pitch, 138.24 + 11 rounded up to the    149.376 um
0.192 um grid of the M4 and M6 tracks
Strip below each partition, 149.376 - 138.24      11.136 um (limit 12 um)
Spine width, 70 x 0.432 um                        30.24 um
Die width, 30.24 + 86.89                          117.13 um
Die height, 11.136 + 3 x 149.376 + 138.24,        597.51 um
rounded up to the 0.27 um row
Die area                                          69,984 um2
Spine area outside the partitions, measured       21,869 um2
Spine cells (section 1)                           about 2,600 um2
Spine macros                                      1,638.6 um2
Spine density (cells and macros over its area)    about 19%
================================================  ====================

The spine width keeps the partitions on the top's M5 tracks and sites.
It holds the 16.72 um spine SRAMs against the partitions, a 3 um pin
channel west of them and dispatcher fences 9.52 um wide, inside a 1 um
margin. Its density is low because the width follows the macros and the
routing, not the cell area.

One descriptor SRAM and the checkpoint store stand beside ``u_tile2``,
and the other descriptor SRAM beside ``u_tile1``, against the
partitions' west edges next to their macro rows, where the partitions
have no pins. Their pins face west, with the clock and address pins
turned towards mid-height. The spine's fences are listed below.

======================================  ==============================================  =======
Fence                                   Place                                           Density
======================================  ==============================================  =======
Dispatcher copies A and B               west of the spine SRAMs, on either side of      50%
                                        mid-height, 6 um apart
Retiming registers of each partition    10 um strip beside the partition's west pins    fixed
Fault collector, ring node, ring        across the spine at the north end, under the    40%
domain and their port buffers           ``si_`` and ``ring_`` ports
Tile port buffers                       east 24 um of the strip below each partition    fixed
======================================  ==============================================  =======

The dispatch comparator is left free and settles in the gap between the
dispatcher copies. The top routes signals on M2 to M7 and reaches the
partition's tile pins from M6, with M6 and M7 over the partitions. The
top's ports are listed below.

=========================  =====  =====  ======  ==================================================
Ports                      Edge   Count  Layer   Placed
=========================  =====  =====  ======  ==================================================
``dma_``, ``desc_``        west   218    M4      80 um centred at mid-height
Clocks, resets, scan       west   41     M4      see below
``si_``, ``ring_``         north  66     M5      over the spine
Ports of tile N            east   190    M4, M6  strip below partition N
=========================  =====  =====  ======  ==================================================

``clk_core``, ``rst_core_n``, ``scan_en`` and the inputs of top chains
16 and 17 lie within 6 um of mid-height. The output of chain 16 lies at
the south end of the west edge, and ``clk_ring``, ``rst_ring_n`` and the
output of chain 17 at the north end. The chains of tile N enter and
leave beside partition N's west pins. Each tile's ports lie on the east
edge across the strip below its partition, 0.2 um clear of both
partitions' edges, in the order of the partition pins they connect to,
each port two tracks from the next on its layer. That stretch offers
196 slots for the 190 ports (190 below ``u_tile3``).
The top's core ends 1.08 um short of the east die edge, as the
partition's does, so that the top's M6 straps stop before the tile pins
in the partition's east margin.

8 Clocking
==========

Each partition builds its own tree. The SRAM clock pins are disconnected
before CTS and joined to the register tree afterwards. Otherwise the
tree builder puts the macros on a separate macro tree, which can clock
them well ahead of the registers around them and multiplies the hold
buffers. Each SRAM clock pin loads 25 fF, about as much as a leaf of
registers, so each gets a buffer of its own, driven from the net above
the nearest leaf. Joined to a leaf directly, it made that leaf's
registers 75 ps later than the mean and broke the clock-pin slew limit
(run tile-r3). A strong buffer beside the clock port drives the wire to
the tree's first buffers, which the port's own BUFx2 drove with a 150 ps
edge. With the macros flipped,
each SRAM clock pin lies at the macro's south end, among the registers
that the macro serves. About five hold buffers are still expected
on each of the 440 macro inputs of a partition (50 ps of SRAM hold at
every corner), about 2,200 in all, and the channels and the band below
their mouths keep room for them.

The partition's tree has sink clusters of at most 30 um across and a
buffer every 60 um along its branches. A tree buffer that drives a net
across the macro row is moved below the row, and its loads stay by
their registers, with a buffer every 50 um on the wires so lengthened.
Moving the loads as well put leaf buffers up to 70 um from their
registers and broke the clock-pin slew limit (run tile-h1).

The top's tree balances the spine's registers against the insertion
delay that each partition's timing model states, so the spine's mean
arrival is the partition's clock pin arrival plus its internal latency,
about 670 ps at SS. The spine SRAMs get a clock buffer each and the
clock ports a strong buffer, as in the partition. The top's tree has
the partition's cluster and buffer spacing. On the 597 um spine the
builder can stand a leaf buffer far from its registers, so each leaf
buffer more than 20 um from the middle of its sinks is moved there. The
builder also clocks gated branches late, so a clock gate whose
registers lie more than 30 ps after the mean takes its clock from one
tree level up, for up to three passes. No clock driver is split, since
a copy at the far sinks gives the tree a long branch. The models are written
from the routed partition, one corner per session, from an SDC without
driving cells, because the top's own cells drive the partition's pins. A project script times both levels
flat, because the top's own timing leaves out paths inside the
partitions.

9 Power grid and IR drop
========================

The top's grid runs from M1 rails to M9. It is fed on M9 strap segments
under bump sites at a 50 um pitch, which stand for the SoC's bumps. Its
M8 and M9 straps run at a 6.25 um pitch over the whole die. The
partition's grid ends in M5 straps, which are its supply pins. Over each
partition the top has a grid of its own, M6 straps at a 2.7 um pitch and
M7 straps at 5.4 um, with the V5 and V6 cuts stacked beside each
partition supply pin, and the pin fields kept free. Elsewhere the top's
M6 and M7 run at 5.4 and 10.8 um. Each spine SRAM has M5 straps of its
own at a 2.7 um pitch from its origin, which cross its M4 supply pins and
join the spine's M6 straps, so that both rails reach every macro with
the same number of cuts wherever the macro is placed.

The drops of the two levels add at a partition's cells, so the 3% rail
budget is split between them. Static drop is analysed at the typical
corner with the workload's activity. The derivation is given below.

==========================================================  ================
Quantity                                                    Value
==========================================================  ================
Rail budget, 3% of 0.70 V                                   21.0 mV
Partition macro row, 11.4 mW over 84.56 x 84 um             1.6 W/mm2
Partition drop expected, fed at its M5 pins                 about 0.2%
Top drop expected, one feed point per bump                  about 2.7%
Top drop expected, feed along the strap segment of a bump   about 1.3%
Top share                                                   2.4% (16.8 mV)
Partition share                                             0.6% (4.2 mV)
==========================================================  ================

Most of the budget goes to the top, because its drop is the larger and
the less certain, as it rests on a bump model. The partition's share
leaves three times its expected drop. A project script adds the two
drops of each rail.

10 Scan and clock gating
========================

Every flip-flop is replaced by a scan flop (``SDFHx1_ASAP7_75t_R``)
after the floorplan, and chains are stitched by location after global
placement. The kit's scan flop has only an inverted output, so the
chains invert. The two flops of each reset synchronizer have an
asynchronous clear, have no scan twin and stay out of the chains. No
chain ends on the first stage of a synchronizer. Ring-domain flops sit
at the end of top chain 17 behind a lockup latch (``DLLx1_ASAP7_75t_R``).
Top chain 4N+k is chain k of tile N. The chains are balanced from the
synthesized netlist. The counts below are those of run tile-p2 for the
partition and of the top's first placement.

===============  ==================  ======  ============
Level            Scan flops          Chains  Chain length
===============  ==================  ======  ============
``tile_seq``     2,912               4       728
``kanun_seq``    3,666 (182 ring)    2       1,833
===============  ==================  ======  ============

At 100 MHz the longest chain loads in about 18.3 us. During shift both
resets are held high. Clock gates are ``ICGx1_ASAP7_75t_R`` cells
inserted in synthesis for every register group with an enable, with
``scan_en`` on the test enable.

11 Stepping B
=============

Stepping B is a separate revision of the partition ``tile_seq``. It
changes the read check only, and the base revision stays as this
document describes it. In the base revision a read that fails its CRC or
epoch check reaches the tile with ``tile_rd_valid`` high and raises the
fault. In stepping B the failing word reaches the tile with
``tile_rd_valid`` low, and the bank that it came from then refuses reads
until a replay of the tile clears it.

11.1 Refusal
------------

The read check holds one refusal flop for each physical bank. A failing
read sets the flop of the bank that it carries down the read pipeline,
which is the bank it was issued to, whatever role that bank has when the
read is checked. Reads are checked in issue order, so every read of that
bank issued after the failing one is refused, including the reads
already in the pipeline behind it. Reads of the other bank are not
affected. The east read valid is the base valid gated by the read's own
result and by the flop of its bank, so a read reaches the tile only if
it passes and its bank is not refused. ``tile_rd_data`` is not gated and
carries the row read, as in the base revision.

Every read is still checked. A refused read that fails raises its crc or
epoch event and one that passes raises none, so ``sts_fault``, the fault
records, the hold and the late-fault stop are those of the base revision
in every cycle. A refused read counts as checked for the completion of
its layer, because otherwise a refused bank could keep a layer from
completing.

Both flops are cleared in the restart cycle of a replay of the tile
(section 3.8) and by a core reset. The restart waits until every issued
read has been checked, so no read is in the pipeline in that cycle and
the restarted layer begins with both banks open. A failing read during
the wait before the restart sets its flop as usual, and the restart
clears it again. A release, a swap, a fill and a scrub leave the flops
unchanged. A refusal therefore stays with its bank while that bank is
the fill bank, and if the safety island releases the tile without a
replay, every read of that bank in a later layer is refused. The
outcome of each case at the tile port is given in the kanun-seq
interface (section 4).

11.2 Implementation
-------------------

The change was planned at about 60 gates and two flops per partition, in
the read check beside the activation macros. It is a module of its own
inside the read check (``tile_read_refusal``), synthesized as kept
hierarchy, with 13 gates and six flops: the two refusal flops and a bank
pipeline of four stages that follows the read check's own from the issue
register. The base read check carries the bank of each read but never
reads it, so its synthesis removes those flops. A refusal that used the
read check's own pipeline added cells to the read check, and ABC, which
maps each kept module as one network, then remapped the unchanged CRC
check so that its equivalence with the base layout could not be decided.
With the refusal kept apart, the read check synthesizes to exactly the
base revision's gates. Every pin the change needs exists in the base
revision, and the replay clear is the partition's restart, which the base
read check already receives and leaves unused.

Stepping B is made by an ECO script on the routed base partition, with
the RTL change as a patch in ``eco/`` that make applies to a copy.
Macros, pins, power grid and clock tree stay frozen. At most 300 cells
are added or moved per partition, and the new flops join existing clock
leaves and scan chains. The ECO has a separate sign-off configuration with
the same limits and a frozen table, and is proved equivalent to the
patched RTL. Both revisions are handed over until the MAC tile accepts
the change.

``make tile_seq_b`` builds the revision. It copies ``rtl/`` and ``tb/``
to ``build/stepb/``, applies the patch, which fails the target unless
every hunk applies exactly, and synthesizes the patched partition with
the base partition's ORFS settings. The ECO script then reads the base
partition's final database, which the base flow must already have
written, and leaves it unchanged. It compares the two synthesized
netlists endpoint by endpoint and takes nets of equal structure as the
same net. Endpoints that synthesis restructured are simulated over 1,024
random patterns and proved equal by a full truth table where at most 16
nets common to both netlists feed them. A changed clock, a dropped endpoint, a new
register without a scan twin, more than 16 changed or new registers or
more than 200 copied cells stop the script.

Each changed cone is copied from the new netlist down to the nets that
the database already carries, and the old cones left without a load are
removed. New registers become scan flops. New cells are placed at the
mean position of the cells they connect to, inside the fence of their
hierarchy where it has one, and are legalized with every other cell
held. Each new flop joins the nearest clock leaf of the same gating and
enters the nearest scan chain just ahead of its neighbour. Only the changed nets are routed
again, and the old fill goes back wherever its sites are still free.
The target writes the database, netlist, SPEF, a count of the cells
added, moved, removed and resized, and the setup and hold at SS and FF,
and streams the GDS. ``tile_seq_b-views`` writes the partition's views
and fails unless its LEF equals the base partition's.
``tile_seq_b-frozen`` compares the macros and the supply grid with the
base database, and ``tile_seq_b-scan`` shifts through the ECO's chains.
``kanun_seq_b`` takes the base top unchanged, times it on the stepping B
partition's models and merges the stepping B partition into its GDS.

12 Verification and sign-off
============================

12.1 Testbench
--------------

The specification and a reference model come before the RTL. The
self-checking top-level testbench is written from the interface document
and this specification, separately from the RTL, and tests each
partition where it stands. Its twelve runs are listed below.

================  ==============================================================
Run               Checks
================  ==============================================================
``workload``      Sustained rates with short layers, unbalanced fills, a beat
                  for a closed fill, and the activity for power
``reset_core``    Core reset in mid-traffic at several phases, first access
                  after it on every port, epoch fault on an unwritten row
``reset_ring``    Ring reset in mid-traffic, core unaffected, first access after it
``secded``        Single and double errors and a read address fault in each
                  of the three folded memories
``crc``           CRC and epoch faults, a fault on a layer's last read replayed
                  while its record is held, a refused replay of a completed layer
``lockstep``      Injection into each copy, two copy B mismatches on class 3
                  with a replay after each, a mismatch of each dispatcher copy
``credits``       Credit starvation, an armed-layer command held until the
                  swap, a credit returned to a full class
``wrap``          Layers across the epoch wrap, reads of the old layer while
                  the other bank is scrubbed
``arm``           Arm fault from an upset in the armed slot, raised at the swap,
                  and the layer replayed from its checkpoint
``ring``          Register map, responses in order, a request while one is served
``order``         DMA stream at the limit of the layer order, a tile that issues
                  nothing, odd armed bases, command buffer and descriptor
                  rewrites while they are read
``replay``        A second fault under a held record, a replay after the
                  acknowledge, two replays on one record, the hold kept through
                  a replay, a nested replay, a mismatch on a layer's last
                  command, the credit restore after replays, and the end of a
                  record handshake swept across a second failing read
================  ==============================================================

The workload prints ``cmd_rate_pct`` and ``read_rate_pct``, the lowest
over the four tiles of issues, or reads, per cycle from the first issue
of the first layer to the last issue of the last layer, and
``dma_rate_pct``, the share of cycles offering a beat for an open fill
in which the beat was accepted. Each must reach 99%.

12.2 Protocol models
--------------------

The layer-swap, epoch and replay protocol is model-checked in Murphi
before its RTL is trusted, once as messages between the DMA source, the
spine, a partition and the safety island (``layer_messages.m``), and
once as the partition's issue and read pipeline cycle by cycle
(``issue_pipeline.m``). ``make model`` runs them. Their sizes, what they
leave out and what they found are given in the protocol check document.

12.3 Implementation flow
------------------------

Each stage of each level is a make target, and a stage is run again
when the content of one of its inputs changes. The stages from the clock
tree on are listed below, with ``LEVEL`` standing for ``tile_seq`` or
``kanun_seq``.

==============  ====================  ===========================================================
Stage           Target                Work
==============  ====================  ===========================================================
Clock tree      ``LEVEL-cts``         Tree with the SRAM clock pins joined afterwards, setup and
                                      hold repair, clock-pin slew repair at the top
Global route    ``LEVEL-grt``         Slew repair, global route, repair on its parasitics,
                                      antennas
Detailed route  ``LEVEL-route``       Fill, detailed route, antennas
ECO rounds      ``LEVEL-eco``         Two rounds of slew and hold repair on extracted parasitics,
                                      then the nets with router markers routed again
Port registers  ``kanun_seq-skew``    Top only: delay buffers on early port-register branches,
                                      a buffer skipped on late ones, hold repair, routing
Final           ``LEVEL-final``       Extraction, threshold swaps, GDS
Views           ``tile_seq-views``    Abstract and one Liberty view a corner of the routed
                                      partition, for the top
==============  ====================  ===========================================================

The top repairs the slew at its register clock pins once its tree is
built. The sign-off holds every register clock pin to 60 ps at TT, and
the tree builder leaves clock gates driving their registers directly,
where an ``ICGx1`` on a wide register group reached 117 ps (run top-r5).
Every clock driver with a pin over 75 ps at SS, about 50 ps at TT, is
upsized (``ICGx1`` to ``ICGx5``, ``BUFx12f`` to ``BUFx16f``). A driver
that is already the strongest has its sinks cut in two across their
longer side, and each half gets a driver at its centre, the old one and
a copy. The repair makes up to four passes and is followed by
legalization.

After detailed routing each level runs two ECO rounds. Each round
extracts the database before it and, on those parasitics, repairs slew
with a 20% margin and hold with a 10 ps margin, the hold once with
``scan_en`` held at 0 and once with it free. Only new and resized cells
move, and only the nets that changed are routed again. The resizer
cannot combine the extracted parasitics with its own estimates, so the
nets that a repair creates are timed without wire, and the second round
catches on its own extraction what the first left hidden. No setup
repair runs in these rounds, because its clones and buffers would be
timed without wire as well. A round with setup repair took the routed partition
from -6.7 ps to -320 ps (run tile-e7). Setup is closed in the final
stage by threshold swaps, which move failing setup paths and slow edges
to faster cells of the same footprint, so that no wire changes. A swap
round that breaks hold at FF is taken back.

The top's port registers must lie within 5% of the period of the mean
clock arrival at every corner, and its tree stage balances gated
branches on estimated wires. After the ECO rounds the top's port-register
stage times the extracted database. From each port register more than
45 ps before the mean at SS it climbs the tree while every register
below is a port register more than 30 ps before the mean, and that
branch gets a chain of the tree's delay buffers (``BUFx16f`` of the
slowest flavour) at its top, as many as bring its port registers nearest
the mean without making any register more than 20 ps late. From each
port register more than 45 ps after the mean it climbs while every
register below is more than 30 ps after it, and that branch takes its
clock from the input of the buffer that drives it, which takes that
buffer out of its way. Hold is then repaired as in the
ECO rounds, and the changed nets are routed. The final stage's swaps
then speed up the clock buffers of port registers still more than 50 ps
after the mean at SS, from the register up, and trim the stage's delay
chains where a hold miss at FF lies behind them.

12.4 Sign-off and the project's checks
--------------------------------------

Sign-off is the installed ``signoff`` command, with
``signoff/kanun_seq.toml`` and ``signoff/tile_seq.toml``, which include
the locked limits, and stepping B as a variant of each. The project's
own scripts cover the rest. They are listed below with the targets that
run them in CI and in ``make signoff``.

==============================  ==============================================  ===============================  ==============================
Script                          Checks                                          CI                               ``make signoff``
==============================  ==============================================  ===============================  ==============================
Four-state simulation (Icarus)  No control output is unknown after reset        ``xcheck``, RTL                  ``xcheck``, RTL
Power-on runs (Verilator)       Every bench run of the top passes from three    ``poweron``, RTL                 not run
                                random power-on states
Partition floorplan and scan    Utilization, macros, channel widths, soft       ``tile_seq-checks``, placed      ``tile_seq-checks-final``,
                                blockages, halos, pin sides, read check                                          final
                                density, copy separation, SLVT share, chains,
                                layers
Top floorplan and scan          Partition stack and east edges, strips, 1.6:1   not run, ``kanun_seq-checks``    ``kanun_seq-checks-final``,
                                outline, dispatcher copy separation, SLVT       on the placed top by hand        final
                                share, port sides, layers, chains 16 and 17
Copy registers                  Each lockstep copy keeps its registers apart    ``copies``, both synthesized     ``copies``, and the final
                                in the netlist                                  netlists                         databases in both
                                                                                                                 ``-checks-final`` targets
Constraints                     Both modes' SDC, supply connections and         ``tile_seq-checks``, placed      ``tile_seq-checks-final``,
                                placement of the partition                      partition                        final partition
Scan shift simulation           A pattern through each chain of both levels     ``scan-ci``, placed partition    ``scan-final``, all 22 chains
                                                                                                                 of both final databases
Flat timing                     Both levels' netlists and SPEFs, every mode     not run                          ``flat-timing``
                                and corner, with the clock arrival of the
                                spine and of each partition
IR sum                          Top and partition drops of each rail against    not run                          ``ir-sum``
                                3%
==============================  ==============================================  ===============================  ==============================

The scripts of the own checks read the database that they are given, so
the same scripts serve placement and the final databases. The final
databases are those after the clock tree, routing, both ECO rounds and
the threshold swaps. Their logs keep a ``_final`` suffix beside those of
placement. ``make scan`` runs the shift simulation of both placed levels
outside CI.

The sequencer copies, the dispatcher copies, the comparators and the
per-tile retiming stages are kept as separate hierarchy through
synthesis.

12.5 CI and complete sign-off
-----------------------------

CI runs on every landing (``make ci``). It runs the sign-off command on
the lock, the design and the bench, and the mutation check, at both
levels, the flow of the partition through placement, the checks in the
CI column above, and the early sign-off of each level. Coverage is added
from RTL freeze on.

``make signoff`` rebuilds both levels to GDS and writes the hand-off
views. It then runs the sign-off command on each level, flat timing, the
IR sum and every check in the ``make signoff`` column above, with the
own checks and the scan shift simulation on the final databases. It goes on
past a failed item and ends with a summary in which an item that failed,
or was not run because an item it needs failed, shows as FAIL. A level
is signed off only by the verdict SIGNOFF PASS, because an OPEN verdict
also exits without error. Stepping B is built and checked by its own
targets (section 11.2) and is not part of ``make signoff``. Every figure
in this document is an estimate until the run records give the measured
value.
