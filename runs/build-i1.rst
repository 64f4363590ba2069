..
   ------------------------------------------------------------------
   build-i1.rst   clock trees of both levels, partition laid out again
   ------------------------------------------------------------------

=====================================================
Build i1: clock trees of both levels, repaired RTL
=====================================================

1 Partition clock tree
======================

Build h1 left the partition's clocks group failing (port skew 84.9 ps
at SS against 62.5 ps, clock-pin slew 127.3 ps at TT against 60 ps).
The tree stage was tried again on copies of tile-h1's placed database,
outside the build, through the clock tree and global route stages. A
short script read, at SS on the global route's parasitics, how far the
475 port registers' clock arrival lies from the mean of all registers,
and the worst slew at tree buffer inputs and at register clock pins.

The slow register clock pins all sat on leaves of the copy A fence,
whose leaf buffers stood at the foot of the fence, 20 to 70 um from their
registers. In the trial with a 30 um cluster diameter:

.. code-block:: text

   LEAF clknet_leaf_16_clk_core_regs  fo 30 maxslew 158.0 drv at 74.662 51.435  sinks bbox 72 104 76 119 grp copy_a
   LEAF clknet_leaf_17_clk_core_regs  fo 30 maxslew 164.1 drv at 80.332 51.165  sinks bbox 76 100 81 119 grp copy_a
   LEAF clknet_macro_4                fo  1 maxslew 238.2 drv at 75.472 51.705  sinks bbox 71 105 71 105 grp copy_a

The cause is the macro-row rule of the repair stages
(``flow/scripts/row_crossings.tcl``). A clock net with terminals on both
sides of a macro had every tree buffer on it moved below the macro row,
the loads included. The parent nets of these leaves reach across the
macros, so their leaf buffers, which are the parent's loads, went down
to the row's foot, and each leaf net then ran the height of the fence.
The rule now moves only the tree buffer that drives such a net. Its
loads stay at their registers, and the long wire becomes the single
input of each leaf buffer. Tree wires lengthened that way get a buffer
every 50 um (``repair_clock_nets -max_wire_length 50``).

======================================================  ==========  ===========  ============
Tree stage setting (global route, SS)                   Port (ps)   Tree (ps)    Pins (ps)
======================================================  ==========  ===========  ============
As in tile-h1                                           82.6        266.2        170.9
Diameter 30 um, distance 60 um (build h1's best)        31.4        107.6        190.2
As in tile-h1, macro-row rule moves drivers only        87.5        280.9        62.1
Diameter 30, distance 60, drivers only                  46.1        197.8        62.7
Diameter 30, distance 60, drivers only, wires 50 um     23.7        108.7        60.7
======================================================  ==========  ===========  ============

The last row is committed (commits 1a21626 and 99d82e5). The build's
own tree and global route stages, at the flow's eight threads, gave the
same figures as the trial at four (17,128 cells, setup +53.6 ps at SS,
hold +12.2 ps at FF).

2 Partition layout and sign-off
===============================

The partition was laid out again from its floorplan at commit 99d82e5
(run tile-i1), in the clean checkout whose build folder held tile-h1's
synthesis. Its stages are listed below.

=================  ========  ==========================================
Stage              Time      Note
=================  ========  ==========================================
Floorplan to CTS   149 s     placement equal to tile-h1's
Global route       176 s     setup +53.6 ps SS, hold +12.2 ps FF
Detailed route     2,035 s   0 violations
ECO round 1        1,651 s   32 nets over the slew limit, 251 changed
ECO round 2        1,113 s   9 nets, 35 changed
ECO round 3        1,159 s   none over the limit, 4 changed
ECO round 4        47 s      nothing to change
Reroute            6 s       no net with a marker
Final and views    84 s      setup +39.5 ps SS, hold +11.0 ps FF
=================  ========  ==========================================

``signoff run signoff/tile_seq.toml`` on tile-i1 passed every group of
the design but two. Clocks failed only on the pending row that still
named it, and record failed because setup at SS (+39.5 ps) lies more
than 25 ps from release 1.0's recorded +13.9 ps:

.. code-block:: text

   FAIL  clocks       10 of 11 items passed, 551 s
           fail pending/*: nothing fails under the pending row tile_seq:clocks: remove the row
   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.039519, recorded as 0.013861 (within 0.025)

=========================  ==============  ==============  ==========
Figure (sign-off)          tile-h2         tile-i1         Limit
=========================  ==============  ==============  ==========
Setup, func SS             +23.3 ps        +39.5 ps        0
Hold, func FF              +9.8 ps         +11.0 ps        0
Port skew, func SS         84.9 ps         51.2 ps         62.5 ps
Clock-pin slew, TT         127.3 ps        45.7 ps         60 ps
IR drop                    n/a             0.494%          0.6%
=========================  ==============  ==============  ==========

The flow's own extraction of the first ECO round read the port
registers 28.9 ps from the mean at SS and the register clock pins at
45.8 ps at TT.

With the row taken out of ``signoff/pending`` (commit 36cca0a), the run
was repeated with ``--record``, which wrote tile-i1's figures into
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS tile_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition's own checks on the final database (``make
tile_seq-checks-final``) passed: constraints in both modes (6 and 6),
the partition check (45) and the copy-register check (3).

3 Top clock tree
================

Top-h1 missed setup by 239.7 ps at global route, on a path whose launch
was 198 ps late behind a 176 um trunk wire. That wire came from the tree
stage's clock-pin slew pass, which split a strongest driver in two and
put the copy at the middle of its far sinks. The tree stage was tried
on copies of top-h1's placed database and tile-h2's views, outside the
build. Its report of the partitions' balance gives the spread of the
spine registers' clock arrival at SS.

=============================================  ================  ==========  ==========
Tree stage setting (clock tree stage)          Spine (ps, SS)    Setup SS    Hold FF
=============================================  ================  ==========  ==========
As in top-h1                                   589 to 876        -127.9 ps   -16.1 ps
Diameter 30, distance 60, split leaves only    591 to 1,004      -77.2 ps    -178.3 ps
Same, no split                                 591 to 798        -142.1 ps   -25.7 ps
Same, wires buffered every 50 um               614 to 861        -104.3 ps   -18.2 ps
Leaf buffers moved to their sinks              579 to 807        -145.9 ps   +7.3 ps
=============================================  ================  ==========  ==========

Splitting only leaf drivers still made copies of copies (42 drivers over
the bound after four passes, up from 23). With no split at all, a leaf
buffer (``clkbuf_leaf_16_clk_core_regs``) still stood at 153 um while
its registers in the DMA steering sat at 300 um, and those registers
were clocked 920 ps late. The builder stands a leaf buffer at a branch
point of its tree, and on the 597 um spine that point can be far from
the leaf. The last row moves each leaf buffer that stands more than
20 um from the middle of its sinks to that middle (ten of them), and
``-balance_levels`` changed nothing on it. Two settings went on to
global route:

=============================================  ===================  ==================
Global route after repair                      Setup SS             Hold FF
=============================================  ===================  ==================
Top-h1                                         -239.7 ps            -24.7 ps
Wires buffered every 50 um                     -165.0 ps            +6.1 ps
Leaf buffers moved to their sinks              -41.8 ps             +8.1 ps
=============================================  ===================  ==================

The last one is committed (commit 440b39f). Its worst path runs from
``scan_in[2]`` into ``u_tile0``, with the partition model's 172 ps of
setup at the pin.

4 Top on the partition's views
==============================

The top (run top-i1) was laid out on tile-i1's views from its floorplan
at commit 440b39f. Six leaf buffers moved to their sinks, and two tree
buffers stayed over the 75 ps bound at their largest size. The spine's
registers are clocked from 557 to 835 ps at SS, and the partitions'
registers 23 to 57 ps before the spine's mean.

=================  ========  ==============  ==============
Stage              Time      Setup SS        Hold FF
=================  ========  ==============  ==============
Placement          286 s     n/a             n/a
Clock tree         678 s     -70.7 ps        +7.1 ps
Global route       1,062 s   +1.9 ps         +7.9 ps
=================  ========  ==============  ==============

Global route ended without overflow. Build g1's top had +8.1 ps at the
same stage (top-f1). The detailed route took 4,796 s and ended with no
violation. With its extraction the routed top had setup -37.1 ps at SS
(TNS -541.9 ps) and hold -7.3 ps at FF, where top-m1 had -5.5 ps and
-10.9 ps.

A short script then read the port registers of the routed top, with its
extraction at SS: the registers that an input port's timed paths reach,
resets left out, against the mean of the 3,500 core registers. The 137
DMA steering registers behind one clock gate were clocked up to 93.8 ps
after the mean (826.1 ps against 732.3 ps), where sign-off allows
62.5 ps. The tree stage had put delay buffers ahead of that gate and of
most others, and the gated branches came out late. The first ECO round
was stopped and the tree stage changed once more (commit e3ed80e): a
gate whose registers lie more than 30 ps after the mean takes its clock
from one tree level up, three passes, and tree buffers left without a
load are removed (18). Trials on top-i1's placement and tile-i1's views:

=============================================  ==========  ==========  ===========
Tree stage, gated branches                     Setup SS    Hold FF     Port (ps)
=============================================  ==========  ==========  ===========
As in top-i1 (tree stage)                      -70.7 ps    +7.1 ps     100 to 114
Two passes, bound 35 ps (tree stage)           -35.9 ps    +7.4 ps     72.5
Three passes, bound 30 ps (tree stage)         -24.6 ps    +7.6 ps     64.2
Three passes, bound 30 ps (global route)       +0.8 ps     +10.0 ps    n/a
=============================================  ==========  ==========  ===========

The port column is the script's worst deviation on placement estimates.
It is not sign-off's measure, which on the partition read 51.2 ps where
the same kind of script read 28.9 ps, so the top's port skew stays at
risk until its sign-off run. The top was started again from its tree
stage at commit e3ed80e (run top-i2).

Top-i2's tree stage gave the trial's figures (setup -24.6 ps at SS, hold
+7.6 ps at FF). Its global route, on eight threads and with the 18
buffers removed, ended at setup -19.4 ps at SS (TNS -94.3 ps) and hold
+1.3 ps at FF, 20 ps worse than the trial's +0.8 ps. The worst paths run
from the core reset's synchronizer (``u_reset.u_core_sync.stage2``),
through two hold buffers of 280 ps at its root and the synchronous
reset's buffer tree, into the enables of the fault collector's clock
gates, which now take their clock one level earlier. The spine's
registers are still clocked from 557 to 842 ps at SS, and that spread
sets hold against setup on such paths. The ECO rounds and the final
stage's threshold swaps repair setup after the route, as in build g1
(top-m1: -26.9 ps after its first round, +20.3 ps at the end).

Read at FF on top-i2's global route database with placement estimates,
the synchronizer is clocked at 306 ps and the DMA steering registers at
465 ps, and the two hold buffers at the synchronizer's output serve
those registers. Raising that gate gained little, because the levels
above it are short wire buffers. The DMA steering's gate is the branch
to shorten next, for example by copies of the gate that drive its leaf
buffers directly, before the top's port skew and these reset paths can
be settled. One trial of that kind, outside the build on top-i1's
placement, replaced the root buffer of each gate still more than 30 ps
late by copies of the gate, one for every four leaf buffers, placed at
their middle (eight gates, eleven copies). The tree stage's setup went
from -24.6 ps to -0.6 ps at SS, but the DMA steering registers came
95.2 ps after the mean on placement estimates, later than without the
copies (64.2 ps), so the copies are not taken into the flow.

Top-i2's detailed route took 3,294 s and ended with no violation. With
its extraction the routed top had setup -40.7 ps at SS (TNS -236.0 ps)
and hold -13.2 ps at FF, and the port script read the DMA steering
registers 63.5 ps after the mean at SS (782.3 ps against 718.7 ps),
where top-i1 had 93.8 ps.

That script takes the mean over the core registers alone. Read again
with the mean that the constraint helper of the sign-off tool gives
(its clock arrivals of all 3,493 clock pins of ``core_clk``, macros
included, 668.3 ps at SS), the latest port register of the routed top,
``u_dma_steer.head_last``, lies 56.4 ps after the mean at SS and 31.0 ps
at FF, and the earliest, ``u_dma_steer.head_tile[0]``, 35.4 ps before
it. The top's final stage now also moves the leaf buffers of port
registers more than 50 ps late one flavour faster, as the partition's
does (commit a591c57).

5 Top ECO rounds and final stage
================================

The two ECO rounds of top-i2 ran on its routed database with their own
extractions. Each round's detailed route stopped on a pin without an
access point (DRT-1231) at the same register,
``u_fault_collector/tile_corrected_count[3]``, whose scan enable net
(``net6834``) then lost its wires and was routed again in the same
router session. The figures read at the start of each round and the
markers that its route left are listed below.

=================  ========  ===========================  ==========  ==========  =========
Stage              Time      Changes                      Setup SS    Hold FF     Markers
=================  ========  ===========================  ==========  ==========  =========
ECO round 1        6,127 s   2 leaves split, 60 slew      -40.7 ps    -13.2 ps    798
                             buffers, 58 hold buffers,
                             317 nets
ECO round 2        6,505 s   15 slew buffers, 17 hold     -33.1 ps    +3.1 ps     642
                             buffers, 64 nets
=================  ========  ===========================  ==========  ==========  =========

Here the markers do not come from the retry, which build g1's record
supposed for its own second round. The first attempt of round 1 already
had 902 violations after its second iteration and 798 when it stopped in
its third, and the retry came back to that count (799 after its fifth
iteration, 798 at its 24th). Round 2 went the same way (664 before the
stop, 642 at the end). The markers lie in the west spine, most of them
on M1 and M2 between a supply rail and the input pin of a clock gate or
a root clock buffer. The reroute stage read 288 nets from the second
round's markers, most of them root nets of the spine's clock gates,
``clk_core`` and ``clk_ring`` among them, and routed them again from new
guides in a new session. Its violations fell as listed below.

=========  ===========
Iteration  Violations
=========  ===========
0          1,271
1          225
2          132
3          35
4          11
5 and 6    1
7          0
=========  ===========

The reroute took 3,175 s. The final stage (commit 64fe66e) timed the
rerouted database with its extraction and chose one round of 33
threshold swaps on setup paths and 8 on the leaf buffers of port
registers more than 50 ps behind the mean. It takes the port registers
from the timed paths of the core clock's data ports (232 registers),
since the first version of the stage matched them by module name and
also took in registers that touch no port. Its figures are listed
below.

=========================  ==============  ==============
Top, extracted (flow)      Before swaps    After swaps
=========================  ==============  ==============
Setup, func SS             -31.0 ps        +12.4 ps
Setup TNS, func SS         -55.2 ps        0
Hold, func FF              +8.7 ps         +6.2 ps
Port registers, SS         n/a             within 48.2 ps
Mean clock arrival, SS     670.4 ps        670.0 ps
Router markers             0               0
=========================  ==============  ==============

6 Sign-off of build i1
======================

``make -j4 signoff SIGNOFF_CORES=4`` was started in the clean checkout
at commit 64fe66e once the top's final stage had ended. Every stage was
already built, so the run went straight to the sign-off items. Both
partition revisions ended in SIGNOFF PASS, and the top failed on its
clocks group alone:

.. code-block:: text

   SIGNOFF PASS tile_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tile_seq_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL kanun_seq (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  clocks       13 of 16 items passed, 1228 s
           fail port_skew/func/SS/core_clk: 0.10783 ns (at most 0.0625), u_fault_collector/si_fault_code[4]$_SDFFE_PN0P_/CLK at 0.5622, mean 0.67; 17 of 253 port registers over
           fail port_skew/func/TT/core_clk: 0.077136 ns (at most 0.0625), u_fault_collector/si_fault_code[4]$_SDFFE_PN0P_/CLK at 0.4103, mean 0.4875; 17 of 253 port registers over
           fail port_skew/func/FF/core_clk: 0.065356 ns (at most 0.0625), u_ctl_retime3/scrub$_SDFF_PN0_/CLK at 0.4493, mean 0.3839; 1 of 253 port registers over

The top's figures are compared below with those of release 1.0.

=========================  ==============  ==============  ==========
Figure (sign-off)          top-m1          top-i2          Limit
=========================  ==============  ==============  ==========
Setup, func SS             +20.3 ps        +29.9 ps        0
Hold, func FF              +3.3 ps         +5.5 ps         0
Port skew, func SS         52.2 ps         107.8 ps        62.5 ps
Clock-pin slew, TT         51.1 ps         51.0 ps         60 ps
Static IR drop             1.834 %         1.825 %         2.4 %
Router violations          0               0               0
Cells in the final DB      21,850          23,013          28,000
=========================  ==============  ==============  ==========

The port registers that fail are early, not late. The final stage
pulled the late DMA steering registers within 48.2 ps of the mean, but
it only speeds up late leaves. Its own list of port registers (232)
took the first pin of each path to an output port as the launching
register, but a path's pins run from its end, so no register that
feeds an output port was in it, and sign-off counts 253. Commit a258eda
takes the launching clock pin of every path to an output port, which
gave 252 registers on a copy of the first round's database, the
safety island's output registers among them. A script
read the capture clock of ``u_fault_collector/si_fault_code[4]`` on the
final database at SS: its clock gate (``u_fault_collector/_5740_``)
hangs on the leaf buffer ``clkbuf_leaf_14_clk_core``, behind seven of
the tree's delay buffers, and sign-off reads the register's clock at
562 ps against the mean of 670 ps. The same read put the fault collector's
record registers, which touch no port, at up to 124 ps before the mean.
The tree stage balances these gated branches against the mean only
from the late side. Raising their clock arrival needs a change of the
top's tree (a gated branch whose registers are early by more than a
bound takes its clock from a later leaf) or a routed ECO of the clock
nets, either followed by the top's ECO rounds and reroute, about five
hours of runs. Neither was made in this build.

Flat timing of both levels passed in both modes at all three corners:

.. code-block:: text

   mode   corner  setup WNS     setup TNS  fails   hold WNS      hold TNS  fails  unannotated  verdict
   func   SS           30.0           0.0      0        7.7           0.0      0            0  PASS
   func   FF          306.9           0.0      0        5.5           0.0      0            0  PASS
   func   TT          206.6           0.0      0        7.4           0.0      0            0  PASS
   shift  SS          342.7           0.0      0        7.7           0.0      0            0  PASS
   shift  FF          420.3           0.0      0        5.5           0.0      0            0  PASS
   shift  TT          392.4           0.0      0        7.4           0.0      0            0  PASS

The stepping B top, which is the base top's database on tile-b10's
views, failed on the same port skew (29 checks passed). Every other item
of the run passed, among them the scan shift of all chains, the frozen
checks of both stepping B levels, the own checks of both final
databases and the hand-off views. The IR sum waits in ``make signoff``
for the top's sign-off run and so did not run there. Run afterwards as
``make ir-sum``, it passed:

.. code-block:: text

   rail    partition      top      sum    limit
   VDD        0.424%   1.289%   1.713%    3.00%
   VSS        0.494%   1.825%   2.319%    3.00%

7 Stepping B partition
======================

The stepping B partition (run tile-b10) was made on tile-i1's final
database by ``make tile_seq_b-views``. The patch stage paired the two
unnamed fill-state registers by their data input, found one changed
endpoint (``u_east.tile_rd_valid``) and six new refusal registers, and
copied 19 cells, of which 13 copy logic:

=================  ========  ==========================================
Stage              Time      Note
=================  ========  ==========================================
Patch              2,272 s   38 nets routed
ECO round 1        2,208 s   hold -19.9 ps at FF before, 2 nets changed
ECO round 2        52 s      nothing to change
Reroute            8 s       no net with a marker
Slew stage         1,625 s   one net near the limit, no buffer
Final and views    119 s     setup +39.1 ps SS, hold +11.0 ps FF
=================  ========  ==========================================

``make tile_seq_b-frozen`` passed (macros and supply wires as in the
base) and counted 20 logic cells added, 1 moved, 1 removed and 1
resized. ``make tile_seq_b-scan`` shifted its four chains (730, 735,
733 and 731 flops).

``signoff run signoff/tile_seq_b.toml --record`` on tile-b10 ended in
SIGNOFF PASS (29 checks, frozen and goals among them) and wrote its
figures into ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS tile_seq_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========================  ==============  ==============  ==========
Figure (sign-off)          tile-i1         tile-b10        Limit
=========================  ==============  ==============  ==========
Setup, func SS             +39.5 ps        +39.1 ps        0
Hold, func FF              +11.0 ps        +11.0 ps        0
Port skew                  51.2 ps         51.4 ps         62.5 ps
Clock-pin slew, TT         45.7 ps         45.8 ps         60 ps
IR drop                    0.494%          0.494%          0.6%
ECO cells (goals)          n/a             21              300
=========================  ==============  ==============  ==========

8 Top port registers (run top-i4)
=================================

Run top-i4 is top-i2's rerouted database taken through the new
port-register stage (``make kanun_seq-skew``, ``flow/kanun_seq/skew.tcl``)
and the final stage again, both at commit 5405002. The stage reads the
extraction of the rerouted database and the mean clock arrival of the
sign-off tool's constraint helper, and takes the port registers from
the timed paths of every port but the clocks and resets (300 registers,
among them the scan outputs' last registers, which sign-off counts and
the final stage of build i1 did not). Its plan, timed with the new nets
as ideal wires:

.. code-block:: text

   skew: before, worst port register -108.2 ps from the mean (u_fault_collector/si_fault_code[4]$_SDFFE_PN0P_/CLK); setup -31.0 ps SS, hold 8.7 ps FF
   skew: early branch at u_fault_collector/_5740_/CLK, 15 registers, 15 on ports, -108.2 to -107.5 ps at SS
   skew: 5 delay buffers, port registers 4.8 to 5.4 ps at SS, -1.0 to -0.5 at FF
   skew: early branch at u_desc_load.ready$_DFF_P_/CLK, 1 registers, 1 on ports, -86.7 to -86.7 ps at SS
   skew: 4 delay buffers, port registers 11.4 to 11.4 ps at SS, -6.4 to -6.4 at FF
   skew: late branch at wire6930/A, 11 registers, 1 on ports, 60.1 to 91.4 ps at SS; skips clkbuf_leaf_16_clk_core_regs
   skew: late branch at wire6928/A, 10 registers, 1 on ports, 42.6 to 50.1 ps at SS; skips wire6929

A first trial climbed to the highest branch whose registers were all
early, port registers or not. For the fault code registers that was the
leaf of the fault collector (155 registers), and delaying it broke setup
into the fault collector's clock gates by 68 ps and hold on its scan
connections by 37 ps, so a branch now climbs only while all its
registers are port registers. The reset ports are left out of the
port paths, since their paths end on the reset synchronizers and are
bounded without clock latency (a trial took the synchronizers' leaf as
an early branch). The applied plan added 9 delay buffers, moved two
clock inputs, and the hold repair added 33 buffers for 18 endpoints
(the fault code registers' data and scan inputs). The delay buffers of
the fault collector had to join its fence before legalization, as the
ECO rounds' buffers do; without that the placer found them no site.

The stage's detailed route stops after three iterations, since the
routed top loaded afresh shows the router a few hundred spacing markers
between the rails and clock nets with the root's non-default rule in
the west spine. Its first attempt stopped in its third iteration on the
pin without access point of the ECO rounds
(``u_fault_collector/tile_corrected_count[3]``, scan enable net
``net6834``), and the retry in the same router session went as listed
below. The reroute stage's script then routed the 309 marked nets
again in a new session.

=================  ========  =============================================
Stage              Time      Router violations by iteration
=================  ========  =============================================
Port registers     5,927 s   668, 574, stop (DRT-1231); retry 7,261,
                             2,184, 1,749, 652; 654 markers
Reroute            3,829 s   1,605, 308, 251, 50, 36, 12, 12, 0
=================  ========  =============================================

The final stage of build i1 read the constraints before the parasitics.
The port budgets take as reference the register nearest the mean, which
the constraints pick when they are read, so the stage timed the input
ports against a register that lies 94 ps before the mean once
extracted: on top-i4 it showed hold misses of up to 50 ps at FF on the
DMA and descriptor inputs that a session reading the parasitics first
does not have. The stage now reads them after the parasitics (commit
5405002). On that timing one hold miss remained, -4.8 ps at FF on the
scan input of the delayed descriptor ready register, and the scan
register at the end of the trunk to partition 3's retiming registers
(``u_ctl_retime3/scrub``) still lay 69.3 ps after the mean at SS, since
the moved clock input feeds it over a longer wire than the ideal plan
had it. The final stage's swaps now also speed up the first clock
buffer with a faster flavour above a port register still over 50 ps
after the mean (two passes: ``clkbuf_1_0_0_clk_core_regs`` from R to SL,
and the DMA steering's leaf buffers), and trim the stage's delay chains
behind a hold miss at FF. The swaps' figures, on the stage's own
extraction:

=========================  ==============  ==============
Top, extracted (flow)      Before swaps    After swaps
=========================  ==============  ==============
Setup, func SS             -35.4 ps        +14.7 ps
Setup TNS, func SS         -111.5 ps       0
Hold, func FF              +3.8 ps         +3.6 ps
Port registers, SS         n/a             within 58.7 ps
Port registers, FF         n/a             within 51.6 ps
Router markers             0               0
Swaps                      n/a             50 on setup paths, 10 trims
=========================  ==============  ==============

The top's routed and floorplan pictures (``runs/kanun_seq_route.png``,
``runs/kanun_seq_floorplan.png``) were drawn again from top-i4's final
database by the picture script with the settings of ``make
kanun_seq-route-picture`` and ``make kanun_seq-floorplan-picture``. The
placement picture is top-i2's, whose placement top-i4 keeps.

9 Sign-off of release 1.1
=========================

A first ``make -j4 signoff SIGNOFF_CORES=4`` at commit 5405002 failed
the top's clocks group on its pending row alone: every clocks item
passed, and the tool asks that a row under which nothing fails be
removed. That run was stopped, both tops' rows were removed (commit
71b1ae8), and ``make -j4 signoff SIGNOFF_CORES=4`` ran again in the
clean checkout at 71b1ae8. Every stage was already built, so it went
straight to the sign-off items:

.. code-block:: text

   SIGNOFF PASS tile_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tile_seq_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kanun_seq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS kanun_seq_b: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's clocks group at the three corners:

.. code-block:: text

   port_skew/func/SS/core_clk pass 0.058701 ns (at most 0.0625), u_ctl_retime3/scrub$_SDFF_PN0_/CLK at 0.7293, mean 0.6706; 0 of 253 port registers over
   port_skew/func/TT/core_clk pass 0.054008 ns (at most 0.0625), u_ctl_retime3/scrub$_SDFF_PN0_/CLK at 0.5421, mean 0.4881; 0 of 253 port registers over
   port_skew/func/FF/core_clk pass 0.051581 ns (at most 0.0625), u_ctl_retime3/scrub$_SDFF_PN0_/CLK at 0.4361, mean 0.3845; 0 of 253 port registers over
   slew/func/TT pass 51.031 ps (at most 60), u_disp_b/arm_pending[3]$_SDFF_PN0_/CLK; 0 of 3678 pins over

=========================  ==============  ==============  ==========
Figure (sign-off)          top-i2          top-i4          Limit
=========================  ==============  ==============  ==========
Setup, func SS             +29.9 ps        +14.7 ps        0
Hold, func FF              +5.5 ps         +3.6 ps         0
Port skew, func SS         107.8 ps        58.7 ps         62.5 ps
Port skew, func FF         65.4 ps         51.6 ps         62.5 ps
Clock-pin slew, TT         51.0 ps         51.0 ps         60 ps
Static IR drop             1.825 %         1.825 %         2.4 %
Router violations          0               0               0
Cells in the final DB      23,013          23,055          28,000
=========================  ==============  ==============  ==========

Flat timing of both levels passed in both modes at all three corners,
and the IR sum passed in the same run:

.. code-block:: text

   mode   corner  setup WNS     setup TNS  fails   hold WNS      hold TNS  fails  unannotated  verdict
   func   SS           14.7           0.0      0       18.6           0.0      0            0  PASS
   func   FF          305.2           0.0      0        3.6           0.0      0            0  PASS
   func   TT          204.2           0.0      0       10.5           0.0      0            0  PASS
   shift  SS          341.8           0.0      0       18.6           0.0      0            0  PASS
   shift  FF          419.6           0.0      0        3.6           0.0      0            0  PASS
   shift  TT          391.6           0.0      0       10.5           0.0      0            0  PASS

   rail    partition      top      sum    limit
   VDD        0.424%   1.289%   1.713%    3.00%
   VSS        0.494%   1.825%   2.320%    3.00%

The summary of ``make signoff`` listed all 20 items as PASS, and the
verdict SIGNOFF PASS at all four levels, with 0 failed. The stepping B
top, top-i4's database on tile-b10's views, passed its 30 checks, levels
and frozen among them. The figures of all four levels are recorded in
``runs/signoff.csv``.

10 State
========

The state of build i1 when this record was written is listed below.

=====================================  ===================================
Item                                   State
=====================================  ===================================
Partition                              SIGNOFF PASS (tile-i1)
Stepping B partition                   SIGNOFF PASS (tile-b10)
Top                                    SIGNOFF PASS (top-i4)
Stepping B top                         SIGNOFF PASS (top-i4 on tile-b10)
Flat timing, IR sum                    PASS
Hand-off views of both revisions       written
Own checks, scan of all chains         PASS
=====================================  ===================================
