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

![Routed top level](doc/images/razorbill_routed.png)

The routed top (515.3 x 519.5 um, run R09), signal wires only: four partitions around the
spine of top logic and memories, the scan chains and the core clock rising
on M7 through the south partitions, and the test strip with the keep-out at
the south-west corner.

## Status

Both levels are **signed off**: the whole sign-off run of each ends
SIGNOFF PASS, the partition's in R08 and the top's in R10, with nothing
pending, and both ended SIGNOFF PASS again in R12, on a build made from a
clean clone and read at commit `b0dce16`. The top's supply grid was
redrawn in R09, and its drop is 1.35% (VDD) and 1.33% (VSS) against 1.6%. Both levels are routed with no router
violation, their GDS and hand-off views are built from one make command,
flat timing across the hierarchy has no negative slack, the top's bench
passes on the final netlists of both levels together, and the RTL is
frozen.

The layout and sign-off figures below come from runs R08 to R10 in
[runs](runs/index.rst). The partition's are from R08: `make THREADS=8
razorbill-final` at commit `bfbcffc` and the sign-off run on that build.
The top's are from R09: the same build with the top rebuilt from its
floorplan at commit `808592e` (its supply grid had changed), and flat
timing and the final-netlist checks on it. The top's sign-off figures are
from its whole run on that build in R10, at commit `d745eae`, and equal
those of its R09 run. A CI run from a clean clone of commit `0d1817d` on a
new machine (R11) rebuilt both levels from the committed files with the
same layout figures, and passed in 68 minutes (60 minutes at `6bc97d1`).
The whole sign-off runs of both levels on that build (R12), with the
configuration of that commit, gave every recorded figure again. Runs R06 and R07
tell how the layout got there. The bench
figures come from the sign-off command's bench check.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock 741 ps at SS, setup slack, every mode | not negative | partition +18.9 ps (sign-off, R08); top +10.7 ps (sign-off, R10) | R08, R10 |
| Hold slack at FF, every mode | not negative | partition +9.6 ps (sign-off, R08); top +11.1 ps (sign-off, R10) | R08, R10 |
| Flat timing across the hierarchy, SS and FF, every mode | not negative | setup +13.9 ps, hold +9.7 ps, no negative slack | R09 |
| Port registers from their clock's mean arrival | within 30 ps | partition 17.2 ps (sign-off, R08), top 25.7 ps (flow, R09) | R08, R09 |
| Ingest at half table load | at least 1,000 events a kilocycle | 1,000 | bench `workload` |
| Pair cycles x MAC lanes | at most 1,024 | 16 x 64 = 1,024 | bench `workload`, partition bench |
| Memory test of 64 macros | under 30,000 core cycles, passing on the final netlist | 20,607; the bench's memory test passes on the final netlists of the top and its four partitions together (R10), as does every other run of the top's bench | bench `mbist`, R10, [log](runs/bist_final_netlist.rst) |
| SLVT share of cells | at most 35% at each level | partition 23.8% (R08), top 28.2% (R09) of the final cells (scripts/vt_mix.py on final.def) | R08, R09 |
| Scan chains, partition | 12, within 2% | 12 of 396 to 397 flops, 24 lockup latches | R08, scan shift check |
| Scan chains, top | 8, within 2% | 8 of 602 to 604 flops, 8 lockup latches | R09, scan shift check |
| Partition outline | 1.5:1 at 62% utilization | 242.514 x 163.080 um die, 1.487:1, 60.5% | R08 |
| Top outline | near square, channels at most 10 um | 515.268 x 519.480 um, channels 8.964 um, 67.2% | R09 |
| Keep-out, pin sides, layers | as specified | all pass the layout check on the routed DEFs | R08, R09 |
| Router violations | none | 0 at both levels | R08, R09 |
| Static IR drop | 0.8% partition, 1.6% top | partition 0.33% on the densest run, 0.48% on the memory test run (R08); top 2.39% VDD and 2.83% VSS with the first R09 grid (sign-off, `--only power,ir`), 1.35% VDD and 1.33% VSS with the final grid (sign-off, R09 and R10), 1.51% VDD and 1.48% VSS on the memory test run (R10) | R08, R09, R10 |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS (R08, and R12 with 28 checks passed); top SIGNOFF PASS (R10, 29 checks passed, and R12 with 30, its record check among them) | R08, R10, R12 |

**RTL freeze** is declared at commit `bfbcffc`, whose RTL both sign-off runs
of R08 read. The partition's die is 242.514 x 163.080 um with its core at
238.194 x 158.760 um (60.5% utilization by cells, taps and macros); the
top's die is 515.268 x 519.480 um with its core at 513.108 x 517.320 um
(67.4%). Later RTL changes need a reason from a report, a review or a
failing test.

Closed:

- Both levels are synthesized, placed, clock-tree built, routed with no
  router violation, filled and written as GDS, LEF, a Liberty view per
  corner, netlist and SPEF (`make handoff`), from one make command.
- The testbench (6 runs) and the partition testbench (10 runs) pass, and
  both catch the sign-off command's mutants above its bars. Coverage passes
  at both levels. The survivors that no port can show are listed with their
  reasons in `tb/survivors.txt`.
- The synthesized and final netlists of both levels are proved equal to the
  RTL, and the scan shift simulation flushes all 56 chains of the final
  netlists.
- The top's bench passes all six of its runs on the final netlists of the
  top and its four partitions together (`make razorbill-netlist-sim`, R10),
  the memory test of all 64 macros among them, with the same output as on
  the RTL.
- Flat timing across the hierarchy, in every mode at SS and FF, has no
  negative slack.
- The floorplan and layout checks, the Vt mix check, the four-state reset
  check, the scan checks, the equivalence check, the scan select proof, the
  bump feed point check and the SDC inlining pass, and each fails on its own
  bad input.
- The scan and TAP description is generated in
  [doc/scan_description.rst](doc/scan_description.rst).

Open:

- The rebuilt top has less setup margin than R08 (+10.7 ps against +60.3 ps
  at sign-off, R10): the grid change moved the placement, and
  the clock tree came out 86 ps longer at SS.
- The partition's timing views carry no scan arcs (they are written from
  its functional constraints), so the top's sign-off does not time the
  shift paths into and out of the partitions. Flat timing does, and passes.
- RAM-sequential test patterns for the logic around the macros: the
  wrappers keep macro contents through scan shift, but no pattern generator
  is available here.
- `MAC_LANES` is 64 because its partition (35,961 cells) comes nearer the
  planned 65,000 than 32 lanes; both are far below the plan.
- The top bench's six runs took 56 s in the sign-off command's bench
  check beside other runs (R10). Over 40 s, that command notes, its
  gatesim and mutants checks slow down. Alone, in R11 and R12, it printed
  no such note, so the runs stayed under 40 s there.
- The top's bench on the final netlists runs without cell delays and from
  an all-X start only, so it checks function, not timing.
- The top's DRC check leaves 1,025,308 markers unjudged, in 17 rules that
  stock blocks break too (R10). Most are the AUX.2 via rules of the supply
  mesh (V7.M8.AUX.2 alone has 677,597), which, as the flow's KLayout deck
  words them, want each cut to be exactly as wide as the metal above it
  across that metal's length: every cut on a strap or wire wider
  than the cut breaks them. That reading comes from the rules' text; the
  markers were not matched to the drawn vias one by one.

![Routed partition](doc/images/conv_partition_routed.png)

The routed partition (242.5 x 163.1 um): all twelve macros upright in one
row of six facing pairs above the port strip along the south edge, the
logic above them, and the port cluster at the east end of the south edge.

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
| `doc/` | [Specification](doc/specification.rst), [interface](doc/interface.rst), [design review](doc/design_review.rst), [hand-off for chip integration](doc/integration.rst) |
| `runs/` | Table and records of the runs |

## Building and testing

The flow needs the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), OpenROAD, Verilator, the
ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and the sign-off command
`signoff`, which is the project's sign-off. `build/` holds every result.

| Command | What it does |
|---|---|
| `make ci` | The test command (at `THREADS=8`): sign-off lock, design, bench, coverage and mutants at both levels; the flow of both levels through detailed routing, fill, views and GDS; sign-off's placement, macros, grid, routing, slack, constrained, exceptions, clocks and electrical checks on the routed partition, and its macros, grid and routing checks on the routed top (the top's timing checks take longer than CI allows, so flat timing judges its slack there); early sign-off on each placed design; the layout checks, flat timing, scan shift, the top's bench and equivalence on the final netlists, the bump check and the hand-off; and the project's own checks on their bad inputs |
| `make razorbill-final` | Both levels from RTL to the final layout, views and GDS (the partition first) |
| `make LEVEL-STAGE` | One stage of one level, as [tools/README.rst](tools/README.rst) lists |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of each level in `build/LEVEL/handoff`, as [the hand-off page](doc/integration.rst) describes |
| `make razorbill-flat-timing` | Flat timing across the hierarchy, every mode at SS and FF |
| `make LEVEL-scan-shift`, `make LEVEL-equiv` | The scan shift simulation and the equivalence proofs of one level's final netlist |
| `make razorbill-netlist-sim` | The top's bench, every run, on the final netlists of the top and its partitions (`NETLIST_SIM_RUNS` picks runs) |
| `make razorbill-bumps` | The bump feed points for sign-off, `signoff/razorbill.bumps.toml` |
| `make scan-description`, `make doc-images` | The generated scan description and the pictures in `doc/` |
| `signoff run signoff/LEVEL.toml` | The whole sign-off run of a level, the partition first |

`THREADS` (default 4) sets the thread count of every tool run; results
repeat exactly at a fixed count.
