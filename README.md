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

*The partition `tile_seq` of run tile-i1 (repaired RTL), final database,
drawn without wires by `make tile_seq-floorplan-picture` (reduced to 32
colours): the macro row along the north edge with the tag macros at both
ends and the command buffer below tag B, the bank channels, copy A's
fence in the east strip, copy B's fence at the south-east with the
comparator between them, the read check in its fence under the data
macros, the west pins and the tile pin field at the south-east corner.
The top of run top-i4, drawn the same way by
`make kanun_seq-floorplan-picture`, is `runs/kanun_seq_floorplan.png`:
the four partitions stacked along the east edge and the west spine with
its SRAMs and the dispatcher copies' fences.*

## Status

The top is not signed off from the committed files. `make -j4 signoff
SIGNOFF_CORES=4` from an empty build folder (build j1,
`runs/build-j1.rst`, commit a339a50) signs off the partition with
tile-i1's figures (SIGNOFF PASS, 28 checks) and the stepping B partition
with tile-b10's (SIGNOFF PASS, 29 checks, run tile-b11), but the top it
built was not release 1.1's top: its tree stage gave setup -59.1 ps at
SS and its global route -103.1 ps (run top-j1), and on two other
machines the global route stopped with 2 overflows outside the tile pin
fields. Three causes were found in top-j1's stages and repaired (commit
b4cc412, `runs/build-j1.rst`, section 6):

- The scan-enable hold rounds of the tree and global route stages held
  the paths from `scan_en` to the functional period, could add no delay
  on the late scan enables of dispatcher copy B, and resized hundreds of
  cells instead. They now lift that setup check as the ECO rounds do,
  since shift mode times those paths at 10 ns.
- The global route's first route never converged: its M7 pin corridors
  ended 1 um above the topmost tile pin, and the gcells at that edge
  stayed over. Ended 4 um above it, the first route converges in 10 of
  the router's extra iterations with no overflow. A check after the
  stage (`flow/scripts/grt_converged.sh`, commit 0e23465) now fails on
  any overflow of the first or the last route, tile pin fields
  included, so that a route that does not converge stops the flow on
  every machine and not only where its leftover lands outside the
  fields. It fails on top-j1's report.
- Hold repair and legalization lengthened the DMA data ports' paths
  after the last setup repair. A second setup round follows
  legalization, as in the partition.

Run top-k1 repeats the tree and global route stages on top-j1's
placement with these changes: setup -2.9 ps at SS and hold +7.6 ps at FF
after the tree, setup +0.6 ps and hold +9.7 ps after global route, no
overflow anywhere, and the global route stage took 637 s instead of
4,020 s. Its detailed route took 8,993 s and ended with no violation;
extracted, it reads setup -44.7 ps at SS and hold -12.4 ps at FF, where
top-i2 read -40.7 ps and -13.2 ps before its ECO rounds and final
stage (section 8, `runs/kanun_seq_k1_route.png`). Its first ECO round
was routing at commit time; the second, the reroute, the port-register
stage, the final stage and sign-off have not run, nor has the stepping
B top's sign-off. Until they pass, the top figures of release 1.1 below stand
for a database that build j1 did not rebuild.

Under `make -j4` the placed partition's views had started before the
partition's placement existed, which stopped the copy check. Commit
2b1f051 adds that prerequisite and two more of the same kind. The same
commit adds the top's bench runs from random power-on states to CI
(`tests/poweron/run.sh`), which catch a register of the lockstep
dispatchers that reset leaves unchanged.

Release 1.1 is commit 71b1ae8, on the repaired RTL. `make -j4 signoff
SIGNOFF_CORES=4` in a checkout of that commit, whose build folder
already held every stage from earlier runs, ended with every item
passed and SIGNOFF PASS at all four levels (build i1,
`runs/build-i1.rst`). Commit 5364a72 repairs five defects of the
previous RTL in both levels: a late read fault checked in the swap cycle
was reported for the wrong layer, a replay of a completed layer ran it a
second time, a stop before a tile's first layer could not be replayed, a
ring write across a short core reset could be carried out twice or
despite its error flag, and two pending command buffer injections acted
on one read. The interface states the rules that the repair settles
(sections 2.3, 2.6, 2.7, 2.8 and 3.1), and the `replay` run of the bench
checks each defect in a part of its own. Both levels were laid out
again. The figures below are those of that run.

- `tile_seq`, run tile-i1: SIGNOFF PASS, 28 checks. Setup +39.5 ps at
  SS, hold +11.0 ps at FF, port skew 51.2 ps, clock-pin slew 45.7 ps at
  TT, IR 0.494%. Its own checks on the final database pass.
- Stepping B partition, run tile-b10 on tile-i1: SIGNOFF PASS, 29
  checks. Setup +39.1 ps, hold +11.0 ps, 21 cells counted by goals. Its
  frozen check and scan shift pass.
- `kanun_seq`, run top-i4 on tile-i1's views: SIGNOFF PASS, 29 checks.
  Setup +14.7 ps at SS, hold +3.6 ps at FF, port registers within
  58.7 ps of the mean at SS, 54.0 ps at TT and 51.6 ps at FF against
  62.5 ps, clock-pin slew 51.0 ps at TT, IR 1.825% against 2.4%, no
  router violation, DRC and LVS clean, 23,055 cells. Its own checks on
  the final database pass.
- Flat timing of both levels passes in both modes at SS, TT and FF
  (setup +14.7 ps at SS, hold +3.6 ps at FF). The IR sum passes (VDD
  1.713%, VSS 2.320% against 3%).
- Stepping B top, top-i4's database on tile-b10's views: SIGNOFF PASS,
  30 checks, levels and frozen among them. `make kanun_seq_b-frozen`
  passes too.
- The scan shift simulation of all 22 chains, the copy-register check,
  the four-state reset check and the hand-off views of both revisions
  pass in the same run. `signoff/pending` has no row.

Run top-i4 is top-i2's rerouted database taken through the top's new
port-register stage (`make kanun_seq-skew`) and the final stage again.
In top-i2 the safety island's fault code registers sat 108 ps before the
mean behind a clock gate on a leaf near the root. The stage adds the
tree's delay buffers at the top of a branch whose registers are all
early port registers, moves the clock input of a late branch above the
buffer that drives it, repairs hold and routes the changed nets; the
final stage's swaps then speed up the clock buffers of port registers
still late (`runs/build-i1.rst`, section 8).

Release 1.0 is commit c0341dc, on the RTL before the repair. Both
revisions of that RTL are signed off at both levels by one `make
signoff` from a clean checkout of that commit (build g1,
`runs/build-g1.rst`), which ended with every item passed and SIGNOFF
PASS at all four levels. Stepping B is a patch set in `eco/` that make
applies to copies under `build/stepb/`. The figures below are those of
build g1, on the RTL before the repair.

- `tile_seq`, run tile-m1: SIGNOFF PASS, 28 checks pass: slack in both
  modes at every corner (setup +13.9 ps SS, hold +12.1 ps FF),
  electrical (worst slew 316.7 ps against 320 ps), clocks (port skew
  36.6 ps, clock-pin slew 38.5 ps), routing, DRC, LVS, equivalence,
  gate-level simulation and IR (0.417% VDD, 0.340% VSS). Its own checks
  on the final database pass.
- `kanun_seq`, run top-m1 on tile-m1's views: SIGNOFF PASS, 29 checks
  pass: setup +20.3 ps SS, hold +3.3 ps FF, worst slew 302.9 ps, port
  skew 52.2 ps, clock-pin slew 51.1 ps at TT, IR 1.291% VDD and 1.834%
  VSS against 2.4%, routing, DRC and LVS clean. Its own checks (27) pass
  on the final database.
- Flat timing across both levels passes in both modes at SS, TT and FF
  (setup +13.9 ps SS, hold +3.3 ps FF). The IR sum passes (VDD 1.709%,
  VSS 2.174% against 3%). The scan shift simulation of all 22 chains,
  the copy-register check and the four-state reset check pass.
- Stepping B partition, run tile-b8 on tile-m1: SIGNOFF PASS, 29 checks
  pass, among them frozen, goals (20 cells added, none moved), slack
  (setup +23.1 ps SS, hold +10.6 ps FF), electrical (worst slew
  316.8 ps), equivalence against the resynthesized netlist and against
  the patched RTL, bench, DRC and LVS. Its four chains shift and its
  macros and supply grid equal the base's.
- Stepping B top, top-m1's database on tile-b8's views: SIGNOFF PASS,
  30 checks pass, among them levels, frozen (against the base top),
  goals (no top cell changed), slack (setup +20.3 ps SS, hold +3.3 ps
  FF), routing, DRC and LVS.

`signoff/pending` had no row at release 1.0. `make handoff`, an item of
`make signoff`, wrote the views of both revisions from the databases of
build g1.

Every ECO and metal-change script of release 1.0 is still a stage of
the build of the repaired RTL, so none is kept outside the build. The
stepping B patch, its ECO rounds, slew stage and final stage (`eco/`)
and the ECO rounds, reroute and threshold swaps of both levels
(`flow/scripts/eco.tcl`, `reroute.tcl`, `vt_swap.tcl`) are stages of
build i1, and the top's port-register stage (`flow/kanun_seq/skew.tcl`)
is new in it. The split of slow clock drivers
(`flow/scripts/clock_split.tcl`) no longer runs in the top's tree stage
and still runs in the top's ECO rounds.

Six weaknesses of the flow are known and open. The first keeps the top
from being signed off from the committed files. The others fail no
sign-off item of release 1.1, and the third and fourth bear on the top's
port skew and hold margins.

- The top's stages do not give the same database on every machine. The
  partition rebuilt from an empty folder to tile-i1's figures, and the
  top's placement and tree stages repeat byte for byte on one machine,
  but top-j1's tree stage and global route came out 35 and 84 ps worse
  at SS than top-i2's, and on two other machines the same commit
  stopped at global route (`runs/build-j1.rst`, section 4). Top-k1's
  first route now converges, and the convergence check stops a route
  that does not, but no second machine was available to show that the
  top now builds the same there. The release's port-register stage was
  planned on top-i2's database and has not run on another. A rerun of
  top-k1's global route, with a script that differed only in its
  overflow check, gave the same placement and route guides (DEF and
  guides compared) in a database that differed in 56 bytes, which were
  not identified; a rebuild of that stage therefore makes the later
  stages run again.

- When the detailed route of an ECO round stops on a pin without an
  access point (DRT-1231), the round routes again in the same router
  session. In build g1 the top's second round ended that way with 676
  markers, and the reroute stage, which starts a new session, cleared
  them all (`runs/build-g1.rst`, sections 6 and 7). In build i1 both of
  the top's rounds stopped on the same register pin and left 798 and
  642 markers in the west spine, which their first attempts already had
  before the stop, and the reroute cleared them (`runs/build-i1.rst`,
  section 5). Each round took over 100 minutes. The port-register
  stage's route stopped on the same pin too, its retry started from
  7,261 violations, and the reroute of its 309 marked nets cleared them
  (section 8); the two took 2.7 hours for 42 new cells.
- The port-register stage plans on the extraction with its new nets as
  ideal wires. The late branch of the trunk to partition 3's retiming
  registers came out 69.3 ps after the mean at SS once routed, where
  the plan had 13 ps, and only the final stage's swaps brought it to
  58.7 ps against 62.5 ps: 3.8 ps of margin at SS.
- The port-register stage reads the constraints before the parasitics,
  as the final stage did until commit 5405002, so its hold repair timed
  the input ports against a reference register picked without wires.
  Sign-off's hold at FF is +3.6 ps on the final database.
- The flow's own timing of stepping B reads no wires for the 34 nets of
  the new refusal cells, whose names the SPEF reader splits at the
  hierarchy divider. The worst path through them has +411.2 ps at SS,
  and sign-off extracts every net itself (`runs/build-g1.rst`, section
  10).
- The stepping B scripts `eco/tile_seq_b.tcl` and
  `eco/tile_seq_b_slew.tcl` and the top's port-register stage
  `flow/kanun_seq/skew.tcl` repeat parts of the ECO round's script
  `flow/scripts/eco.tcl`, among them its fill restore (21 lines in the
  stepping B scripts, 45 in the port-register stage) and its router
  retry.

CI (`.ci/run`) passed on fresh clones of commits b4cc412 and 45f4ade
with an empty home, each beside the top's layout stages. Later commits
change the integration notes and the run records.

The earlier build f1 (`runs/build-f1.rst`, runs tile-f1, top-f1 and
tile-b7) was made stage by stage and also signed off at all four
levels. Its figures are kept in the records.

The targets of the specification that the layout decides are listed
below against the sign-off results of release 1.1 (build i1, `make
signoff` at commit 71b1ae8), with the run that gave each figure. The
top's figures (top-i4) come from the build folder that held earlier
stages, and build j1 has not reproduced them.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 800 MHz, setup at SS with 5% OCV and 40 ps | partition +39.5 ps; top +14.7 ps; flat +14.7 ps; stepping B partition +39.1 ps, top as the base top | tile-i1, top-i4, tile-b10 |
| Hold at FF, 10 ps uncertainty | partition +11.0 ps; top +3.6 ps; flat +3.6 ps; stepping B partition +11.0 ps | tile-i1, top-i4, tile-b10 |
| Port registers within 5% of the period of the mean | partition 27.2 ps (func, SS); top 58.7 ps at SS, 54.0 ps at TT, 51.6 ps at FF (func) | tile-i1, top-i4 |
| Clock-pin slew at TT at most 60 ps | partition 45.7 ps; top 51.0 ps; stepping B partition 45.8 ps | tile-i1, top-i4, tile-b10 |
| Static IR drop, partition 0.6%, top 2.4%, sum 3% | 0.424% VDD, 0.494% VSS; 1.289% VDD, 1.825% VSS; sum 1.713% and 2.320% | tile-i1, top-i4 |
| DRC and LVS | clean at both levels of both revisions | tile-i1, top-i4, tile-b10 |
| Sustained command, read and DMA rates, at least 99% | 99.21%, 99.21%, 100% | bench `+test=workload` |
| Partition about 22,000 cells (limit 44,000) | 13,985 synthesized, 17,266 in the final database | tile-i1 |
| Top about 14,000 cells (limit 28,000) | 16,700 synthesized, 23,055 in the final database | top-i4 |
| Stepping B: at most 300 cells added or moved | 20 added | tile-b10 |
| Coverage 90% of lines and branches | partition 100% and 100%, top 99.7% and 98.6% | signoff `coverage` |
| Mutants 85% and 70% caught | partition 96.7% and 100%, top 96.7% and 100% | signoff `mutants` |
| Scan: four chains per partition, two at the top | 22 of 22 chains shift on the final netlists (4 x 730 to 731, 1,836 and 1,837) | `tests/scan/run.sh` on tile-i1, top-i4 |

The same targets against build g1 (release 1.0, on the RTL before the
repair), with the figures that the table above does not repeat:

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 800 MHz, setup at SS with 5% OCV and 40 ps | partition +13.9 ps; top +20.3 ps; flat +13.9 ps; stepping B partition +23.1 ps, top +20.3 ps | tile-m1, top-m1, tile-b8 |
| Hold at FF, 10 ps uncertainty | partition +12.1 ps (shift +12.1 ps); top +3.3 ps (shift +3.3 ps); flat +3.3 ps; stepping B partition +10.6 ps, top +3.3 ps | tile-m1, top-m1, tile-b8 |
| Port registers within 5% of the period of the mean | partition 36.6 ps; top 52.2 ps (func, SS); stepping B partition 36.6 ps | tile-m1, top-m1, tile-b8 |
| Clock-pin slew at TT at most 60 ps | partition 38.5 ps; top 51.1 ps; stepping B partition 38.5 ps, top 51.1 ps | tile-m1, top-m1, tile-b8 |
| Static IR drop, partition 0.6%, top 2.4%, sum 3% | 0.417% VDD, 0.340% VSS; 1.291% VDD, 1.834% VSS; sum 1.709% and 2.174%; stepping B partition 0.417% | tile-m1, top-m1, tile-b8 |
| DRC and LVS | clean at both levels of both revisions | tile-m1, top-m1, tile-b8 |
| Sustained command, read and DMA rates, at least 99% | 99.21%, 99.21%, 100% | bench `+test=workload` |
| SLVT at most 35% of cells | partition 11.4%, top 15.1% (final) | tile-m1, top-m1 |
| Partition utilization 52% | 53.4% placed, 56.4% final | tile-p4, tile-m1 |
| Partition 1.6:1 | core 84.73 x 135.54 um (1.60) | tile-m1 |
| Channels between partitions at most 12 um | 11.136 um | top-m1 |
| Copies at least 5 um apart | sequencers 6.21 um, dispatchers 6.21 um | tile-m1, top-m1 |
| Partition about 22,000 cells (limit 44,000) | 13,871 synthesized, 17,207 in the final database | tile-m1 |
| Top about 14,000 cells (limit 28,000) | 16,373 synthesized, 21,850 in the final database | top-m1 |
| Stepping B: at most 300 cells added or moved | 20 added, 0 moved | tile-b8 |
| Coverage 90% of lines and branches | partition 100% and 100%, top 99.2% and 98.4% | signoff `coverage` |
| Mutants 85% and 70% caught | 96.7% and 100% at both levels (stepping B top 95.0% of control mutants); survivors cannot be told apart at the ports | signoff `mutants` |
| No control output unknown after reset | passed (Icarus, RTL) | `tests/xcheck/run.sh` |
| Bench from random power-on states | 36 of 36 runs pass (RTL) | `tests/poweron/run.sh` |
| Scan: four chains per partition, two at the top | 22 of 22 chains shift on the final netlists (4 x 730 to 731, 2 x 1,833) | `tests/scan/run.sh` on tile-m1, top-m1 |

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
mutation checks at both levels, the Icarus reset check, the top's bench
runs from random power-on states (`tests/poweron/run.sh`: every run of
the bench, three seeds each, in Verilator with every register and memory
starting from random bits), the copy-register
check of both netlists, the scan shift simulation of the partition's
chains, the partition's flow through global placement with its floorplan,
constraint and copy checks, and `signoff run --early` at both levels.

`make signoff` rebuilds both levels to GDS, runs the whole sign-off at
each level, flat timing, the IR sum and the project's own checks, and ends
with a summary; it takes several hours. `make handoff` gathers the GDS,
LEF, Liberty per corner, netlist, SPEF and SDCs of both levels in
`build/handoff/`. `make model` runs the Murphi models and `make scan` the
scan shift simulation of both levels. `build/` is the build folder;
results rebuild from the committed files, though the top's do not yet
match those of release 1.1 (see Status).
