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
Item                                 State at 22:00 UTC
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

4 Resumed build and two faults of the aggregate under make -j
=============================================================

The session stop ended the top's detailed route and the stepping B
patch, and neither left a database. ``make -j2 signoff`` was then run
in the same checkout at commit 5974a24, so that the stepping B chain
could run beside the top's, and it showed two faults of the aggregate
target that a serial make had hidden.

* ``ir-sum`` needs no stage, so make ran it first, before either
  level's sign-off run had written its report, and it failed:

  .. code-block:: text

     FAIL partition drop not read: build/signoff/tile_seq/report.json: [Errno 2] No such file or directory
     make[1]: *** [flow/signoff.mk:37: ir-sum] Error 1

* Four minutes in, the partition's sign-off run was the only job of
  the two allowed, and the top's route had not started. The simulator
  build inside ``signoff`` (``make -j 4``) had the project's job server
  open, since ``MAKEFLAGS`` carried it into the run, so its compile jobs
  could take the second slot. That they did was inferred from the open
  job server, not traced.

``signoff`` now runs with ``MAKEFLAGS`` and ``MFLAGS`` removed from its
environment (the command is set in the Makefile ahead of the included
rules, since ``eco/stepb.mk`` sets its own default), and within
``make signoff`` the IR sum waits for both levels' sign-off runs
(commits 3f332fd, 08c7541 and c0341dc). A first attempt, which added
the two runs as prerequisites of the IR sum's marker beside the IR sum
itself, did not order them and was replaced. Neither change is an input
of any stage.

``make -j3 signoff SIGNOFF_CORES=4`` was started at commit c0341dc at
23:22 UTC. The stages ran at their pinned thread counts (eight for both
levels, four and six for stepping B), and the sign-off runs at four
jobs, so that at most 18 threads ran on the 15 cores while a sign-off
run overlapped a stage. The top's route started once the partition's
own checks had ended, 15 minutes in.

5 Results of the resumed build
==============================

The runs of build g1 are named tile-m1 and top-m1 for the base
revision and tile-b8 for stepping B. The partition's figures, read from
the sign-off reports, are compared below with those of build f1.

=========================  ==============  ==============  ==============
Figure                     tile-f1         tile-m1         tile-b8 (B)
=========================  ==============  ==============  ==============
Verdict                    PASS, 28        PASS, 28        PASS, 29
Setup, func SS             +39.4 ps        +13.9 ps        +23.1 ps
Hold, func FF              +12.5 ps        +12.1 ps        +10.6 ps
Worst slew, SS             311.5 ps        316.7 ps        316.8 ps
Clock-pin slew, TT         40.2 ps         38.5 ps         38.5 ps
Static IR drop, VDD        0.415 %         0.417 %         0.417 %
Cells added by the ECO     n/a             n/a             20, none moved
=========================  ==============  ==============  ==============

The partition's own checks on its final database, the copy-register
check and the four-state reset check passed, as did ``tile_seq_b-frozen``
and the scan shift simulation of stepping B's four chains. Stepping B
added 20 cells, removed 1 and resized 13 (tile-b7: 36 added), since
its ECO starts from a different routed base.

The stage times of the resumed build are listed below.

=========================  ========  =======================================
Stage                      Time      Note
=========================  ========  =======================================
Stepping B patch           4,062 s   patched cones copied, routed
Stepping B ECO round 1     3,996 s
Stepping B ECO round 2     105 s     nothing to repair
Stepping B reroute         14 s      no net with a marker
Stepping B slew stage      2,524 s   one net near the limit, no buffer
Top detailed route         6,194 s   0 violations, 0 antenna nets
Top ECO round 1            7,881 s   384 nets changed; DRT-1231 retry
=========================  ========  =======================================

The top's slack before its ECO rounds, with extracted parasitics, is
shown below against build f1's. The first round left setup at SS worse
than it found it, and the second round repairs only slew and hold, as
in build f1 (setup is left to the threshold swaps of the final stage,
which took build f1 from -7.4 ps to +6.7 ps).

=========================  ==============  ==============
Top, extracted             top-f1          top-m1
=========================  ==============  ==============
Routed, setup SS           +1.5 ps         -5.5 ps
Routed, hold FF            -5.3 ps         -10.9 ps
After round 1, setup SS    -7.4 ps         -26.9 ps
After round 1, hold FF     -32.8 ps        -0.7 ps
Mean clock arrival, SS     656.4 ps        596.1 ps
=========================  ==============  ==============

The worst path after the first round runs from ``u_disp_a`` through the
dispatcher compare into ``u_fault_collector``. Two weak drivers take
215 ps of it: an INVx1 in RVT with 15 fF of load (235 ps of slew) and a
BUFx3 in LVT with 24 fF. The final stage's choice of swaps was tried
on the first round's database and its parasitics, in a scratch session
outside the build: one round of 35 swaps took setup at SS from -26.9 ps
to +33.7 ps (TNS 0), with hold at FF unchanged at -0.7 ps, which the
second round repairs. The build's own final stage runs on the second
round's database and decides the figures.

6 Second ECO round of the top
=============================

The top's second round (9,415 s) repaired slew on 18 nets and hold at
19 endpoints and changed 61 nets. Its detailed route stopped on a pin
without an access point (DRT-1231), as in build f1, and the retry that
routes that net's wires again started from 9,758 violations. Unlike
build f1's, whose retry ended at 0, it stalled at about 680 from the
fifth iteration to the 24th:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 680.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     M7
   CutSpcTbl            0      0      0      0      1      0     22      0      4      0      0
   Metal Spacing      134    300      0     18      0      2      0     10      0      0      0
   Short                0     22      3     49      0      1      5     38      0      5     15

The marker report of the round holds 676 markers. Every one lies in the
west spine (x from 0.5 to 34.6 um), 381 of them have a supply rail as
one source, and every one names a signal net, most of them the root
nets of the clock gates of the dispatcher copies, the fault collector,
the ring node and the retiming registers. At one marker read back from
the database (an M1 spacing marker between VDD and the input of
``clkbuf_0_u_disp_a/_2964_``, a BUFx16f at the west edge), that buffer
and the clock gate that drives it stand where the first round left
them, so the marker does not come from a moved cell.

The router's own counts point to the retry itself. The first attempt
stopped on the pin while it was finishing the batch at 80% of its first
iteration, with 676 violations. The retry runs in the same session, and
its first iteration started from exactly that count, then rose to 9,758
and came back to 676 at the 24th iteration, the figure of the report:

.. code-block:: text

   [ERROR DRT-1231] Pin u_dma_retime3/dma_data\[84\]$_DFFE_PP_/SE does not have access point
       Completing 80% with 676 violations.
   eco: no access point on u_dma_retime3/dma_data\[84\]$_DFFE_PP_/SE, net net6660 routed again
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 676 violations.
   ...
   [INFO DRT-0195] Start 24th optimization iteration.
   [INFO DRT-0199]   Number of violations = 676.

The retry read neither the technology nor the design again (the log
has no DRT-0149 or DRT-0150 line after the first attempt), so the
router kept its design from the stopped attempt, and the retry most
likely inherited that attempt's partial wires and markers and could not
repair them. The stage did not show this directly. A DRC check of the
round's database in a new session (``drt::check_drc`` over the spine)
was tried twice outside the build. Both runs were stopped by the kernel
for lack of memory while building the checker's region query (the
second at 34 GB), so it gave no figure.

7 Reroute and final stage of the top
====================================

The reroute stage reads the round's database in a new session, removes
the wires of the 325 nets named by the markers, among them
``clk_core`` and ``clk_ring`` between their ports and the root buffers,
and routes them again from new guides. It took 3,649 s on eight threads
and ended without a violation, as listed below.

=========  ===========
Iteration  Violations
=========  ===========
0          1,555
1          225
2          108
3          2
4          0
=========  ===========

The final stage (105 s) timed the rerouted database with its extraction
and chose one round of 35 threshold swaps, the same count as the trial
on the first round's database. Its figures are shown below.

=========================  ==============  ==============
Top, extracted             Before swaps    After swaps
=========================  ==============  ==============
Setup, func SS             -25.2 ps        +28.2 ps
Setup TNS, func SS         -253.8 ps       0
Hold, func FF              +3.3 ps         +3.3 ps
Mean clock arrival, SS     598.5 ps        598.5 ps
=========================  ==============  ==============

The scan shift simulation then passed on the final databases for all
22 chains: the partition's four (730 and 731 flops) and the top's 18,
of which 16 run through the placed partitions and two of 1,833 flops
through the spine.

The retry in the ECO rounds stays as it is in this build, since its
script is an input of the partition's ECO rounds as well and the build
is held to one commit. A retry that writes the database and routes in a
new session, as the reroute stage does, is the fix that follows from
this record, and it is listed as open.

8 Result of the build
=====================

``make -j3 signoff SIGNOFF_CORES=4`` was run once more in the same
checkout at commit c0341dc, from 06:37 UTC. It kept every finished
stage, since no stage input had changed, ran the top's reroute, final
stage and GDS, the stepping B top and the hand-off views, and ran every
sign-off item again. It ended at 08:48 UTC with this summary:

.. code-block:: text

   # ---------------------------------------------------------------- sign-off summary
   PASS tile_seq-final
   PASS tile_seq-views
   PASS kanun_seq-final
   PASS signoff-tile_seq
   PASS signoff-kanun_seq
   PASS flat-timing
   PASS ir-sum
   PASS scan-final
   PASS xcheck
   PASS copies
   PASS tile_seq-checks-final
   PASS kanun_seq-checks-final
   PASS tile_seq_b
   PASS tile_seq_b-frozen
   PASS tile_seq_b-scan
   PASS kanun_seq_b
   PASS kanun_seq_b-frozen
   PASS signoff-tile_seq_b
   PASS signoff-kanun_seq_b
   PASS handoff
   PASS tile_seq verdict SIGNOFF PASS
   PASS kanun_seq verdict SIGNOFF PASS
   PASS tile_seq_b verdict SIGNOFF PASS
   PASS kanun_seq_b verdict SIGNOFF PASS
   0 failed

The verdict lines of the four sign-off runs are these:

.. code-block:: text

   SIGNOFF PASS tile_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tile_seq_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kanun_seq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS kanun_seq_b: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures of the sign-off reports are compared below with those of
build f1. The top of stepping B is the base top's database timed on the
stepping B partition's views, and its figures equal the base top's.

=========================  ==============  ==============  ==============
Figure                     top-f1          top-m1          top-m1 on B
=========================  ==============  ==============  ==============
Verdict                    PASS, 29        PASS, 29        PASS, 30
Setup, func SS             +6.7 ps         +20.3 ps        +20.3 ps
Hold, func FF              +5.2 ps         +3.3 ps         +3.3 ps
Worst slew, SS             289.5 ps        302.9 ps        302.9 ps
Port skew, func SS         55.8 ps         52.2 ps         52.2 ps
Clock-pin slew, TT         52.2 ps         51.1 ps         51.1 ps
Static IR drop, VDD        1.293 %         1.291 %         1.291 %
Static IR drop, VSS        1.840 %         1.834 %         1.834 %
Router violations          0               0               0
=========================  ==============  ==============  ==============

The worst setup path of the top runs from the input ``dma_valid`` into
``u_dma_steer.ready`` (+20.3 ps), and the worst hold path at FF
(+3.3 ps) is a scan connection between two registers of the DMA
steering (``write_data[96]`` to ``write_data[97]``). The project's own
scripts gave the figures below.

===============================  ===========================================
Script                           Result
===============================  ===========================================
Flat timing, func                setup +13.9 ps SS, hold +3.3 ps FF, 0 failing
Flat timing, shift               setup +344.3 ps SS, hold +3.3 ps FF, 0 failing
IR sum                           VDD 1.709 %, VSS 2.174 % (limit 3 %)
Scan shift simulation            22 of 22 chains
Top checks, final database       27 passed (SLVT 15.1 %, channels 11.136 um)
Partition checks, final          passed (SLVT 11.4 %, utilization 56.4 %)
Copy registers, four-state       passed
===============================  ===========================================

Build g1 ran from an empty build folder at commit a59bddb and was
resumed at commits 2f63c3f and c0341dc after its faults and the session
stops. Commit 2f63c3f changed the stepping B scripts in ``eco/`` before
any stepping B stage of this build had run, and the make files, which
are no stage inputs. No later commit changed a stage input. Each kept
stage is therefore the one that commit c0341dc builds, and every item
of the summary above ran at c0341dc. Release 1.0 is that commit.
``runs/signoff.csv`` was written by the sign-off runs' ``--record`` in
this build.

The retry of an ECO round's detailed route in the same router session
(section 6) stays open as a weakness of the flow. In this build the
reroute stage that follows the rounds cleared what it left.

9 Partition setup margin against build f1
=========================================

The partition signed off with +13.9 ps of setup slack at SS in this
build against +39.4 ps in build f1, from the same scripts. The final
stage's own timing of both builds, before and after its threshold
swaps, shows where the difference lies:

==========================  ==============  ==============
Partition, final stage      tile-f1         tile-m1
==========================  ==============  ==============
Setup SS, before swaps      -6.7 ps         +13.9 ps
Cells swapped               14              0
Clock leaf buffers swapped  10              0
Setup SS, after swaps       +39.4 ps        +13.9 ps
Hold FF                     +11.1 ps        +11.3 ps
==========================  ==============  ==============

The swaps run only where setup is missed. Build f1 missed by 6.7 ps
and its swaps moved the worst registers to LVT, among them the compare
register ``u_cmp/issue_valid``, which gained more than the miss. Build
g1 met setup before the swaps, so none was made. The worst path of
tile-m1 runs from copy A's window (``u_window.parity[3]``) into that
register. In tile-f1 the worst path into the same register starts at
``u_window.parity[2]``, and its data arrives at almost the same time
(1.4211 ns against 1.4207 ns), so the slack differs at the capture side
only:

==========================  ==============  ==============
``u_cmp/issue_valid``       tile-f1         tile-m1
==========================  ==============  ==============
Cell                        SDFHx1, LVT     SDFHx1, RVT
Library setup time          23.4 ps         35.3 ps
Capture clock arrival       1.5215 ns       1.5024 ns
Slack                       +44.2 ps        +13.9 ps
==========================  ==============  ==============

The 19 ps of earlier capture clock come from the first buffers of the
partition's register tree (``delaybuf_11``, ``delaybuf_12``,
``clkbuf_regs_0``), whose loads and wires differ since the two builds'
clock trees parted at the clock tree stage. The smaller margin is
therefore not a loss of the build: before the swaps, tile-m1 is 20.6 ps
better than tile-f1.

10 Parasitics of the stepping B cells in the flow's own timing
==============================================================

The flow's own timing of the stepping B partition (its ECO rounds, the
slew stage, the final stage and the views) warns on every SPEF read
that 34 nets and the pins of the new cells are not found, for example:

.. code-block:: text

   [WARNING STA-1650] .../stepb/tile_seq/6_final.spef line 83989, net u_read_check/u_refusal/stepb_net_6 not found.
   [WARNING STA-1648] .../stepb/tile_seq/6_final.spef line 126564, instance u_read_check/u_refusal/stepb_20:B not found.

The patch script creates the cells and nets of the new refusal logic in
the partition's top module with names that contain the hierarchy
divider. The SPEF reader splits such a name at the divider and looks
for a module instance ``u_refusal`` inside ``u_read_check``, which the
base database does not have, so those 34 nets are timed without their
wires. In a session outside the build, the names in the SPEF were
escaped in two ways (``u_read_check\/u_refusal\/...`` and
``u_read_check/u_refusal\/...``), and the reader still found none of
them (597 warnings in each case, as with the SPEF as written).

The same session gave the effect. The worst path through the new cells
at SS, from ``rst_n`` into ``u_read_check/u_refusal/refused_a``, has
+411.2 ps of slack without the wires of those nets, and the read valid
output leaves from its east register ``u_east.tile_rd_valid``, so no
output arc of the stepping B views passes through the new cells. The
sign-off of stepping B extracts on its own and reports every one of the
17,670 loaded nets annotated at SS, TT and FF.

The fix is to create the new cells and nets inside the read check's
module, under a module instance for the refusal logic, or to name them
without the divider. It changes the stepping B patch stage and every
stage after it, so it was not made in this build, and it stays open.

11 Pictures
===========

The pictures in ``runs/`` were drawn from the databases of this build
by the make targets below and reduced to 32 colours.

==============================  ======================================  ==========================
Picture                         Target                                  Database (run)
==============================  ======================================  ==========================
``tile_seq_place.png``          ``make tile_seq-picture``               4_place (tile-m1)
``tile_seq_route.png``          ``make tile_seq-route-picture``         6_final (tile-m1)
``tile_seq_floorplan.png``      ``make tile_seq-floorplan-picture``     6_final (tile-m1)
``kanun_seq_place.png``         ``make kanun_seq-picture``              4_place (top-m1)
``kanun_seq_route.png``         ``make kanun_seq-route-picture``        6_final (top-m1)
``kanun_seq_floorplan.png``     ``make kanun_seq-floorplan-picture``    6_final (top-m1)
==============================  ======================================  ==========================
