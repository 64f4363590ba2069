..
   ------------------------------------------------------------------
   kanun_seq-r5.rst   top level routed on the routed partition
   ------------------------------------------------------------------

==============================================
Runs top-a4 and top-p5 to top-r5: routed top
==============================================

1 Tile pin congestion
=====================

Runs top-p2 and top-p3 ended global routing with 2,906 and 2,859
overflows, nearly all on M6 at the partitions' south-east corners, where
190 tile pins shared 18.2 um of the east edge. Each of those wires runs
west on M6 until it finds an M7 track down to the strip, so every gcell
row of the pin field carried about as many wires as its M6 tracks.

The partition's tile pins now take one M6 track in three (36.5 um of the
east edge, run tile-p4), and the top was placed again on views of that
placed partition for an analysis route (run top-a4), with a layer
adjustment of 0.1 on M6 and M7. The tool's summary lines were:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6              824078         50623            6.14%             1 /  1 / 57
   M7             1504146        182623           12.14%             1 /  2 / 29
   Total          4438094        709409           15.98%             4 /  6 / 97

The remaining overflow lay in two places. At each pin field, gcells with
a capacity of 3 and a usage of 4 ran along the rows where the top's M6
straps crossed the field. At the west mouth of the strip between
``u_tile2`` and ``u_tile1``, the lower descriptor SRAM reached 9.5 um
into the strip and left a gap of 1.6 um. The top's M6 straps now stop
16 um short of the east edge over each pin field (60 straps cut back,
252 vias removed), since the partitions' M5 straps there are still fed
by the M6 straps above the field, and the SRAM's top edge stays 1 um
below the strip. With the straps cut back alone, the analysis route gave
82 overflows.

2 Run top-p5: placement
=======================

Run top-p5 placed the top on the views of the routed partition (run
tile-r4) with all three changes. Setup WNS at SS is +154.8 ps with ideal
clocks, on 18,454 placed cells (16.9% SLVT). The project's floorplan
check passes all 27 verdicts.

3 Run top-c5: clock tree
========================

The tree builder reads each partition's clock tree path from its
Liberty view (250.8 to 358.7 ps at SS) and delays the register tree to
match, so the mean arrival at the spine's registers is 639 ps at SS and
364 ps at FF. Each spine SRAM has its own clock buffer, and each clock
port a BUFx16f beside it, as in the partition. The balance, from
``reports/cts_balance.txt``, is listed below. The offset is the
partition's registers (clock pin plus model path) against the spine's
mean.

========  =================  ==================  ====================
Corner    Spine min to max   Partition offsets   Spine spread
========  =================  ==================  ====================
SS        594 to 730 ps      -15.1 to +20.0 ps   136 ps
FF        337 to 431 ps      +19.4 to +45.2 ps   94 ps
========  =================  ==================  ====================

The first tree stage let the hold round with ``scan_en`` free break
setup, and it put delay cells on the path from ``dma_valid`` into
``u_dma_steer`` (setup -70.5 ps at SS). That round now keeps setup. The
registers of ``u_dma_steer`` sit on a leaf of 19 sinks whose buffer
takes 77 ps at FF, about 60 ps behind the mean, so the short path from
``dma_valid`` to ``head_tile[0]`` fails hold while the long one to
``ready`` needs all its setup. Trials with ``-balance_levels`` and with
smaller sink clusters (16 sinks, 30 um) did not narrow the spine's
spread.

4 Run top-g5: global route
==========================

Global routing of top-g5 ended with no overflow on any layer, inside or
outside the pin fields. Repair before the route runs on placement
estimates, since the resizer's reroute of changed nets had stopped the
partition's flow (GRT-0183). After timing repair, a last step puts delay
cells straight at the pins of hold endpoints that repair left, where
their setup slack allows; it placed 2 and left ``u_dma_steer.ready``
(50.7 ps short of hold with no setup to spare).

======================  ========  ==============  =============
Stage                   Cells     Setup WNS (SS)  Hold WNS (FF)
======================  ========  ==============  =============
placement (top-p5)      18,454    +154.8 ideal    n/a
clock tree (top-c5)     n/a       +1.4 ps         -54.5 ps
global route (top-g5)   21,333    -14.5 ps        -38.9 ps
======================  ========  ==============  =============

5 Run top-r5: detailed route and final
======================================

Detailed routing of top-g5 on four threads took about 2 hours 50
minutes, with 7,834 violations in the first optimization pass, 1,579
after it and 12 at the end, all at the partitions' east edges. The
final stage's threshold swaps found every round would break fast-corner
hold (-26.9 ps) and took them back, so the top has no swaps. The
extracted figures of the flow were setup -53.3 ps at SS and hold
-20.3 ps at FF on 21,333 cells.

6 Sign-off and flat timing
==========================

The whole ``signoff run`` of the top gave SIGNOFF FAIL with 19 checks
passing, DRC, equivalence, gate-level simulation, power, coverage and
mutants among them. The partition's views used were those of run
tile-e6. The tool's lines for the failing checks were:

.. code-block:: text

   fail setup/func/SS: -0.057027 ns (at least 0), dma_tile[0] to u_dma_steer.head_tile[0]$_DFF_P_/D; 8 of 8801 endpoints miss
   fail port_skew/func/SS/core_clk: 0.067695 ns (at most 0.0625), ... 12 of 253 port registers over
   fail slew/func/TT: 117.22 ps (at most 60), u_ctl_retime3/fault_kind[2]$_SDFF_PN0_/CLK; 42 of 3671 pins over
   fail shorts: 6 shorts: net264 to net345, net368 to net374, net268 to net531, net272 to net717, net883 to net889 and 1 more
   fail rules/Metal_Spacing/M4: 8 in .../routing/violations.txt: inst:u_tile0 and net382 at 117.011 468.204 um ...
   fail drop/VDD: 3.5826 % (at most 2.4), 25.1 mV at u_tile3 (72.312, 80.256)
   fail drop/VSS: 3.6877 % (at most 2.4), 25.8 mV at u_tile2 (72.12, 229.627)

Each failing item stands in ``signoff/pending`` with its figure. The
causes read so far are these. The setup and hold misses are the
``u_dma_steer`` leaf of section 3. The routing markers and the shorts
lie where the top's M4 wires to the strip ports meet the partitions'
east edge at x = 117.0 um, and the partition abstract there needs a
keep-out for the top's wires or the ports must move off M4. The static
drop is highest over the partitions' macro rows, so the bump feed of
the specification's model is not enough with the strap widths used; it
was not analysed further. The structure and crossing items need entries
for the ring's lockup latch, a constant fault code bit and the ring
handshake. Flat timing (``make flat-timing``) fails at every mode and
corner: in ``func`` setup -53.3 ps at SS and hold -33.6 ps at FF, and in
``shift`` hold down to -451 ps at SS on 287 endpoints across the
partition boundary, where the partition's scan inputs are timed against
the top's late clock. The IR sum is 4.00% on VDD and 4.04% on VSS
against 3%.

7 Not run
=========

No ECO was run on the top, and the shift-mode hold across the partition
boundary, the east-edge markers and the drop were not worked on.
