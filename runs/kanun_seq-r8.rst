..
   ------------------------------------------------------------------
   kanun_seq-r8.rst   top rebuilt with tree slew repair and one ECO round
   ------------------------------------------------------------------

==================================================
Runs top-g7 to top-e8: top level on tile-e10 views
==================================================

1 Changes since run top-r6
==========================

The top was rebuilt from its floorplan on the views of partition run
tile-e10, with three changes, each from a cause that a report showed.

=================================  ================================================
Change                             Cause
=================================  ================================================
One tie cell a load, in the        one TIEHI drove 71 loads up to the ring reset
load's fence, placed with the      synchronizer at the north edge, 722 ps of slew
logic                              (run top-r6, extracted)
Tree buffers held to the clock     one BUFx12f drove 16 leaf buffers at 154 ps, and
pin slew bound, wire repair        its leaves were 200 ps late (run top-g7)
buffers of every flavour too
One ECO round in place of two      a round's detailed route took over 40 minutes
                                   and then stopped on a pin without access point
                                   (analysis build of the ECO on run top-r6)
=================================  ================================================

The first rebuild (top-c7, top-g7) still had the old tree step. Its
global route left hold misses that the delay-cell step could not take,
since setup had too little room:

.. code-block:: text

   grt: hold at u_dma_steer.head_tile[0]$_DFF_P_/D left, 141.4 ps short, 221.8 ps of setup

The capture clock of the DMA steering registers passed through
``clkbuf_1_0_2_clk_core_regs`` (BUFx12f, 16 fanout, 107 fF, 154 ps of
slew) and then a leaf buffer that took 200 ps. The tree step's slew repair
looked only at register clock pins, and the platform's wire repair buffers
(``wire6759``, ``wire6760``, BUFx16f SL at 149 and 161 ps) were left
because their flavour was not in its list. Both now go through the same
upsize and split.

2 Clock tree, global route and routing (runs top-c8, top-g8, top-r8)
====================================================================

The tree step split 23 drivers in its first pass, and 8 were still over
75 ps at SS after the fourth. The figures of the stages are listed below.

=======================  ========  ==============  =============  =============  ==========
Stage                    Cells     Setup WNS (SS)  Hold WNS (SS)  Hold WNS (FF)  Overflow
=======================  ========  ==============  =============  =============  ==========
clock tree (top-c7)      21,327    -10.5 ps        -76.3 ps       -72.4 ps       n/a
global route (top-g7)    21,954    -2.5 ps         -131.2 ps      -96.4 ps       n/a
clock tree (top-c8)      21,403    -8.8 ps         +11.9 ps       +7.9 ps        n/a
global route (top-g8)    21,926    +0.1 ps         +10.4 ps       +10.0 ps       0
routed (top-r8)          21,926    -20.9 ps        -2.9 ps        -11.4 ps       0 markers
ECO round (top-e8)       22,109    n/a             n/a            n/a            0 markers
final, swapped (top-e8)  22,109    +10.7 ps        +26.8 ps       +1.8 ps        0 markers
=======================  ========  ==============  =============  =============  ==========

The spine's registers spread from 575.8 to 790.2 ps at SS (mean
636.8 ps), and the partitions' registers were modelled at -17.8 to
+40.5 ps of that mean. Detailed routing took 56 minutes on eight threads.
The ECO round found 69 slew violations with its 20% margin and 111 hold
endpoints, inserted 67 and 116 buffers, rerouted 363 nets in 45 minutes
and left no marker. The final stage's threshold swaps (48 for setup, two
slew drivers) gave the last row. Slack here is the flow's own, with the
Liberty models of the partition.

3 Sign-off of run top-e8
========================

The whole ``signoff run`` gave SIGNOFF FAIL with 23 checks passing,
among them electrical (the tie repair removed the 722 ps reset net),
structure and crossings with the entries written for run top-r5,
routing and macros on the partition views of run tile-e10, equivalence,
the bench, gate-level simulation, the RTL check and the mutants. Port
skew passed, and functional slack passed at every corner (setup
+25.0 ps at SS, hold +1.8 ps at FF). The failures were these.

.. code-block:: text

   fail hold/shift/SS: -0.39692 ns (at least 0), u_ring_node/wdata[0]$_SDFFE_PN0P_/QN to u_core_regs.tile_clear[0]$_SDFF_PN0_/D; 202 of 12563 endpoints miss
   fail output_hold/shift/SS: -0.25123 ns (at least 0), u_ring_node/first_data[15]$_SDFF_PN0_/QN to scan_out[17]; 1 of 800 endpoints miss
   fail slew/func/TT: 71.432 ps (at most 60), u_dma_steer.write_tile[1]$_DFFE_PP_/CLK; 5 of 3671 pins over
   fail drop/VSS: 3.0503 % (at most 2.4), 21.4 mV at u_checkpoint_store.u_regfile.u_macro (26.06, 240.672)
   fail shorts: 4 shorts: net264 to net345, net268 to net531 to net553, net272 to net717, net276 to net903
   fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (116.75, 311.53) in kanun_seq, (116.75, 311.56) in kanun_seq

The shift SDC timed the ring clock against the core clock as one tester
clock, so the ring node's functional outputs into the core registers
were checked for hold, although no chain runs that way and the scan
muxes do not select those inputs in shift. It also counted
``scan_out[17]``, which ends on the ring flops, from the core clock. With
the hold from the ring clock to the core clock cut and that output
counted from the ring clock, the slack group was run again on the same
database:

.. code-block:: text

   fail hold/shift/SS: -0.080479 ns (at least 0), scan_en to u_desc_load.input_addr[0]$_DFFE_PP_/SE; 108 of 12563 endpoints miss

What is left runs from ``scan_en`` to the scan enables of the west port
registers. The ECO round repairs hold with ``scan_en`` free but without
the shift mode's input delay, so these paths were never repaired. The
clock-pin slew is on leaves that the tree step left over its bound after
its fourth pass. The VSS drop sits on the checkpoint store's macro in
the spine, and VDD read 1.47%. Each short joins the top nets of two
neighbouring tile pins of one partition copy (``tile_credit_return[0]``
and ``tile_cmd_data[1]``, in all four copies), and the M5 markers lie in
``u_tile1``'s M5 pin field. The abstract cuts its M5 obstruction open
over that field so that the top can reach the pins, and so shows none of
the partition's own M5 wires there; the likely fix is an obstruction
over those wires with only the pins left open. This reading comes from
the net names and marker places, not from the layout.

4 Flat timing and IR sum
========================

Flat timing (``make flat-timing``) passed ``func`` at SS (setup
+25.0 ps, hold +0.8 ps) and at FF. At TT one endpoint missed hold by
0.6 ps (``u_ctl_retime3/fault_kind[0]``), which the top's own run, with
the partition's model, read at +14.4 ps as its worst TT hold. In
``shift`` every corner failed on exactly the top's own scan enable paths
(-80.5 ps at SS on 108 endpoints); the misses of -451 ps at the
partition boundary of run top-r5 are gone. The IR sum gave 1.887% on VDD
(partition 0.414%, top 1.473%), which passes, and 3.404% on VSS
(0.354% and 3.050%) against 3%.

5 Not run
=========

The top's own checks on the final database passed (27 and 3 items), and
the scan shift simulation passed on the four chains of the partition's
final netlist and the eighteen of the top's. The first scan run failed to
compile, since the tree step had upsized clock gates to ICGx2, which the
simulation's own cell models lacked; they now cover ICGx1 to ICGx5.
``make handoff`` was not run in this build. The whole
``signoff run`` was not repeated after the shift SDC change; only its
slack group was.

6 Stepping B top on run top-e8
==============================

``make kanun_seq_b`` took the base top's final database as it is, timed
it again with the stepping B partition's models (setup +10.7 ps at SS,
hold +1.8 ps at FF, as the base) and merged its GDS with the stepping B
partition's. The whole ``signoff run`` gave SIGNOFF FAIL with 21 checks
passing. Slack, clocks, IR, DRC and LVS failed with exactly the base
top's figures, and levels on the stepping B partition's run. Crossings
failed on the ring flop that ends chain 17, whose entry the stepping B
configuration lacked; with the base's entries copied, crossings passed
12 of 12 on the same database. Frozen and goals failed because the
stepping B top is the base top's database unchanged:

.. code-block:: text

   frozen run frozen.start is the final layout itself

A comparison of the two databases (``cmp``) finds them identical, so no
top cell was added or moved; both items stand in ``signoff/pending`` as
rows of the command's.
