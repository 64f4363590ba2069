..
   ------------------------------------------------------------------
   tile_seq-e14.rst   four ECO rounds without repeater chains
   ------------------------------------------------------------------

===========================================================
Runs tile-e14 and tile-e15: a fourth ECO round on the tile
===========================================================

1 Change since run tile-e13
===========================

Run tile-e13's repeater chains left 16 shorts, so the partition's ECO
rounds went back to the step of run tile-e11: one buffer at the centre
of the loads of each net over the slew limit, or a quarter of the way
out from a gate. The chains stay in ``flow/scripts/eco.tcl`` behind the
segment length ``ECO_LONG_NET_SEGMENT``, which the top sets to 30 um and
the partition leaves unset. Run tile-e11 had ended with 2 pins at 407 ps
on buffers that its third round placed, so a fourth round was added to
take them. The rounds also carry two fixes found on the top in the same
build: new cells that lie in a fence join its group before legalization,
and the hold round with ``scan_en`` free ignores the setup of its paths.
Both runs started from the routed database of run tile-r7 in analysis
build folders, on eight threads, with the flow of this commit.

2 Four rounds (run tile-e14)
============================

The table gives each round's count from its own extraction.

=================================  ========  ========  ========  ========
Figure                             round 1   round 2   round 3   round 4
=================================  ========  ========  ========  ========
Nets over the limit at the start   25        13        6         4
Long-net buffers added             35        13        6         4
Nets changed                       261       44        17        10
Router markers after the round     0         0         0         0
=================================  ========  ========  ========  ========

The final stage's swaps gave setup +39.3 ps at SS and hold +9.3 ps at
FF. The whole ``signoff run`` gave SIGNOFF OPEN with 27 checks passing
and electrical open:

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst eco_long_04314/A 0.4194 ns (at most 0.32), eco_long_14315/A 0.3624 ns (at most 0.32)

The fourth round moved the misses rather than removing them. Both pins
are inputs of buffers that it placed at the command buffer (55.8,
119.1 um), each fed over some 117 um of Manhattan distance by a west
port buffer (``place1321`` at 7.1, 50.5 um, BUFx12f).

3 Repeaters in the last round only (run tile-e15)
=================================================

Chains had shorted in run tile-e13, where the first round put 86
repeaters into the channels. Run tile-e15 took run tile-e14's third
round and ran the fourth with 40 um segments (``ECO_LONG_NET_SEGMENT=40``
on that round alone): 11 buffers on 4 nets, no router marker, setup
+39.4 ps at SS and hold +10.1 ps at FF after the swaps. Sign-off:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst eco_long_04314/A 0.4265 ns (at most 0.32), eco_long_54319/A 0.3268 ns (at most 0.32)

Legalization put the repeaters of each chain at x = 15.3 and 52.0 um,
the two sides of the macro row, as in run tile-e12. The segment between
them (``eco_long_14315`` to ``eco_long_04314``, 60 um apart) crosses the
row and reads 426 ps, so shorter segments cannot help while the cells
cannot stand inside the row.

4 Outcome
=========

=============================  ==========  ==========  ==========  ==========
Figure                         tile-e10    tile-e11    tile-e14    tile-e15
=============================  ==========  ==========  ==========  ==========
Pins over 320 ps at SS         34          2           3           2
Worst slew at SS               503 ps      407 ps      419.4 ps    426.5 ps
Router markers                 0           0           0           0
Setup WNS at SS                +39.8 ps    +36.4 ps    +39.3 ps    +39.4 ps
Checks passing in sign-off     27          28          27          27
=============================  ==========  ==========  ==========  ==========

The committed flow is run tile-e14's (four rounds, no chains in the
partition). Run tile-e10 stays the partition under the top in this
build, since the top was placed and routed on its views, and run
tile-e14's abstract differs from it (its obstructions end at
y = 137.525 um against 137.759 um). The misses of all later runs lie on
nets from the west pins to the command buffer that cross the macro row
on the lower layers; a remedy has to keep those nets above the macros
(M5 and M6) or bring their repeaters through the row, and none was run.
