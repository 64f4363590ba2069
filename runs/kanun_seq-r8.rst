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
