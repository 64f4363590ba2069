..
   ------------------------------------------------------------------
   kanun_seq-r9.rst   top rebuilt on the tile pin slot abstract
   ------------------------------------------------------------------

=====================================================
Runs top-t9 to top-e9: top level with tile pin slots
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

Detailed routing took longer than in run top-r8 (56 minutes). After 40
iterations some 20 to 30 markers were left and the count rose again in
the optimization iterations.
