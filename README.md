# Razorbill-SCE

Razorbill-SCE is a sparse event-convolution engine for an event-vision
perception processor, implemented on ASAP7 at 1.35 GHz (741 ps at the SS
corner, 0.63 V, 100 C). Sensor events arrive on a 64-bit valid/ready link on
their own clock and are binned into a voxel grid of up to 1,024 active
sites. At the end of each frame a 3x3 sparse convolution with 64 input and
64 output channels runs over the active sites, one to four times, and the
features leave on a 128-bit AXI4-Stream. The top level `razorbill` holds the
ingest, the hash table, the rulebook, the gather and the sequencer with 16
SRAM macros; the partition `conv_partition`, hardened once and placed four
times, holds 64 INT8 MAC lanes, its weights and its features in 12 SRAM
macros.

![Placed top level](doc/images/razorbill_placed.png)

The placed top (515 x 498 um): four partitions around the spine of top
logic and macros, and the test strip with the keep-out at the south-west
corner.

## Status

The design is **not signed off**. RTL, testbenches and the flow through
placement are in place at both levels; clock tree, routing, GDS and the
full sign-off run are open. The figures below come from commit `f832d48`
(flow through placement, run R02 and R03 in [runs](runs/index.rst)) and from
the sign-off command's bench check at commit `0a8ff0c` or later, as the
table says.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, placed setup slack, every mode | within -37 ps at placement | partition +31.6 ps, top +57.2 ps | R02, R03 |
| Ingest at half table load | at least 1,000 events a kilocycle | 1,000 | bench `workload` |
| Pair cycles x MAC lanes | at most 1,024 | 16 x 64 = 1,024 | bench `workload`, partition bench |
| Memory test of 64 macros | under 30,000 core cycles | 20,607 | bench `mbist` |
| SLVT share of cells | at most 35% at each level | partition 24.9%, top 18.3% | R02, R03 |
| Scan chains, partition | 12, within 2% | 12 of 396 to 397 flops | R02 |
| Scan chains, top | 8, within 2% | 8 of 634 to 636 flops | R03 |
| Partition utilization | 62% | 59.7% at placement, before the tree and hold buffers | R02 |
| Keep-out, pin sides, channels, layers | as specified | all pass the floorplan check | R02, R03 |
| Static IR drop | 0.8% partition, 1.6% top | not run | |
| Sign-off | SIGNOFF PASS at both levels | lock, design and bench pass; the rest not run | CI |

Closed:

- Both levels at full size (35,719 partition cells at 64 lanes, 18,455 of
  the top's own), synthesized, floorplanned, scan-swapped, stitched and
  placed, with every mode's placed timing inside the target.
- The testbench (6 runs) and the partition testbench (9 runs) pass in the
  sign-off command's bench check. The partition's bench catches the
  sign-off command's mutants above its bars.
- The four-state reset check, the floorplan check and the Vt mix check pass,
  and each of the project's checks fails on its bad input.

Open:

- Clock tree, routing, extraction, GDS and the hand-off views.
- The full sign-off run at each level, and its figures (slack with
  parasitics, IR drop, DRC and LVS).
- The top's mutation check: with no mutant active, the workload, memory
  test and convolution review runs fail on the RTL as the mutation check's
  reader flattens it (wrong convolution results), while they pass on the RTL
  as the simulator reads it. The cause is being traced; it is listed in
  `signoff/pending`.
- Equivalence proofs of the netlists, the scan shift simulation through
  every chain and the scan description.
- RAM-sequential test patterns for the logic around the macros: the
  wrappers keep macro contents through scan shift, but no pattern
  generator is available.
- `MAC_LANES` is 64 because its partition (35,719 cells) comes nearer the
  planned 65,000 than 32 lanes (30,809 cells); both are far below the plan.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The SystemVerilog RTL, one module a file |
| `tb/` | The reference model, the testbenches and the SRAM and clock-gate simulation models |
| `constraints/` | Constraints by level and mode (`func`, `shift`, `capture`, `mbist`) |
| `flow/` | The layout scripts by stage and the make includes |
| `tools/` | Tool command lines, the synthesis script and hooks ([tools/README.rst](tools/README.rst)) |
| `signoff/` | Sign-off configurations and the locked limits |
| `designs/` | The design descriptions that sign-off reads |
| `scripts/` | The project's own checks |
| `tests/` | Inputs of the project's own checks |
| `doc/` | [Specification](doc/specification.rst), [interface](doc/interface.rst), [design review](doc/design_review.rst) |
| `runs/` | Table and records of the runs |

## Building and testing

The flow needs the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), OpenROAD, Verilator, the
ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and the sign-off command
`signoff`, which is the project's sign-off. `build/` holds every result.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off lock, design and bench at both levels, mutants, the flow through placement at full size, early sign-off on each placed design, the floorplan, Vt mix and four-state checks |
| `make conv_partition-place`, `make razorbill-place` | The flow of one level through placement (the top builds the partition first) |
| `make LEVEL-timing` | Placed timing in every mode |
| `make doc-images` | The pictures in `doc/images` |

`THREADS` (default 4) sets the thread count of every tool run; results
repeat exactly at a fixed count.
