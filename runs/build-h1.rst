..
   ------------------------------------------------------------------
   build-h1.rst   layout of the repaired RTL from an empty build folder
   ------------------------------------------------------------------

===============================================================
Build h1: layout of the repaired RTL from an empty build folder
===============================================================

1 Build
=======

Commit 5364a72 repairs five defects of fault recovery, error injection
and the ring crossing in both levels, so both levels are laid out again.
A fresh clone of that commit, with an empty build folder, ran
``make tile_seq-views`` and then ``make -j3 -k tile_seq_b-views
kanun_seq_b`` from 20:53 UTC, at the flow's pinned thread counts. The
runs are named tile-h1 (partition), top-h1 (top) and tile-b9 (stepping
B). The partition's stages are listed below.

=================  ========  ==========================================
Stage              Time      Note
=================  ========  ==========================================
Synthesis          70 s
Floorplan to CTS   139 s
Global route       193 s     setup +45.8 ps SS, hold -27.8 ps FF
Detailed route     2,487 s   2 markers
ECO round 1        1,370 s   22 nets over the slew limit, 226 changed
ECO round 2        1,276 s   6 nets, 38 changed
ECO round 3        1,292 s   none over the limit, 6 changed
ECO round 4        1,199 s   none over the limit, 2 changed
Reroute            1,312 s   4 markers left
Final and views    111 s     setup +23.3 ps SS, hold +9.8 ps FF
=================  ========  ==========================================

2 Sign-off of the partition
===========================

``signoff run signoff/tile_seq.toml`` on tile-h1's final database (run
outside ``make signoff``, with the bench of commit 5364a72) passed 26
groups, among them slack, electrical, IR, DRC, equivalence, gate-level
simulation, coverage and mutants, and failed three:

.. code-block:: text

   FAIL  lvs          fail shorts: 2 shorts: VSS to mouth_net_14565_359, VDD to mouth_net_14553_345
   FAIL  routing      fail rules/Short/M4: 4 ... VDD and mouth_net_14553_345 at 50.779 66.540 um,
                      VSS and mouth_net_14565_359 at 50.803 69.996 um
   FAIL  clocks       fail port_skew/func/SS/core_clk: 0.084934 ns (at most 0.0625),
                      u_west.dma_data_q[15]$_DFF_P_/CLK at 0.3823, mean 0.2973; 66 of 949 port registers over
                      fail slew/func/TT: 127.32 ps (at most 60), u_seq_a/decode_command[23]$_DFF_P_/CLK;
                      78 of 2923 pins over

Shorts. Two nets from the channel-mouth buffers of bank B to input pins
on the east edge of its data macro reach their pins at 66.5 and 70.0 um
with a V4 via inside the macro's edge, on its M4 supply pins. Both
markers were already in the detailed route's report (2 markers), stayed
through all four ECO rounds, and the reroute stage, which routes marked
nets again from new guides, ended with the same nets shorted. Commit
708b0e5 has the reroute stage block the layer above each macro pin of
such a net for 0.4 um into the macro while it routes the net again, so
that the pin is reached along M4 from the channel, and removes the
blockages before it writes the database. Run on a copy of tile-h1's
last ECO database, outside the build, the stage blocked M5 over
``wd_in[96]`` and ``wd_in[108]``, and its detailed route went from 52
markers after the first pass to none:

.. code-block:: text

   reroute: 2 nets with violations: mouth_net_14565_359 mouth_net_14553_345
   reroute: M5 blocked over u_bank_b.u_data.u_macro/wd_in[96] of mouth_net_14565_359
   reroute: M5 blocked over u_bank_b.u_data.u_macro/wd_in[108] of mouth_net_14553_345
   reroute: 0 violations after the route

Clocks. The tree's wiring was read on the final database, with the
flow's extraction at TT:

* The level-3 net ``clknet_3_4__leaf_clk_core_regs`` has 154 um of wire
  (57 um on M4, 94 um on M5) to eleven loads along the west edge. The
  inputs of its leaf buffers see 230 to 270 ps of slew, and the leaf of
  the west port registers (``clkbuf_leaf_8``) takes 145.9 ps, so those
  registers are clocked 85 ps after the mean. This is the port skew.
* Five leaves in the sequencer fences (``clknet_leaf_28`` to ``_32``)
  run mostly on M3 (``clknet_leaf_30``: 72 of 92 um), and give the 78
  register clock pins over 60 ps.

Neither net changed after the detailed route. The ECO rounds already
split slow clock leaves at the top, by a copy of the leaf driver for its
far sinks. Commit b21e863 let a round also split the driver of a tree
buffer whose input is over the bound, and turned the split on for the
partition at 60 ps. The partition's rounds were started again from
tile-h1's routed database with it, and the tree fell apart:

=========================  ==============  ==============  ==============
Figure                     Round 1         Round 2         Round 3
=========================  ==============  ==============  ==============
Drivers split by it        14              14              not run
Setup SS, before it        +23.6 ps        -148.4 ps       -522.2 ps
Hold FF, before it         -41.5 ps        -130.0 ps       -95.2 ps
Clock arrival SS, before   297.5 ps        350.1 ps        388.8 ps
=========================  ==============  ==============  ==============

Each copy adds a stage to some branches and not to their neighbours, so
the skew grows where the slew falls, and each round found as many drivers
to split as the one before. The run was stopped after round 2 and the
change taken out again (commit 25572f1). The port skew and the clock-pin
slew stay open. The tree has to be built with shorter branches at the
clock tree stage, where the wiring is still estimated, and judged at
global route.

Four settings of the tree stage were then tried on copies of tile-h1's
placed database, outside the build, each through the clock tree and
global route stages (about 7 minutes on four threads). A short script
after global route read, at SS with the global route's parasitics, how
far the 475 west and east port registers' clock arrival lies from the
mean of all registers, and the worst slew at tree buffer inputs and at
register clock pins. The unchanged stage gave the same reports as
tile-h1, and its port figure (82.6 ps) is close to sign-off's 84.9 ps, so
global route predicts the port skew.

======================================  ==========  ===========  ============
Tree stage setting                      Port (ps)   Tree (ps)    Pins (ps)
======================================  ==========  ===========  ============
As in tile-h1                           82.6        266.2        170.9
repair_clock_nets -max_wire_length 50   80.8        238.1        113.8
-distance_between_buffers 40            77.3        296.1        175.9
Cluster diameter 30 um, distance 60     31.4        107.6        190.2
Diameter 20 um, size 10, distance 60    40.7        122.9        276.5
======================================  ==========  ===========  ============

Setup and hold at global route were met in every trial (setup +45.8 to
+51.9 ps at SS, hold +11.6 to +14.8 ps at FF), where the unchanged stage
had hold at -27.8 ps at FF.
A cluster diameter of 30 um with a buffer every 60 um brings the port
registers within the 62.5 ps bound, but no setting brought the register
clock pins near 60 ps at SS: the slow ones sit on a few leaves (46 to 48
and 52 in the last trial). Those leaves are the next thing to read. No
tree setting is committed yet.

3 Stepping B
============

The stepping B patch stage (tile-b9) stopped at its netlist comparison:

.. code-block:: text

   eco: 0 unnamed registers paired by their data input
   eco: changed  D:u_bank_ctrl.sts_fill_open
   eco: changed  D:u_bank_ctrl.swap_ready
   ...
   Error: tile_seq_b.tcl, 102 eco: the new netlist drops CLK:unnamed:base:_2894_

The base and stepping B syntheses each have two unnamed registers of the
fill state in the partition's own module, whose outputs feed only
``sts_fill_open`` and ``swap_ready``. Synthesis built their data inputs
differently in the two netlists, so the structural pairing failed, and
the two registers counted as dropped and added. Commit 490c173 pairs the
registers left over by the value of their data input over the random
patterns. Run alone on the two synthesized netlists, the comparison then
paired both, found one changed endpoint (``u_east.tile_rd_valid``), six
new refusal registers and nothing dropped. The patch stage was started
again and was routing when it was stopped, because the base partition
changes again (section 2).

4 Top
=====

The top (top-h1) was built on tile-h1's views up to global route as a
trial, since those views will change. Its slack, from the flow's own
reports, is listed below.

=================  ==============  ==============
Stage              Setup SS        Hold FF
=================  ==============  ==============
Clock tree         -127.9 ps       -16.1 ps
Global route       -239.7 ps       -24.7 ps
=================  ==============  ==============

The worst path runs from ``u_disp_a/checkpoint_record[19]`` through the
dispatcher compare into ``u_fault_collector/first_fault[9]``, the same
path that limited build g1's top. Two things make it worse here: the
launching register is clocked 198 ps after the capturing one, with
175.7 ps on one trunk wire of the tree (``clkbuf_1_0_0_clk_core`` to
``clkbuf_1_0_1_clk_core``), and an INVx1 in the path drives 46 fF with
739 ps of slew. The top's detailed route was stopped at 00:16 UTC, since
its views will change, and its threads went to a trial of the reroute
stage (section 2). The top is laid out again on the partition's final
views.

5 Partition with the reroute's blockage
=======================================

The partition's ECO rounds, its reroute with the blockage of commit
708b0e5 and its final stage were run once more from tile-h1's routed
database at commit 25572f1 (run tile-h2). The rounds gave the same
databases as tile-h1's, and the reroute ended clean:

.. code-block:: text

   reroute: 2 nets with violations: mouth_net_14565_359 mouth_net_14553_345
   reroute: M5 blocked over u_bank_b.u_data.u_macro/wd_in[96] of mouth_net_14565_359
   reroute: M5 blocked over u_bank_b.u_data.u_macro/wd_in[108] of mouth_net_14553_345
   reroute: 0 violations after the route

The flow's final figures equal tile-h1's (setup +23.3 ps SS, hold +9.8 ps
FF). ``signoff run signoff/tile_seq.toml`` on it passed routing and LVS,
whose pending rows it then asked to remove, and every other group but
clocks, which is unchanged (port skew 84.9 ps at SS, clock-pin slew
127.3 ps at TT) and stays pending.

6 State
=======

=====================================  ===================================
Item                                   State
=====================================  ===================================
Partition                              final views, run tile-h2
Partition sign-off                     clocks open, the rest passes (h2)
Stepping B partition and top           not run on a final base
Top                                    trial on tile-h1's views
Flat timing, IR sum, own checks        not run
Hand-off views                         not run
=====================================  ===================================
