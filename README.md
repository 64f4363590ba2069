# kanun-seq

kanun-seq is the lockstep tile scheduler and CRC-tagged activation staging
block of the NPU in an ASIL-D driving SoC, implemented in the ASAP7 kit at
800 MHz. The top level `kanun_seq` holds a west spine (DMA write steering,
descriptor load and a SEC-DED descriptor store, a duplicated and compared
layer dispatcher, a checkpoint store for replay, the fault collector and the
head of a 16-bit register ring) and four copies of the partition `tile_seq`.
Each partition controls one MAC tile: two sequencer copies loop over the
layer's SEC-DED-protected commands, a comparator releases a command only
when both agree, and two activation banks, each a data SRAM and a tag SRAM
holding a CRC-16 and a layer epoch, swap roles at every layer.

![tile_seq floorplan](runs/tile_seq_floorplan.png)

*The partition `tile_seq` of run tile-f1, final database, drawn without
wires by `make tile_seq-floorplan-picture` (reduced to 32 colours): the
macro row along the north edge with the tag macros at both ends and the
command buffer below tag B, the bank channels, copy A's fence in the east
strip, copy B's fence at the south-east with the comparator between them,
the read check in its fence under the data macros, the west pins and the
tile pin field at the south-east corner. The top of run top-f1, drawn the
same way by `make kanun_seq-floorplan-picture`, is
`runs/kanun_seq_floorplan.png`: the four partitions stacked along the east
edge and the west spine with its SRAMs and the dispatcher copies' fences.*

## Status

Both revisions are signed off at both levels by separate stage runs in
one build folder (`runs/build-f1.rst`), not yet by one `make signoff`
from a clean checkout, so release 1.0 is not made. The RTL is frozen at
commit 2a05b80, and stepping B is a patch set in `eco/` that make
applies to copies under `build/stepb/`. The base figures come from the
flow of commit 03c7c59 (the partition's stages are unchanged since
commit a1354ca), and those of stepping B from the flow of commit
2f63c3f.

- `tile_seq`, run tile-f1: SIGNOFF PASS, 28 checks pass: slack in both
  modes at every corner (setup +39.4 ps SS, hold +12.5 ps FF),
  electrical (worst slew 311.5 ps against 320 ps), clocks (port skew
  59.7 ps, clock-pin slew 40.2 ps), routing, DRC, LVS, equivalence,
  gate-level simulation and IR (0.415%). The own checks on the final
  database pass.
- `kanun_seq`, run top-f1 on tile-f1's views: SIGNOFF PASS, 29 checks
  pass: setup +6.7 ps SS, hold +5.2 ps FF, worst slew 289.5 ps,
  port skew 55.8 ps, clock-pin slew 52.2 ps at TT, IR 1.293% VDD and
  1.840% VSS against 2.4%, routing, DRC and LVS clean. Its own checks
  (27) pass on the final database.
- Flat timing across both levels passes in both modes at SS, TT and FF
  (setup +6.7 ps SS, hold +5.2 ps FF). The IR sum passes (VDD 1.707%,
  VSS 2.193% against 3%). The scan shift simulation of all 22 chains,
  the copy-register check and the four-state reset check pass.
- Stepping B partition, run tile-b7 on tile-f1: SIGNOFF PASS, 29 checks
  pass, among them frozen, goals (36 logic cells added, none moved),
  slack (setup +14.1 ps SS, hold +12.3 ps FF), electrical (worst slew
  297.2 ps at SS, 250.9 ps at FF), equivalence against the
  resynthesized netlist and against the patched RTL, bench, DRC and
  LVS. A last slew stage gives each fence's loads of a net near the
  limit their own buffer; tile-b6 had missed by 0.8 ps on one such net.
  Its four chains shift and its macros and supply grid equal the base's.
- Stepping B top, top-f1's database on tile-b7's views: SIGNOFF PASS,
  30 checks pass, among them levels, frozen (against the base top's
  DEF), goals (no top cell changed), slack (setup +6.7 ps SS, hold
  +5.2 ps FF), routing, DRC and LVS.

`signoff/pending` is empty.

A build from an empty folder (build g1, `runs/build-g1.rst`) was started
with commit a59bddb by `make signoff`. It found one flow fault (an ECO
round that changes nothing left no marker report for the reroute), fixed
in commit 2f63c3f, and two faults of `make signoff` under `make -j`
(the IR sum ran ahead of the sign-off runs it reads, and `signoff`
inherited the job server), fixed in commit c0341dc. In that build the
partition (run tile-m1) and the stepping B partition (run tile-b8) give
SIGNOFF PASS with 28 and 29 checks (setup +13.9 and +23.1 ps SS, hold
+12.1 and +10.6 ps FF), and their own checks pass. The top (run top-m1)
left its first ECO round at -26.9 ps setup SS, which a trial of the
final stage's threshold swaps recovered (+33.7 ps), and its second
round ended with 676 router markers in the west spine, unlike build
f1's. Those nets were being routed again when these figures were
written. Release 1.0 waits for that build to end with SIGNOFF
PASS at all four levels.

`make handoff` wrote the views of both revisions from these databases
(base: tile-f1 and top-f1; stepping B: tile-b7 and top-f1 on its views).
CI (`.ci/run`) passed on a fresh clone of commit cdd6cd5 with an empty
home.

The targets of the specification are listed below against the measured
results, with the run that gave each figure.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 800 MHz, setup at SS with 5% OCV and 40 ps | partition +39.4 ps; top +6.7 ps; flat +6.7 ps; stepping B partition +14.1 ps, top +6.7 ps | tile-f1, top-f1, tile-b7 |
| Hold at FF, 10 ps uncertainty | partition +12.5 ps (shift +12.5 ps); top +5.2 ps, shift met at every corner; flat +5.2 ps; stepping B partition +12.3 ps, top +5.2 ps | tile-f1, top-f1, tile-b7 |
| Port registers within 5% of the period of the mean | partition 59.7 ps; top 55.8 ps (func, SS); stepping B partition 57.6 ps | tile-f1, top-f1, tile-b7 |
| Clock-pin slew at TT at most 60 ps | partition 40.2 ps; top 52.2 ps; stepping B partition 38.5 ps, top 52.2 ps | tile-f1, top-f1, tile-b7 |
| Static IR drop, partition 0.6%, top 2.4%, sum 3% | 0.415%; 1.293% VDD, 1.840% VSS; sum 1.707% and 2.193%; stepping B partition 0.416% | tile-f1, top-f1, tile-b7 |
| DRC and LVS | clean at both levels of both revisions | tile-f1, top-f1, tile-b7 |
| Sustained command, read and DMA rates, at least 99% | 99.21%, 99.21%, 100% | bench `+test=workload` |
| SLVT at most 35% of cells | partition 11.5%, top 15.3% (final) | tile-f1, top-f1 |
| Partition utilization 52% | 53.4% placed, 56.75% routed | tile-p4, tile-f1 |
| Partition 1.6:1 | core 84.73 x 135.54 um (1.60) | tile-f1 |
| Channels between partitions at most 12 um | 11.136 um | top-f1 |
| Copies at least 5 um apart | sequencers 6.21 um, dispatchers 6.21 um | tile-f1, top-f1 |
| Partition about 22,000 cells (limit 44,000) | 13,871 synthesized, 17,588 routed | tile-f1 |
| Top about 14,000 cells (limit 28,000) | 16,373 synthesized, 21,903 routed | top-f1 |
| Stepping B: at most 300 cells added or moved | 36 added, 0 moved | tile-b7 |
| Coverage 90% of lines and branches | 100% and 100% | signoff `coverage` |
| Mutants 85% and 70% caught | passed at both levels; survivors cannot be told apart at the ports | fn-m4, fn-m5, stepping B |
| No control output unknown after reset | passed (Icarus, RTL) | `tests/xcheck/run.sh` |
| Scan: four chains per partition, two at the top | 22 of 22 chains shift on the final netlists (4 x 730 to 731, 2 x 1,833) | `tests/scan/run.sh` on tile-f1, top-f1 |

The partition is smaller than planned: at the planned window depth of 8 it
synthesized to 11,483 cells, and the largest legal depth, 12, was chosen.
Its cell area is 2,172.9 um2 at synthesis and its macro area 3,792.1 um2,
which at 52% give a core of 84.7 x 135.5 um at 1.6:1 and a die of
86.9 x 138.2 um. The lowest workload rate, 99.21%, is that of the tile
with an empty fill, which waits about 28 cycles for the next layer to be
armed. Stepping B adds six flops per partition where the requirements
plan two: the base synthesis removes the read check's unused bank bits,
and the refusal keeps its own bank pipeline so that the read check maps
exactly as in the base revision.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design review, protocol model check, integration notes |
| `rtl/` | RTL of both levels, shared code modules and wrappers, behavioural SRAM models |
| `tb/`, `tests/cases/` | Self-checking top-level testbench and its generated cases |
| `model/` | Reference model and case generator; Murphi models of the layer protocol |
| `flow/` | Constraints by mode; synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO and final stages; own checks, flat timing and IR sum |
| `signoff/` | Sign-off configurations; the limits files are the specification's and are not edited |
| `designs/` | Design descriptions of both levels for the sign-off tool |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is
the project's sign-off: only its SIGNOFF PASS signs a level off. It also
uses OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator,
Icarus Verilog and KLayout, and `rumur` (Debian package) for `make model`.

## Use

The test command, which CI (`.ci/run`) calls, is:

    make ci

It runs `signoff run --only lock,design,bench` and the coverage and
mutation checks at both levels, the Icarus reset check, the copy-register
check of both netlists, the scan shift simulation of the partition's
chains, the partition's flow through global placement with its floorplan,
constraint and copy checks, and `signoff run --early` at both levels.

`make signoff` rebuilds both levels to GDS, runs the whole sign-off at
each level, flat timing, the IR sum and the project's own checks, and ends
with a summary; it takes several hours. `make handoff` gathers the GDS,
LEF, Liberty per corner, netlist, SPEF and SDCs of both levels in
`build/handoff/`. `make model` runs the Murphi models and `make scan` the
scan shift simulation of both levels. `build/` is the build folder;
results rebuild from the committed files.
