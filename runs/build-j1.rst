..
   ------------------------------------------------------------------
   build-j1.rst   make signoff from an empty build folder
   ------------------------------------------------------------------

=================================================
Build j1: make signoff from an empty build folder
=================================================

1 Build
=======

Release 1.1 was signed off by ``make -j4 signoff`` in a checkout whose
build folder already held every stage, some of them from earlier runs
(``build-i1.rst``, section 6). From an empty build folder on two other
machines, the same command ended without a sign-off of either top.
Build j1 is a fresh
clone of commit a339a50 with an empty build folder, in which
``make -j4 signoff SIGNOFF_CORES=4`` was started at 20:05 UTC on a
machine of the same kind. Its runs are named tile-j1 (partition),
top-j1 (top) and tile-b11 (stepping B).

2 Make prerequisites
====================

The first failure came 5 s after the start:

.. code-block:: text

   stage.sh: input /work/clean/build/tile_seq/4_place.odb is missing
   make[1]: *** [flow/kanun_seq/rules.mk:44: kanun_seq-views] Error 1

``kanun_seq-views`` writes the placed partition's views for the copy
check of the synthesized top, and it named the partition's placed
database as a stage input without the target that builds it. Under
``make -j4`` it started before the partition's placement, so the copy
check (``copies``) never ran. Two more stage inputs lacked their target
in the same way: the stepping B platform file copies the base
partition's, and the stepping B views compare their LEF with the base
partition's views. Commit 2b1f051 adds the three prerequisites. With
them, ``make copies`` in build j1's folder wrote the placed partition's
views and passed the copy checks of both synthesized levels (3 and 3).

3 Partition
===========

The partition rebuilt to tile-i1's figures at every stage that reports
them. Its stages ran beside the function checks of CI and, from the
final stage on, beside the stepping B patch and the top, so they took
longer than in build i1.

=================  ========  ==========================================
Stage              Time      Note
=================  ========  ==========================================
Floorplan to CTS   298 s
Global route       389 s     17,128 cells, setup +53.6 ps SS, hold +12.2 ps FF
Detailed route     3,787 s
ECO round 1        2,220 s   32 nets over the slew limit, 251 changed
ECO round 2        2,059 s
ECO round 3        2,562 s
ECO round 4        78 s
Reroute            9 s
Final and views    194 s     17,266 cells, setup +39.5 ps SS, hold +11.0 ps FF
=================  ========  ==========================================

Its sign-off run within ``make signoff`` passed:

.. code-block:: text

   SIGNOFF PASS tile_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

4 Top
=====

The top's synthesis gave 16,707 cells, as in build i1. From its clock
tree stage on, the top differs from top-i2, whose tree stage was the
start of the release's top:

=========================  ==============  ==============
Tree stage (flow)          top-i2          top-j1
=========================  ==============  ==============
Setup, func SS             -24.6 ps        -59.1 ps
Setup TNS, func SS         -43.2 ps        -128.5 ps
Hold, func FF              +7.6 ps         +7.6 ps
=========================  ==============  ==============

The global route took 4,020 s, of which the first route was 990 s and
the hold repair of the scan enables most of the rest. It ended without
overflow outside the tile pin fields (one gcell over on M7 inside a
field), so the stage passed:

.. code-block:: text

   layer    pin fields   gcells    elsewhere   gcells
   M7                1        1            0        0

=========================  ==============  ==============
Global route (flow)        top-i2          top-j1
=========================  ==============  ==============
Setup, func SS             -19.4 ps        -103.1 ps
Setup TNS, func SS         -94.3 ps        -1,091.7 ps
Hold, func FF              +1.3 ps         +10.0 ps
Cells                      n/a             23,062
=========================  ==============  ==============

A clean checkout of the same commit, built from an empty folder on two
other machines of this kind, stopped at this stage instead:

.. code-block:: text

   Error: grt.tcl, 217 grt: 2 overflows outside the tile pin fields, see build/kanun_seq/reports/grt_overflow.txt

Their reports were not available here, so where the two overflows lay
was not read. On this machine the top's placement and tree stages were
run a second time, on a copy of build j1's floorplan, and wrote
databases identical byte for byte to the first ones (443 s and 1,048 s
beside the other runs). The partition also repeated tile-i1's figures at
every reported stage. The top's stages therefore repeat on one machine
and differ between machines. Build j1 ran on an Intel Xeon at 2.0 GHz
with AVX-512 and FMA. The records of build i1 do not name the processor
of the machine on which top-i2 was built, and the failing machines'
processors are not known here.

The first route of the stage did not converge. It ran all 50 of the
router's extra iterations against overflow and still ended with one
gcell over capacity, which lay inside a pin field:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 50/50
   violation type: Vertical congestion
           srcs: net:net603 net:net607 net:net687
           comment: capacity:2 usage:3 overflow:1
           bbox = (115.1400, 348.2700) - (115.7100, 348.8400) on Layer -

A route that stops at the iteration limit leaves its last overflow
wherever its last iteration put it, so a small difference between
machines can move it out of the fields. That would explain the two
failing machines, but it was not shown here. The overflow that the
router cannot clear at the pin fields, rather than the bounds of the
fields, is what the next change of the stage has to address.

Top-j1 went on into detailed routing. Its ECO rounds, reroute,
port-register stage, final stage and sign-off did not run in this
build, and the port-register stage, whose plan was made on top-i2's
database, has not been tried on any other.

5 Power-on runs
===============

A dispatcher whose ``checkpoint_write_index`` keeps its value through
reset passes every bench run of CI, the sign-off mutant runs among them.
In those runs every register starts from zero, so both dispatcher copies
hold the same index after reset, and the index only reaches the
checkpoint store together with a new value. In silicon the copies power
up with unrelated bits, and the comparator reports a lockstep fault as
soon as reset ends. The four-state reset check misses it as well,
because the fault collector takes an unknown fault as none
(``own-checks.rst``).

``tests/poweron/run.sh`` builds the top's bench as sign-off does, with
optimization off, and runs each of its twelve runs from three random
power-on states (``+verilator+rand+reset+2`` with seeds 1 to 3). CI runs
it. On the committed RTL all 36 runs pass. On a copy with that reset
removed all 36 fail:

.. code-block:: text

   FAIL  +test=workload  seed 1
         ERROR cycle 38: unexpected fault record 8000
   POWERON FAIL: 36 of 36 runs from random power-on states

CI passed on commit 2b1f051 in 41 minutes, with the partition's ECO
rounds running beside it.

6 Top tree and global route stages (run top-k1)
===============================================

Top-j1's tree and global route stages were read path by path on its own
databases, and three causes were found. Run top-k1 repeats both stages on
top-j1's placement with the changes below (commit b4cc412). They ran in a
second checkout, and their databases were copied into build j1's folder,
where the stage script found their inputs unchanged by content and went
on from them.

Both stages end with two hold rounds, the second with ``scan_en`` free,
since functional mode holds it by case analysis and would hide its hold
paths into the scan enables. In that second round the paths from
``scan_en`` were still held to the functional period. The scan enables of
dispatcher copy B lie behind clock gates that are clocked up to 250 ps
after the input's reference pin at FF, so the resizer could add no delay
there (-149.6 ps left in the tree stage, -254.0 ps at global route) and
resized 397 and 550 cells instead. That took the tree stage's setup from
+4.0 ps to -59.1 ps at SS. Shift mode times the paths from ``scan_en`` at
its own period of 10 ns, and the ECO rounds already lift their setup check
for this round. Both stages now do the same. The tree stage of top-k1 then
ended at setup -2.9 ps at SS and hold +7.6 ps at FF (22,153 cells), and
its second hold round left nothing.

The global route's first route did not converge in top-j1 (section 4). On
top-k1's tree stage the same settings left 2 overflows in the pin fields
and 4 on M5 outside them, which stops the stage as on the two other
machines. The overflows in the fields lay in the gcells at the north edge
of the M7 pin corridors, 1 um above each partition's topmost tile pin,
where the capacity steps from half back to full. A script run outside the
flow wrote the first route's usage and capacity of every gcell, from
top-j1's and top-k1's tree stages, with the corridors as committed, 0.3
instead of 0.5, 14 um wide, a second band at 0.25, or ending 4 um above
the topmost pin:

==============================  ==========  ================  ==========
Corridors (first route)         Tree stage  Extra iterations  Overflow
==============================  ==========  ================  ==========
As committed, 1 um above pins   top-j1      50                1
Adjustment 0.3                  top-j1      50                44
As committed                    top-k1      50                6 (4 on M5)
14 um wide                      top-k1      more than 34      stopped
Second band at 0.25             top-k1      more than 34      stopped
Ending 4 um above the pins      top-k1      10                0
Ending 4 um above the pins      top-j1      10                0
==============================  ==========  ================  ==========

The corridors now end 4 um above the topmost pin. The first route took
2 minutes instead of 15 to 17 in each of these runs. Since the stage
itself stops only on overflow outside the fields, the flow now also runs
``flow/scripts/grt_converged.sh`` after it, which fails on any overflow in
the reports of the first route or of the end, fields included. It fails
on top-j1's report and on the route of top-k1's tree stage with the old
corridors (``own-checks.rst``), so a route that does not converge stops
the flow on this machine too, wherever its leftover lies.

With that route the stage ended at setup -264.5 ps at SS (TNS
-2,085.6 ps). Its first setup round had reached +1.2 ps, and the hold
rounds and legalization that follow lengthened the DMA data ports' paths:
four HB4 delay cells from the tree stage stand on each of them, and
after legalization around the dispatcher fences, the cells and the input
buffer of one port lay between 251 and 290 um in y, where its port is at
290 um. Nothing later in the flow
repairs setup on new wires. As in the partition's global route stage, a
second setup round now follows legalization, without removing buffers,
then legalization and the incremental route once more. The stage then
ended as follows:

=========================  ==============  ==============  ==============
Global route (flow)        top-i2          top-j1          top-k1
=========================  ==============  ==============  ==============
Setup, func SS             -19.4 ps        -103.1 ps       +0.6 ps
Setup TNS, func SS         -94.3 ps        -1,091.7 ps     0
Hold, func FF              +1.3 ps         +10.0 ps        +9.7 ps
Overflow outside fields    0               0               0
Overflow in fields         n/a             1               0
Cells                      n/a             23,062          23,020
Stage time                 n/a             4,020 s         637 s
=========================  ==============  ==============  ==============

7 Stepping B partition (run tile-b11)
=====================================

The stepping B partition was taken on from its patch stage, which the
previous session had left in build j1's folder, with ``make
tile_seq_b-views signoff-tile_seq_b SIGNOFF_CORES=4`` at commit 525bc07
(its inputs are unchanged at b4cc412). Its ECO round took 3,751 s and its
slew stage 2,447 s beside the top's stages. Its sign-off passed and wrote
the same figures as tile-b10 into ``runs/signoff.csv``, which therefore
did not change:

.. code-block:: text

   SIGNOFF PASS tile_seq_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

8 Top detailed route (run top-k1)
=================================

``make kanun_seq-final`` went on in build j1's folder from top-k1's
global route at commit b4cc412. The detailed route took 8,993 s on eight
threads and ended with no violation and no antenna break. Its first
iteration left 9,611 violations and its third 73, and its three tile
iterations took 42 minutes to clear those, 32 of them for the last 17. With its extraction the
routed top read as follows at the start of the first ECO round:

=========================  ==============  ==============
Routed, extracted (flow)   top-i2          top-k1
=========================  ==============  ==============
Setup, func SS             -40.7 ps        -44.7 ps
Setup TNS, func SS         -236.0 ps       -268.5 ps
Hold, func FF              -13.2 ps        -12.4 ps
Router violations          0               0
=========================  ==============  ==============

The worst setup paths run from the dispatcher copies into the enables of
the fault collector's clock gates (-44.7 ps) and from the DMA ports into
the DMA steering registers (-34.7 ps), as in top-i2, whose final stage's
threshold swaps took it from -31.0 ps to +12.4 ps. The first ECO round
split 3 clock leaves, put 103 buffers at the loads of 30 nets over the
slew limit and changed 521 nets. Its detailed route stopped in its first iteration
on a pin without an access point (DRT-1231) at
``u_desc_store.read_high[25]``'s scan enable, as both of top-i2's rounds
did at another register, and the round routed again after removing that
net's wires (``net6813``). The retry's first iteration ended with
15,149 violations, and the round was still routing when this record was
written.

``runs/kanun_seq_k1_route.png`` is top-k1's routed database drawn by
``flow/scripts/picture.tcl`` with ``PICTURE_ROUTING=1`` at 240 pixels
across, reduced to 32 colours by ImageMagick's ``convert``.
