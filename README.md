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

The design is **not signed off**. RTL, testbenches, constraints and the
flow through placement are in place at both levels and pass CI; the clock
tree, routing, GDS, the hand-off views and the full sign-off run are open.
The placed figures below come from the CI run R04 at commit `fc1409c` (the
same figures as runs R02 and R03, see [runs](runs/index.rst)); the bench
figures come from the sign-off command's bench check at commit `c13c741`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, placed setup slack, every mode | within -37 ps at placement | partition +31.6 ps, top +57.2 ps | R04 |
| Ingest at half table load | at least 1,000 events a kilocycle | 1,000 | bench `workload` |
| Pair cycles x MAC lanes | at most 1,024 | 16 x 64 = 1,024 | bench `workload`, partition bench |
| Memory test of 64 macros | under 30,000 core cycles | 20,607 | bench `mbist` |
| SLVT share of cells | at most 35% at each level | partition 24.9%, top 18.3% | R04 |
| Scan chains, partition | 12, within 2% | 12 of 396 to 397 flops | R04 |
| Scan chains, top | 8, within 2% | 8 of 602 to 604 flops | R04, scan shift check |
| Partition utilization | 62% | 59.7% at placement, before the tree and hold buffers | R04 |
| Keep-out, pin sides, channels, layers | as specified | all pass the floorplan check | R04 |
| Static IR drop | 0.8% partition, 1.6% top | not run | |
| Sign-off | SIGNOFF PASS at both levels | lock, design, bench, mutants and coverage pass; early sign-off passes; the rest not run | CI |

Closed:

- Both levels at full size (35,719 partition cells at 64 lanes, 18,455 of
  the top's own), synthesized, floorplanned, scan-swapped, stitched and
  placed, with every mode's placed timing inside the target.
- The testbench (6 runs) and the partition testbench (10 runs) pass in the
  sign-off command's bench check, and both catch its mutants above its bars
  (27 of 30 at the top). Coverage passes at both levels. The survivors that
  no port can show are listed with their reasons in `tb/survivors.txt`.
- The synthesized and placed netlists of both levels are proved equal to
  the RTL, and the scan shift simulation flushes every chain of both placed
  netlists.
- The four-state reset check, the floorplan check, the Vt mix check, the
  scan checks, the equivalence check and the scan select proof pass, and
  each fails on its own bad input.
- The scan and TAP description is generated in
  [doc/scan_description.rst](doc/scan_description.rst).

Open:

- Clock tree, routing, extraction, GDS and the hand-off views. The stages
  exist, and on the partition the tree and the repair after it meet setup
  (+12.1 ps at SS) and hold (+11.4 ps at FF) in every mode (R05). Its
  global route overflows by one track on 68 edges, and the four weight
  macros, which the floorplan lays on their side, have no pin access for
  the router, so the partition's macro placement must change before it can
  route. A trial with all twelve macros upright in one row above the port
  strip brought global route to 4 edges over, and has not routed yet. The
  top has no back end run yet.
- The full sign-off run at each level, and its figures (slack with
  parasitics, IR drop, DRC and LVS), flat timing across the hierarchy,
  gate-level runs of the bench, and the memory test on the final netlists.
- RAM-sequential test patterns for the logic around the macros: the
  wrappers keep macro contents through scan shift, but no pattern
  generator is available here.
- `MAC_LANES` is 64 because its partition (35,719 cells) comes nearer the
  planned 65,000 than 32 lanes (30,809 cells); both are far below the plan.
- The top bench takes about 40 s of simulation for its six runs, at the
  edge of its budget.

![Placed partition](doc/images/conv_partition_placed.png)

The placed partition (242.5 x 163.1 um): the feature macros in pairs along
the port edge (south), the weight macros lying at the far edge, and the
port cluster at the east end of the south edge.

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
| `make ci` | The test command: sign-off lock, design, bench and mutants at both levels, the flow through placement at full size, early sign-off on each placed design, and the project's own checks (floorplan, Vt mix, four-state reset, scan shift, equivalence, scan select proof), each also on its bad input |
| `make conv_partition-place`, `make razorbill-place` | The flow of one level through placement (the top builds the partition first) |
| `make LEVEL-timing` | Placed timing in every mode |
| `make LEVEL-scan-shift`, `make LEVEL-equiv` | The scan shift simulation and the equivalence proofs of one level |
| `make scan-description`, `make doc-images` | The generated scan description and the pictures in `doc/` |

`THREADS` (default 4) sets the thread count of every tool run; results
repeat exactly at a fixed count.
