..
   ------------------------------------------------------------------
   tile_seq-r4.rst   partition clock tree rework and second sign-off
   ------------------------------------------------------------------

================================================
Run tile-r4: clock tree rework and sign-off
================================================

1 Causes taken from run tile-r3
===============================

The sign-off run of tile-r3 failed port skew (75.0 ps against 62.5 ps)
and clock-pin slew at TT (65.9 ps against 60 ps). A timing report of
``u_west.dma_data_q[2]`` on the tile-r3 database showed where the time
went:

.. code-block:: text

   Fanout   Cap   Slew   Delay    Time   Description
        2  17.98 148.70   62.33   62.33 ^ clk_core (in)
       11  47.30  74.86   79.47  356.67 ^ clkbuf_3_5__f_clk_core_regs/Y
        6  35.61  55.88   85.95  442.63 ^ clkbuf_leaf_25_clk_core_regs/Y

The leaf that drives the register carried the clock pin of tag A, and
the leaf of ``u_west.ctl_check_q[5]`` that of tag B. Each SRAM clock pin
is 25 fF in the macro's Liberty, as much as a leaf of registers, and the
CTS stage had joined it straight to the nearest leaf. The clock port
itself, driven by the specification's BUFx2, reached the first tree
buffers with a 149 ps edge.

2 Changes
=========

The changes below went into the partition's flow (commit 5beebb9).

=====================================  =====================================================
Change                                 Reason
=====================================  =====================================================
One BUFx12f for each SRAM clock pin,   keeps 25 fF off the register leaves
fed from the net above its leaf
BUFx12f beside the clock port          the port's BUFx2 drove the wire to the tree
Hold round with ``scan_en`` free at    shift hold was -83.9 ps, since func.sdc holds the
CTS and global route                   enable and hid its paths
Setup margin 30 ps, hold margin 15 ps  routing took 33 ps of setup and 28 ps of hold
Slew repair with a 20% margin before   183 pins over the slew limit after routing
global route, on placement estimates
Tile pins one to every three M6        the top's global route overflowed at the pin field
tracks, within 40 um of the corner
Views without driving cells            write_timing_model counts them into the input arcs
=====================================  =====================================================

The slew repair first ran on global-route parasitics with a 25% margin.
There the resizer reroutes each net it changes, and the run stopped
twice, once with ``[ERROR GRT-0232] Routing congestion too high`` and
once with ``[ERROR GRT-0183] Net issue_command_a\[7\]: heap underflow
during 3D maze routing``. It now runs before the global route.

A first placement of a macro clock buffer at its pin put the command
buffer's two buffers in its halo, next to copy A's fence, and
legalization moved them 54 um away. They are now placed 1.5 um outside
the halo, where the fence takes them.

3 Figures
=========

The figures of the stages are listed below, from the stage reports in
``build/tile_seq/reports/``.

========================  ======  ==============  =============  ==================================
Stage                     Cells   Setup WNS (SS)  Hold WNS (FF)  Other
========================  ======  ==============  =============  ==================================
placement (tile-p4)       14,562  -15.5 ps ideal  n/a            53.4%, SLVT 12.1%
clock tree (tile-c4)      16,839  +37.5 ps        +5.2 ps        1,604 hold buffers
global route (tile-g4)    17,208  +33.2 ps        +8.3 ps        0 overflow, 1,898 hold buffers
detailed route (tile-r4)  17,208  -5.4 ps         +4.4 ps        1 router marker, 37 min
========================  ======  ==============  =============  ==================================

The placed setup of -15.5 ps (against +8.6 ps in tile-p3) follows the
moved tile pins. One hold buffer stands before an SRAM input.

4 Sign-off
==========

The whole ``signoff run`` gave SIGNOFF FAIL with 22 checks passing.
Clocks now pass, and so do hold in both modes and the shift paths.

==================  =====================================  ===========================================
Item                tile-r3                                tile-r4
==================  =====================================  ===========================================
Port skew SS        75.0 ps (limit 62.5), 11 registers     55.9 ps, 0 of 947 registers over
Clock-pin slew TT   65.9 ps (limit 60), 3 pins             36.1 ps
Setup SS            -54.9 ps, 3 endpoints                  -5.4 ps, 2 endpoints (credit to issue valid)
Hold FF             -18.6 ps, 7 endpoints                  +6.1 ps
Hold, shift mode    -83.9 ps                               +6.1 ps
Slew SS             412 ps, 183 pins                       392 ps, 30 pins
Router markers      2 (data B ``rd_out[37]``)              1 short (data B ``rd_out[19]``, M4)
IR drop VDD         0.376%                                 0.613% (limit 0.6%)
==================  =====================================  ===========================================

The tool's lines for the new failure were:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 360 s
           fail drop/VDD: 0.61343 % (at most 0.6), 4.29 mV at clkbuf_macro_5 (73.224, 105.3)

Only eight instances lie below 0.6%, all in the row beside the command
buffer where its two clock buffers stood side by side at the row's west
end, next to the macro halo and 2.7 um from the nearest M5 strap. The
remaining slew misses are scan connections from a flop's QN output to
the next SI and nets from the channel mouth buffers, all longer after
routing than the placement estimate.

5 Run tile-r5
=============

Run tile-r5 took one clock buffer for each macro rather than each pin,
placed 2.5 um beyond the halo, a setup margin of 45 ps and a slew margin
of 35%. Its first global route ended at -29.0 ps, on the reset's tree
into copy A's clock gate enables, which the incremental route after
repair had lengthened. Global route now repairs setup once more after
that route, without removing buffers (which would undo hold repair),
and ended at +45.6 ps. Routing took 26 minutes and left no marker, but
the extracted setup came out at -6.7 ps, on copy A's select path into
``u_cmp/issue_valid`` through an OAI21x1 driving 15 fF across the gap.

The final stage now ends with an ECO of threshold swaps
(``flow/scripts/vt_swap.tcl``). The R, L and SL flavours of a cell share
their footprint and pins, so a swap changes no wire and the extraction
stays valid. The stage moves the cells of failing setup paths one
flavour faster while fast-corner hold holds, then the drivers of pins
over the slew limit, then the leaf buffers of port registers more than
50 ps behind the mean. A second session applies the list to the routed
database, since extraction drops the router's patches from the first.
The stage's lines were:

.. code-block:: text

   vt_swap: round 1, 14 swaps, setup WNS 43.1 ps, fast hold WNS 12.5 ps
   vt_swap: slew round 1, 24 drivers swapped
   vt_swap: slew round 2, 2 drivers swapped
   vt_swap: 10 clock leaf buffers swapped, port registers within 52.5 ps of the mean at SS

The sign-off runs on tile-r5 are compared below. The last gave SIGNOFF
OPEN with 26 checks passing and electrical, which is listed in
``signoff/pending``, open.

==================  ====================  ====================  ==========================
Item                tile-r4               tile-r5, 14 swaps     tile-r5, 50 swaps
==================  ====================  ====================  ==========================
Setup SS            -5.4 ps               +43.1 ps              +43.1 ps
Hold FF             +6.1 ps               +12.5 ps              +12.5 ps
Port skew SS        55.9 ps               65.0 ps (9 over)      52.5 ps
Clock-pin slew TT   36.1 ps               40.0 ps               40.0 ps
Slew SS             392 ps, 30 pins       492 ps, 44 pins       477 ps, 17 pins
Router markers      1                     0                     0
IR drop VDD         0.613%                0.416%                0.416%
Verdict             FAIL, 22 passed       FAIL, 23 passed       OPEN, 26 passed
==================  ====================  ====================  ==========================

The remaining slew misses lie on nets from the channel mouth buffers and
on a few scan connections, whose drivers are already of the fastest
flavour or too weak for the wire. They need buffers, so a slew ECO with
an incremental reroute follows the route (``make tile_seq-eco``).

6 Run tile-e6: slew ECO
=======================

``make tile_seq-eco`` extracts the routed partition in a session of its
own, repairs slew with a 10% margin (58 violations, 51 buffers), holds
every cell whose master is unchanged during legalization and reroutes
the 101 changed nets. The reroute took 14 minutes and left no marker.
The final stage then chose 12 setup swaps, 2 slew swaps and 10 clock
leaf swaps. The whole sign-off gave SIGNOFF OPEN with 26 checks passing:
setup +20.1 ps at SS, hold +12.5 ps at FF, port skew 58.7 ps, clock-pin
slew 40.0 ps, IR 0.414%, no router marker, and 2 pins over the slew limit
(393 ps on ``mouth_buffer_9660_307/A``, 375 ps on ``_2161_/A``), which
stand in ``signoff/pending``.
