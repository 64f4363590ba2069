..
   ------------------------------------------------------------------
   kanun_seq-c10.rst   reroute of the top's last markers
   ------------------------------------------------------------------

===================================================================
Runs top-c10 to top-c12: the pin corner of u_tile2 routed again
===================================================================

1 Cause
=======

Run top-e10 left four markers after its second ECO round, all in the
south-east corner of ``u_tile2``, between port nets of the partition:

.. code-block:: text

   violation type: Short  srcs: net:net744 net:net869  (113.28, 161.40) - (113.31, 162.09) on Layer M7
   violation type: Short  srcs: net:net716 net:net872  (114.11, 160.57) - (114.14, 161.32) on Layer M7
   violation type: Short  srcs: net:net713 net:net275  (116.54, 160.31) - (116.58, 161.00) on Layer M7
   violation type: Lef58CutSpacingTable  srcs: net:net726  (116.90, 162.82) - (116.93, 162.85) on Layer V6

Each partition's 190 tile pins lie on M5 at its east edge, and each of
their nets runs to a port buffer in the strip below the partition and on
to an east port. Over the partition the top has only M6 and M7, so every
one of these nets crosses the partition's south edge on M7. The table
below counts the M7 wires of signal nets that cross the line 0.1 to
0.4 um above the south edge, in 2 um bins, in run top-e10's final DEF.
A bin holds 31 tracks (17 in the last, which ends at the die edge).

=======================  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
Bin from x (um)          98    100   102   104   106   108   110   112   114   116
=======================  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
``u_tile2``              14    14    11    14    14    18    31    31    32    17
``u_tile1``              21    18    18    21    24    27    31    31    32    17
``u_tile0``              21    21    19    26    25    29    31    31    32    17
=======================  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

In every copy the east 7 um of the south edge are full on M7, while the
tracks further west are about half used. In a window of 4.7 x 4 um at the
markers, every M7 track from x = 112.5 um to the die edge carries a wire
from the strip up into the pin field. The copies differ only in where
the top's M6 and M8 straps fall against the partition, so ``u_tile2`` is
the copy where the router ran out of room first, not a copy with a fault
of its own.

2 Reroute of the marker nets (runs top-c10, top-c11)
====================================================

The top now ends its ECO with the reroute stage of the partition
(``flow/scripts/reroute.tcl``, stage ``5_clean``): the nets at the
markers lose their wires and are routed again from new guides. A reroute
of run top-e10's first round had been stopped in its third pass at 95
markers, which is the router's usual course (the second ECO round also
fell from 362 to 11 in its third pass), so it was run to the end here.

Run top-c10 rerouted the seven nets of the four markers after a fresh
global route, which gives the incremental route the usage of the routed
nets (without it the first pass had 380 markers, with it 300). Run top-c11
also lowered the M7 capacity of the global route to half in a corridor
7 um wide along the die edge over each pin field
(``flow/kanun_seq/pin_corridors.tcl``). Both runs took 55 to 57 minutes on
eight threads.

================================  ==========  ==========  ==========
Figure                            top-e10     top-c10     top-c11
================================  ==========  ==========  ==========
Markers after the first pass      n/a         300         300
Markers at the end                4           2           2
M7 shorts                         3           1           1
V6 cut spacing markers            1           1           1
Setup WNS at SS after the swaps   +6.9 ps     +6.6 ps     +6.6 ps
Hold WNS at FF after the swaps    +9.4 ps     +10.1 ps    +10.1 ps
================================  ==========  ==========  ==========

The markers left are a short between ``net739`` and ``net275`` at
(116.74, 160.57) to (116.77, 162.35) on M7 and a V6 cut spacing marker on
``net713`` at (116.90, 162.82), on the last four tracks before the die
edge. The corridor did not change the reroute at all: every pass gave the
same count as in run top-c10. The seven nets have their pins inside the
corridor, so their guides cannot leave it, and the detailed router keeps
the other nets' wires. The corridor can only act where every port net is
routed from its start, in the top's global route stage, which was not
rerun in this build.

3 Neighbours routed again (run top-c12)
======================================

Since the two markers stayed on the same tracks through 24 passes, a
third run also took the wires off every signal net with a wire within
1.5 um of one of the four markers of run top-e10, 131 nets besides the
seven, with the corridors in place. The first pass left 520 markers and
the run ended with 21 (9 shorts, 7 on M7, 6 end-of-line keep-out and 3
end-of-line spacing markers, 2 metal spacing, 1 V6 cut spacing), so it
was not kept. Its code was taken out of the flow again, and the build's
databases are run top-c11's.

4 Sign-off of run top-c11
=========================

The top's final stage and the whole ``signoff run`` were repeated on run
top-c11 with the views of partition run tile-e10.

.. code-block:: text

   OPEN  routing      3 of 6 items passed, 477 s
         fail rules/Lef58CutSpacingTable/V6: 1 ... net713 at 116.912 162.832 um
         fail rules/Short/M7: 1 ... net275 and net739 at 116.752 161.456 um
   OPEN  drc          3 of 4 items passed, 1733 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN kanun_seq (not signed off): 25 passed; open: routing, drc, lvs, levels

Slack passes in both modes at every corner (setup +6.6 ps at SS, hold
+9.0 ps at FF), as do electrical, clocks (clock-pin slew 54.2 ps at
TT, port skew 51.4 ps at SS) and IR (VDD 1.293%, VSS 1.838%). Flat timing
passes in both modes at SS, TT and FF, and the IR sum gives 1.707% on VDD
and 2.192% on VSS. The GDS stage ran once more after a comment in
``flow/kanun_seq/route.mk`` changed, from the same DEF.

The stepping B top (run top-c11's database, timed on the views of
partition run tile-b3) gave SIGNOFF OPEN with 24 checks passing. Its open
items are the base top's routing, DRC and LVS markers, the stepping B
partition's open run, and the frozen and goals checks, which still refuse
a start equal to the final layout (signoff 1.6d). ``make
kanun_seq_b-frozen`` now compares the two databases byte for byte in
their place and passes; set to another database it fails. The own checks
of the top (27) and the scan shift simulation of all 22 chains pass on
the final databases, and ``make handoff`` wrote the views of both
revisions.

5 Not done
==========

The corridor is not yet in the top's global route stage
(``flow/kanun_seq/grt.tcl``), since that reroutes the whole top (about
four hours of detailed routing in run top-r9). It goes in with the next
rebuild of the top, which the partition's committed flow needs anyway.
