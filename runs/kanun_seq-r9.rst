..
   ------------------------------------------------------------------
   kanun_seq-r9.rst   top rebuilt on the tile pin slot abstract
   ------------------------------------------------------------------

=====================================================
Runs top-t9 to top-e10: top level with tile pin slots
=====================================================

1 Changes since run top-e8
==========================

The top was rebuilt from its floorplan on the views of partition run
tile-e10, written again with the abstract below, on the flow of commit
3ba1f60. Each change answers a miss of run top-e8.

=================================  ================================================
Change                             Cause in run top-e8
=================================  ================================================
Tile pin field obstructed on M5    a top M5 wire ran along a pin column between
except one slot over each pin      two pins and touched the partition's M5 stubs
                                   beyond the pins' ends: ``net553``
                                   (``tile_cmd_data[3]``) at local y 1.74 to
                                   2.13 um joined ``tile_credit_return[0]`` and
                                   ``tile_cmd_data[1]`` in every copy (4 shorts,
                                   2 M5.S.2 markers)
Own M5 straps for each spine       a VSS strap passed 16 nm beside the checkpoint
SRAM, 2.7 um pitch from its        store's M4 bars, so VSS reached them with one
origin                             strap and 19 cuts against 36 for VDD (3.05%)
scan_en input delay in the func    the hold rounds free scan_en, which then had no
SDC                                input delay, so its paths were not repaired
                                   (shift hold -80.5 ps at SS)
Partition model's early cell       flat timing read hold into ``u_ctl_retime3``
delays derated 5% more             15 ps or more below the model (-0.6 ps at TT)
Clock leaves over 60 ps at SS in   5 register clock pins at 71.4 ps TT on one
the extraction split in the ECO    gated leaf of the DMA steering registers
round
=================================  ================================================

The abstract was checked on tile-e10's database: 203 obstructions and 190
pin slots in the field. The power grid stage run on the floorplan of
run top-e8 gave the checkpoint store 54 V4 cuts on VDD and 57 on VSS,
against 36 and 19 before.

2 Trial on the new abstract (run top-t9)
========================================

A trial build in a folder of its own, with six threads, took the top
from its floorplan to detailed routing on the new abstract. Global route
gave setup +1.4 ps and hold +15.0 ps at SS, +3.1 ps at FF. The detailed
router found an access point on every pin of the four partitions (no
DRT-1231), and the run was stopped at its 21st iteration with 42
markers, so that the partition runs could have the cores.

3 Tree slew repair, eight passes (runs top-c9a, top-c9b)
========================================================

The tree step's clock-pin slew repair had stopped after four passes with
8 drivers over its bound. Two variants were run from the same placement
and compared on the placed estimates at SS:

=====================================  ==========  ==========  ==========
Figure                                 top-e8      top-c9a     top-c9b
=====================================  ==========  ==========  ==========
Passes                                 4           8           8
Drivers split                          any         any         leaves only
Register clock pins over 60 ps         17          15          43
Worst register clock pin               74.5 ps     74.5 ps     105.3 ps
Clock buffer inputs over 75 ps         27          28          55
=====================================  ==========  ==========  ==========

With trunk splits the repair moved the problem up the tree, to the root
at 337 ps after six passes, and ended where four passes had. Leaf splits
alone left the trunk's own slew. Neither gained, so the tree step stays
as in run top-e8, and the leaves that routing leaves over the bound are
split in the ECO round on the extraction instead.

4 Rebuild (runs top-c9, top-g9, top-r9)
=======================================

The top was then built from its floorplan in the main build folder, on
eight threads. The tree step came out within a few cells of run top-c8,
and global route better than run top-g8:

=============================  ==========  ==========  ==========  ==========
Figure                         top-c8      top-c9      top-g8      top-g9
=============================  ==========  ==========  ==========  ==========
Setup WNS at SS                -8.8 ps     -8.8 ps     +0.1 ps     +12.8 ps
Hold WNS at SS                 +11.9 ps    +11.8 ps    +10.4 ps    +10.8 ps
Hold WNS at FF                 +7.9 ps     +7.9 ps     +10.0 ps    +10.0 ps
Cells                          21,403      21,424      21,926      21,936
=============================  ==========  ==========  ==========  ==========

Detailed routing took 3 h 53 min against 56 minutes in run top-r8. It
ended after 64 iterations with 11 markers, all on M5 to M7 over the tile
pins at the south-east corner of ``u_tile2`` (x = 115 to 117 um,
y = 160.5 to 163 um): 7 shorts and 2 spacing markers between top nets
of neighbouring pins, and 2 V6 cut spacing markers.

5 ECO round (run top-e9)
========================

The first ECO round on run top-r9 stopped twice before it ran through:

- ``DPL-0036``: two hold buffers of the ring node could not be legalized.
  Repair adds buffers to no group, so cells that it put inside the north
  fence were pushed out of it, where no site was free. The round now
  hands new cells that lie in a fence to its group
  (``flow/scripts/fence_buffers.tcl``), as the tree and global-route
  stages do.
- ``DPL-0033``: the six clock leaf copies were not legalized, because the
  list of unchanged cells that legalization holds was taken after they
  were added. It is now taken before.

The hold round with ``scan_en`` free had also given up at -4.7 ps
(``RSZ-0064``). In the functional SDC, the way from ``scan_en`` through
the scan enable buffers to the far clock gates of the fault collector
takes 2 ns at SS and misses setup by 1.6 ns at the functional period, so
the resizer refused to add delay on those nets. Shift mode times that
setup at its own period, so the round now ignores it
(``set_false_path -setup -from scan_en``, removed after the round), and
it then repaired all 43 endpoints with 3 buffers. The round took
58 minutes and left 8 markers at the same corner of ``u_tile2``.

A reroute stage for the 11 nets of those markers (the partition's
``5_clean``) was tried on the top: it began at 380 violations and stood at
319 after three iterations of ten minutes each, and was stopped. It is
not in the top's flow.

The final stage's threshold swaps first took back every round, since
fast hold was already -0.9 ps and each round was judged against zero.
A round is now judged against the hold that it starts from, where that
is negative. With that change the final stage made 22 swaps: setup
-10.2 to +7.1 ps at SS, hold -0.9 ps at FF.

6 Sign-off of run top-e9
========================

The whole ``signoff run`` on run top-e9 (analysis build folder, flow of
this commit with one ECO round) gave SIGNOFF FAIL with 20 checks passing:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst u_disp_cmp/_389_/A 0.3363 ns (at most 0.32)
   fail hold/func/FF: -0.000875 ns (at least 0), u_dma_steer.write_data[3]$_DFFE_PP_/QN to u_dma_steer.write_data[83]$_DFFE_PP_/SI; 1 of 8800 endpoints miss
   fail shorts: 5 shorts: net715 to net726, net716 to net736, net744 to net879, net762 to net887, net272 to net273
   fail rule/V6.S.1-2-3: 2 of 'Min. spacing between V6 : 45nm' at (116.91, 162.83) in kanun_seq, (115.12, 162.45) in kanun_seq
   drop/VDD 1.293 % (at most 2.4), 9.05 mV at u_checkpoint_store.u_regfile.u_macro (26.06, 240.672)
   drop/VSS 1.838 % (at most 2.4), 12.9 mV at u_checkpoint_store.u_regfile.u_macro (26.06, 240.672)

Clocks and IR failed only on their pending rows, which no longer had a
miss under them, and the rows were removed.

=============================  ==========  ==========
Figure                         top-e8      top-e9
=============================  ==========  ==========
Setup WNS at SS                +25.0 ps    +7.1 ps
Hold WNS at FF                 +1.8 ps     -0.9 ps
Shift hold at SS               -80.5 ps    met
Clock-pin slew at TT           71.4 ps     met
Pins over the slew limit       0           1 (336.3 ps)
VDD drop                       1.473%      1.293%
VSS drop                       3.050%      1.838%
Shorts (LVS)                   4           5
DRC markers judged             2 (M5.S.2)  2 (V6.S.1-2-3)
Checks passing                 23          20
=============================  ==========  ==========

The remaining hold miss is a direct scan connection between two DMA
steering registers whose capture leaf the round's clock leaf split made
63 ps later than the launch leaf. All shorts and markers lie in the one
corner of ``u_tile2`` named above, on the top nets of neighbouring tile
pins.

7 Second ECO round (run top-e10)
================================

The hold miss of run top-e9 is what the ECO round is for, so the top's
flow now runs two rounds, as the partition's does. The second round on
the extraction of the first split no clock leaf, put 5 buffers on the
one slow net and 8 hold buffers in, changed 29 nets and took 67 minutes.
Its route left 4 markers, again all at the south-east corner of
``u_tile2``. The final stage's swaps (21) gave setup +6.9 ps at SS and
hold +9.4 ps at FF. The whole ``signoff run`` in the main build folder
gave SIGNOFF FAIL with 23 checks passing. Slack and electrical failed
only on their pending rows, which had no miss left under them and were
removed:

.. code-block:: text

   fail shorts: 3 shorts: net744 to net869 on M7 at 113.296 161.424 um, net716 to net872 on M7 at 114.128 160.944 um, net275 to net713 on M7 at 116.560 160.656 um
   fail rules/Lef58CutSpacingTable/V6: 1 in .../routing/violations.txt: net726 at 116.912 162.832 um
   fail rule/V6.S.1-2-3: 1 of 'Min. spacing between V6 : 45nm' at (116.91, 162.83) in kanun_seq

=============================  ==========  ==========  ==========
Figure                         top-e8      top-e9      top-e10
=============================  ==========  ==========  ==========
Setup WNS at SS                +25.0 ps    +7.1 ps     +6.9 ps
Hold WNS at FF                 +1.8 ps     -0.9 ps     +9.4 ps
Shift hold at SS               -80.5 ps    met         met
Clock-pin slew at TT           71.4 ps     met         met
Pins over the slew limit       0           1           0
VDD drop                       1.473%      1.293%      1.293%
VSS drop                       3.050%      1.838%      1.838%
Shorts (LVS)                   4           5           3
DRC markers judged             2           2           1
Checks passing                 23          20          23
=============================  ==========  ==========  ==========

What is left of the top's own misses sits in one spot: the M7 tracks
over the tile pins at the south-east corner of ``u_tile2``, where each
ECO round's router cleared some markers and left others between the
same top nets of neighbouring pins. The other three copies, whose pin
fields are the same, have none there. The cause was not found in this
build; the partition's abstract and the top's grid over the pin fields
are the first things to compare between the copies.

8 Flat timing, IR sum and the stepping B top on run top-e10
===========================================================

Flat timing (``make flat-timing``, both netlists with their extractions)
passed in both modes at every corner. The model and the flat netlist
now agree on the worst hold within 0.4 ps at FF:

======  ======  ==========  ==========  ==========
Mode    Corner  Setup WNS   Hold WNS    Verdict
======  ======  ==========  ==========  ==========
func    SS      +6.9 ps     +23.6 ps    PASS
func    FF      +316.2 ps   +9.8 ps     PASS
func    TT      +222.4 ps   +16.5 ps    PASS
shift   SS      +336.8 ps   +23.6 ps    PASS
shift   FF      +418.9 ps   +9.8 ps     PASS
shift   TT      +389.3 ps   +16.5 ps    PASS
======  ======  ==========  ==========  ==========

The IR sum (``make ir-sum``) read 1.707% on VDD and 2.192% on VSS
against 3% (partition run tile-e10 0.414% and 0.354%). The top's own
checks (27) and the scan shift simulation of all 22 chains passed on the
final databases. The stepping B top, run top-e10's database with the
views of partition run tile-b3, gave SIGNOFF FAIL with 22 checks
passing: the base top's shorts and marker, its frozen and goals rows
(the command still refuses a start equal to the final layout), and its
levels row, which read a stepping B partition report written before
that report's own pending rows were cleared.
The stepping B partition's sign-off, repeated on run tile-b3 afterwards,
gave SIGNOFF OPEN with 28 checks passing and electrical open.
