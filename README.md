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

*The partition `tile_seq` as routed in run tile-e8, drawn without wires by
`make tile_seq-floorplan-picture` (reduced to 32 colours): the macro row
along the north edge with the tag macros at both ends and the command buffer
below tag B, the bank channels, copy A's fence in the east strip, copy B's
fence at the south-east with the comparator between them, the read check in
its fence under the data macros, the west pins and the tile pin field at the
south-east corner. Run tile-e10 has the same floorplan and placement. The
top of run top-e8, drawn the same way by `make kanun_seq-floorplan-picture`,
is `runs/kanun_seq_floorplan.png`: the four partitions stacked along the
east edge and the west spine with its SRAMs and the dispatcher copies'
fences.*

## Status

The design is not signed off. The partition `tile_seq` gives SIGNOFF
PASS (run tile-f1); the top does not yet, and every miss stands in
`signoff/pending` with its figure. The RTL is frozen at commit 2a05b80.
Stepping B is a patch set in `eco/` that make applies to copies under
`build/stepb/`.

The build folder of this machine started empty (record
`runs/build-f1.rst`). The partition, run tile-f1, was built in it from
scratch by the flow of commit a1354ca, which the later commits leave
unchanged for the partition. The top is being rebuilt on tile-f1's views
as run top-f1. The top's figures below still come from run top-c11 of an
earlier build folder that this machine does not hold: run top-e10's
floorplan, placement, route and two ECO rounds on the views of partition
run tile-e10, then a reroute of the nets at the last router markers
(records `runs/kanun_seq-r9.rst` and `runs/kanun_seq-c10.rst`).

- `tile_seq`, run tile-f1: SIGNOFF PASS, 28 checks pass: slack in both
  modes at every corner (setup +39.4 ps SS, hold +12.5 ps FF),
  electrical (worst slew 311.5 ps against 320 ps), clocks (port skew
  59.7 ps, clock-pin slew 40.2 ps), routing, DRC, LVS, equivalence,
  gate-level simulation and IR (0.415%). Its ECO rounds buffer each long
  net half way along its path around the macro row, which cleared the
  34 slew pins of run tile-e10 (record `runs/tile_seq-e16.rst`). The own
  checks on the final database pass.
- `kanun_seq`, run top-c11 (on tile-e10): SIGNOFF OPEN, 25 checks pass.
  Slack passes in both modes at every corner (setup +6.6 ps SS, hold
  +9.0 ps FF), as do electrical, clocks (clock-pin slew 54.2 ps, port
  skew 51.4 ps), IR (VDD 1.293%, VSS 1.838% against 2.4%), structure,
  crossings, macros, equivalence, gate-level simulation, coverage and
  mutants. Open: one short on M7 and one V6 cut spacing marker between
  top nets over the tile pins at the south-east corner of `u_tile2`,
  where the M7 tracks of the partition's port nets run full (routing,
  LVS, DRC), and levels, since it stands on the open run tile-e10. The
  global route of the top now halves M7 in the east 7 um of each pin
  corner, so that part of the port nets turn south further west. Run
  top-f1, the first with it, routed with no marker in eight iterations
  (1 h 40 min), where run top-r9 left 11 after 64; its ECO rounds and
  sign-off had not run at this commit.
- Flat timing of run top-c11 passes in both modes at SS, TT and FF (setup
  +6.6 ps SS, hold +7.9 ps FF), and the IR sum passes (VDD 1.707%, VSS
  2.192% against 3%). The top's own checks (27) and the scan shift
  simulation of all 22 chains passed on the final databases of tile-e10
  and top-c11.
- Stepping B, run tile-b3 on tile-e10 (earlier build folder): 23 logic
  cells added, none moved, 10 resized; frozen, goals, slack (setup
  +39.3 ps SS, hold +9.0 ps FF), equivalence against the resynthesized
  netlist and against the patched RTL, bench, gate-level simulation, DRC
  and LVS pass. Open: the base partition's slew pins. The stepping B
  top (run top-c11's database with the stepping B partition's views)
  gave SIGNOFF OPEN with 24 checks passing and the base top's misses;
  its frozen check refuses a start that equals the final layout
  (signoff 1.6d), which stands as a 'tool:' row, and `make
  kanun_seq_b-frozen` compares the two databases byte for byte in its
  place (they are identical). In this build, the stepping B ECO on
  tile-f1 (run tile-b4) added 20 logic cells, moved none and resized 14
  (15 threshold swaps). Its abstract then carries an LVTN obstruction
  that the base abstract lacks, so the abstract check of `make
  tile_seq_b-views` fails, and its sign-off was not run (pending row
  `tile_seq_b-views`).

`make handoff` wrote the views of both revisions in the earlier build
folder (base: tile-e10 and top-c11; stepping B: tile-b3 and the top of
top-c11 on its views); they were not made again in this one. `make
signoff` has not yet run through from an empty build folder, so release
1.0 is not made. CI (`.ci/run`) passed on a fresh clone of commit
5cac6e7 with an empty home.

The targets of the specification are listed below against the measured
results, with the run that gave each figure.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 800 MHz, setup at SS with 5% OCV and 40 ps | partition +39.4 ps; top +6.6 ps; flat +6.6 ps | tile-f1, top-c11 |
| Hold at FF, 10 ps uncertainty | partition +12.5 ps (shift +12.5 ps); top +9.0 ps, shift met at every corner; flat +7.9 ps | tile-f1, top-c11 |
| Port registers within 5% of the period of the mean | partition 59.7 ps; top 51.4 ps (func, SS) | tile-f1, top-c11 |
| Clock-pin slew at TT at most 60 ps | partition 40.2 ps; top 54.2 ps | tile-f1, top-c11 |
| Static IR drop, partition 0.6%, top 2.4%, sum 3% | 0.415%; 1.293% VDD, 1.838% VSS; sum 1.707% and 2.192% (partition tile-e10) | tile-f1, top-c11 |
| DRC and LVS | partition clean; top 1 V6 marker, 1 short | tile-f1, top-c11 |
| Sustained command, read and DMA rates, at least 99% | 99.21%, 99.21%, 100% | bench `+test=workload` |
| SLVT at most 35% of cells | partition 12.1%, top 16.9% (placed) | tile-p4, top-p5 |
| Partition utilization 52% | 53.4% placed, 56.75% routed | tile-p4, tile-f1 |
| Partition 1.6:1 | core 84.73 x 135.54 um (1.60) | tile-f1 |
| Channels between partitions at most 12 um | 11.136 um | top-p5 |
| Copies at least 5 um apart | sequencers 6.0 um, dispatchers 6.2 um | tile-p4, top-p5 |
| Partition about 22,000 cells (limit 44,000) | 13,871 synthesized, 17,588 routed | tile-f1 |
| Top about 14,000 cells (limit 28,000) | 16,373 synthesized, 22,136 routed | top-c11 |
| Stepping B: at most 300 cells added or moved | 23 added, 0 moved | tile-b3 |
| Coverage 90% of lines and branches | 100% and 100% | signoff `coverage` |
| Mutants 85% and 70% caught | passed at both levels; survivors cannot be told apart at the ports | fn-m4, fn-m5, stepping B |
| No control output unknown after reset | passed (Icarus, RTL) | `tests/xcheck/run.sh` |
| Scan: four chains per partition, two at the top | 22 of 22 chains shift on the final netlists (4 x 730 to 731, 2 x 1,833) | `tests/scan/run.sh` on tile-e10, top-c11 |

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
