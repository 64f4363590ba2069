..
   ------------------------------------------------------------------
   build-f1.rst   first build from an empty build folder
   ------------------------------------------------------------------

==========================================================
Build f1: both levels from an empty build folder
==========================================================

1 Build
=======

The build folder was empty at the start, on a machine with none of the
earlier results. The partition (run tile-f1) was built by
``make tile_seq-views`` from commit a1354ca, and the top's synthesis ran
beside it. The top (run top-f1) then started from its floorplan with
commit fd1b1d4, which adds the M7 pin corridors to the top's global
route stage and changes nothing that the partition reads. Every stage
ran on eight threads, the flow's count, and stepping B on four.

The partition's stages took the times below (wall clock, from the stage
log lines of make).

=================  ========  ==================================
Stage              Time      Note
=================  ========  ==================================
Synthesis          155 s     13,871 cells
Floorplan to CTS   287 s
Global route       385 s
Detailed route     2,914 s   0 markers
ECO round 1        2,511 s   25 nets over the slew limit
ECO round 2        2,270 s   6 nets
ECO round 3        2,197 s   0 nets, 2 nets changed for timing
ECO round 4        2,336 s   1 net
Reroute, final     146 s     0 nets to reroute, 24 threshold swaps
Views              109 s     one session a corner
=================  ========  ==================================

Each ECO round ends in a full detailed route of the partition, about
35 minutes, even where it changed two nets. The four rounds are most
of the partition's 3 h 50 min.

2 Partition, run tile-f1
========================

The ECO rounds found 25, 6, 0 and 1 nets over the slew limit, as in
runs tile-e16 and tile-e17, and the whole ``signoff run`` gave the same
worst slew pin as run tile-e16:

.. code-block:: text

   pass slew/func/SS: 0 pins over; worst mouth_buffer_4072_212/A 0.3115 ns (at most 0.32)
   pass slew/func/FF: 0 pins over; worst load_slew1916/A 0.31 ns (at most 0.32)
   SIGNOFF PASS tile_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its first run failed only on the pending row ``tile_seq:electrical``,
under which nothing failed any more. The row was removed and the run
repeated with ``--record``. The figures against the partition of the
earlier record (run tile-e10) are listed below.

=================================  ================  ================
Figure                             tile-e10          tile-f1
=================================  ================  ================
Sign-off                           OPEN, 27 pass     PASS, 28 pass
Pins over 320 ps                   34 (503 ps)       0 (311.5 ps)
Setup WNS at SS                    +39.8 ps          +39.4 ps
Hold WNS at FF                     +10.3 ps          +12.5 ps
Port skew                          59.6 ps           59.7 ps
Clock-pin slew                     40.0 ps           40.2 ps
Static IR drop                     0.414%            0.415%
Placed cells                       17,585            17,588
Utilization (routed)               56.6%             56.75%
Router markers, DRC                0, clean          0, clean
=================================  ================  ================

The own checks on the final database (``make tile_seq-checks-final``:
constraints in both modes, partition, copies) pass.

3 Top, run top-f1, to global route
==================================

The top's stages up to global route took 21 s (floorplan), 183 s (power
grid), 334 s (placement), 857 s (clock tree) and 1,831 s (global route
with repair). The global route, the first with the M7 corridors at the
pin corners, left one gcell over capacity on M6 and one on M7, both in
the tolerated fields, and none elsewhere. Its figures after repair are
listed below beside those of run top-g9, the global route under the top
of record.

=====================  ==========  ==========
Figure                 top-g9      top-f1
=====================  ==========  ==========
Setup WNS at SS        +12.8 ps    +8.1 ps
Hold WNS at SS         +10.8 ps    +10.8 ps
Hold WNS at FF         +10.0 ps    +4.4 ps
Overflow elsewhere     0           0
=====================  ==========  ==========

The fast hold figure is that of the stage's own estimate on global-route
parasitics, which the ECO rounds repair on the routed extraction.

4 Top, run top-f1, detailed route
=================================

Detailed routing took 6,030 s on eight threads and ended after eight
iterations with no marker. Run top-r9, made by the same stages without
the corridors on partition run tile-e10's views, needed 64 iterations
and 3 h 53 min and left 11 markers, all over the tile pins at the
south-east corner of ``u_tile2``.

=====================  ============  ============
Figure                 top-r9        top-f1
=====================  ============  ============
Markers, iteration 0   not recorded  7,677
Markers, iteration 1   not recorded  1,034
Iterations             64            8
Markers at the end     11            0
Time                   3 h 53 min    1 h 40 min
M7 wire                not recorded  94,128 um
=====================  ============  ============

The route stage writes no timing report. Timing of the routed top comes
from the first ECO round's extraction, which had not finished when this
record was written.

5 Stepping B, run tile-b4
=========================

The stepping B ECO on run tile-f1 (``make tile_seq_b-views``, four
threads) wrote its database, GDS and views and then failed in its
abstract check:

.. code-block:: text

   cells added       99   logic    20   fill    79
   cells moved        0   logic     0   fill     0
   cells removed     37   logic     1   fill    36
   cells resized     14   logic    14   fill     0
   threshold swaps   15 (among the resized cells)
   FAIL obstruction (0.0, 0.373, 86.861, 137.525) on LVTN is outside the base abstract's

The patch stage took 3,607 s and the timing round about two hours.
The LVTN obstruction comes with cells of a threshold flavour that the
base partition's final database does not hold, most likely from the
final stage's swaps. It is an implant layer, not a routing layer, but
the check compares every layer, and whether it should was not decided.
The stepping B sign-off was not run.

6 Not done in this build yet
============================

The top's ECO rounds, reroute and final stage, flat timing, the IR sum,
the scan shift simulation on the final databases, the stepping B top
and the hand-off views had not finished when this record was written.
