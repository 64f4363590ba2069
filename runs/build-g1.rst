..
   ------------------------------------------------------------------
   build-g1.rst   make signoff from a clean checkout
   ------------------------------------------------------------------

==================================================
Build g1: make signoff from a clean checkout
==================================================

1 Build
=======

A fresh clone of commit a59bddb, with its build folder empty, ran
``make signoff`` from 16:54 UTC. Every stage ran at the flow's pinned
thread counts (eight for both levels, four and six for stepping B),
beside the stepping B runs of build f1, which used six more threads.

The partition's stages up to its placement wrote the same reports as
build f1 (run tile-f1), and the synthesized netlist, the floorplan and
the supply grid are the same files. The clock tree stage then added one
hold buffer more (1,629 against 1,628), so the two builds part there,
and from there on their figures are expected to differ by a few ps.

=================  ========  ==================================
Stage              Time      Note
=================  ========  ==================================
Synthesis          164 s     same netlist as tile-f1
Floorplan to CTS   357 s     one hold buffer more than tile-f1
Global route       466 s
Detailed route     3,986 s
ECO round 1        2,566 s   16 nets over the slew limit, 180 changed
ECO round 2        2,155 s   1 net, 9 changed
ECO round 3        2,623 s   1 net, 4 changed
ECO round 4        99 s      no net over the limit, none changed
=================  ========  ==================================

2 Missing marker report after an unchanged round
================================================

The fourth ECO round found nothing to repair, so it copied its source
database and ended without routing. It wrote no marker report, and the
reroute stage that follows it needs one as an input:

.. code-block:: text

   5_eco.odb built in 99 s, log /work/clean/build/tile_seq/logs/5_eco.log
   stage.sh: input /work/clean/build/tile_seq/reports/5_eco_drc.rpt is missing
   make[1]: *** [flow/flow.mk:104: tile_seq-eco] Error 1

In build f1 every round changed at least one net, so the gap had not
shown. ``make -k`` went on with every item that did not need the
partition, and the summary gave 22 items failed. An ECO round that
writes its source's database unchanged now carries its source's marker
report (``drc_carry`` in ``flow/flow.mk``, commit 2f63c3f), which
stands for the same database. The carry was seen to copy the report for
an unchanged database and to fail where the databases differ. The
stepping B rounds carry theirs the same way. The macro is not an input
of any stage, so no finished stage was redone.

``make signoff`` was started again on that commit at 20:37 UTC. The
partition's reroute found no net to route.

3 State at the end of the session
=================================

The partition reached its final database, GDS and views at 20:45 UTC.
The top then ran to global route, and its detailed route was running
when this record was written (22:00 UTC), at its eight threads. Beside
it, ``make tile_seq_b tile_seq_b-views`` of the same checkout started
the stepping B partition on this build's final partition at 21:41 UTC,
at its own four and six threads, so that the stepping B stages are done
when ``make signoff`` comes to them.

===================================  ===================================
Item                                 State
===================================  ===================================
Partition to GDS and views           done (no sign-off run yet)
Top                                  detailed route running
Stepping B partition                 ECO patch stage running
Sign-off runs, flat timing, IR sum   not run
Own checks on the final databases    not run
Hand-off views                       not run
===================================  ===================================

The session ends before the top's two ECO rounds, which took 2 h and
1.4 h in build f1. The build folder of g1 is kept, and ``make signoff``
is to be run again in the same checkout, brought to the latest commit:
stages whose inputs are unchanged are kept, and every sign-off item is
run again. Release 1.0 is made only if that run ends with every item
passed and SIGNOFF PASS at all four levels.
