..
   ------------------------------------------------------------------
   tile_seq-e10.rst   third ECO round and long-net repair
   ------------------------------------------------------------------

==================================================
Runs tile-e10 to tile-x2: slew of the ECO buffers
==================================================

1 Third ECO round (run tile-e10)
================================

Run tile-e8 left 37 pins over the slew limit, the loads of one repair
buffer of its second ECO round. A third round was added, so that the
buffers of the second round are repaired once extracted. The partition
was run from its routed database (tile-r7) through the three rounds, the
final stage and its views. The first two rounds gave exactly the figures
of run tile-e8.

=================================  ========  ========  ========
Figure                             round 1   round 2   round 3
=================================  ========  ========  ========
Nets changed                       235       49        12
Slew violations found (20% margin) 121       43        29
Router markers after the round     0         0         0
=================================  ========  ========  ========

The final stage's threshold swaps (99 cells, ten of them clock leaf
buffers of port registers) took setup from -65.8 ps to +39.8 ps at SS,
with the fast hold at +10.1 ps. The whole ``signoff run`` gave SIGNOFF
OPEN with 27 checks passing, and electrical open:

.. code-block:: text

   fail slew/func/SS: 34 pins over; worst wire4278/A 0.5026 ns (at most 0.32), u_seq_a/_6219_/B 0.4705 ns (at most 0.32)
   fail slew/func/FF: 28 pins over; worst u_seq_a/_6219_/B 0.5048 ns (at most 0.32), u_seq_a/_6220_/A2 0.5045 ns (at most 0.32)

The third round did not mend them. The 34 pins sit on nine nets, read
here from the extraction of the final database (the box holds the driver
and its loads):

=========================  ======  ============  =====================
Net                        Loads   Box (um)      Driver
=========================  ======  ============  =====================
``u_seq_a/net4158``        25      16.6 x 65.3   BUFx16f ``wire4162``
``net4278``                1       42.0 x 39.4   BUFx2 ``wire4282``
``net4190``                2       45.7 x 29.4   BUFx2 ``wire4194``
``net4189``                2       49.1 x 26.7   BUFx2 ``wire4193``
``net4184``                2       45.4 x 29.2   BUFx2 ``wire4188``
``net4236``                1       51.7 x 26.5   BUFx2 ``load_slew4240``
``net4177``                1       36.0 x 14.9   BUFx2 ``wire4181``
``net1112``                1       36.3 x 23.0   BUFx2 ``place1112``
``issue_command_a[20]``    1       19.9 x 33.2   OAI21x1
=========================  ======  ============  =====================

repair_design times every net that it creates or changes without wire,
since the session's other nets carry the extraction and the resizer
cannot mix the two (EST-0027 in the round's log). It sized these buffers
for no wire, and in the next round it finds the extracted violation but
judges its own remedy again without wire, so it leaves the net as it is.
The 25 loads of ``u_seq_a/net4158`` lie about 50 um from their driver,
so a stronger driver cannot help.

2 Long-net repair, tried on the database of run tile-e10
=========================================================

Two trials ran one more round on a copy of tile-e10's last ECO database,
with a step ahead of ``repair_design`` that takes each net over the slew
limit in the extraction.

=====  =====================================================  =========
Trial  Step                                                   Pins over
=====  =====================================================  =========
x1     strong driver (BUFx2 made BUFx12f), a buffer beside    27
       a gate, the far half of spread loads split off
x2     a buffer at the centre of the loads, or of each half   3
       where they spread over 30 um; a weak buffer made
       strong; for a gate, a buffer a quarter of the way out
=====  =====================================================  =========

In trial x1 the buffers beside the driving gates were legalized up to
17 um away, since the fences of the sequencer copies have no free site
near them, and ``u_seq_a/net4158`` was not split because its loads are
close together, only far from the driver. Trial x2 (13 buffers on ten
nets, 32 nets rerouted, 0 markers) left three pins, before any threshold
swap:

.. code-block:: text

   eco_long_24308/A                      320.00  337.95  -17.95 (VIOLATED)
   u_seq_a/_5587_/Y                      320.00  327.85   -7.85 (VIOLATED)
   eco_long_44310/A                      320.00  323.40   -3.40 (VIOLATED)

Slack was not judged on the trials, since they stop before the final
stage's swaps.

3 Three rounds with the long-net step (run tile-e11)
=====================================================

The step of trial x2 was then put into every ECO round, and the partition
was run again from its routed database (tile-r7) through the three
rounds, the final stage and its views, in an analysis build beside the
main one, so that the top, already routed on tile-e10's views, kept them.

=================================  ========  ========  ========
Figure                             round 1   round 2   round 3
=================================  ========  ========  ========
Nets over the limit, extracted     25        15        5
Buffers at their loads             35        16        5
Nets changed                       261       55        12
Router markers after the round     0         0         0
=================================  ========  ========  ========

The final stage's swaps (46) gave setup +36.4 ps at SS and hold +10.3 ps
at FF. The whole ``signoff run`` on it gave SIGNOFF OPEN with 28 checks
passing, slack, routing, DRC, LVS and equivalence among them, and
electrical was left with two pins:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst eco_long_04312/A 0.407 ns (at most 0.32), eco_long_34315/A 0.3331 ns (at most 0.32)

Both are inputs of buffers that the step itself placed at the far end of
a long net, whose wire is timed in the next round only. The abstract and
the timing views differ from tile-e10's, so run tile-e10 stays the
partition of record for this build, and the top and stepping B rest on
it.
