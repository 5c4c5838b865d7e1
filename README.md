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

The routed top of release 1.1 (514.7 x 512.2 um, drawn in run R20),
signal wires only: four partitions around the spine of top logic and
memories, the scan chains and the core clock rising on M7 through the
south partitions, and the test strip with the keep-out at the south-west
corner.

## Status

**Release 1.1** rests on commit `c7a881d` and on its release run R21:
`make THREADS=12 SIGNOFF_FLAGS=--release signoff` in a clean clone of
that commit passed every project check of the final layouts and ended
with **SIGNOFF PASS** in the whole sign-off run of each level with
`signoff run --release`, the partition with 29 checks passed and
the top with 30, nothing pending and no listed miss. It replaces
release 1.0 (commit `2eb12e1`, run R18). The top's layout is that of
commit `0c09769` (run R20, built at `THREADS=8`); the partition's is
release 1.0's, from commit `b456777` (run R16), and R20 rebuilt it bit for
bit. The commits after `c7a881d` change only records, documents, a
survivor's written reason and where the final-netlist bench takes its
default runs (`designs/razorbill.json`, the same seven runs). The partition is at 62.0% utilization on a
242.244 x 159.570 um die (38,654.9 um2, goal at most 38,800), and the top on
514.728 x 512.190 um (263,638.5 um2, goal at most 264,000). Power and drop
are taken over the densest window of the workload, and the memory test
drop over the March C- run alone.

The figures below come from the release run R21 in [runs](runs/index.rst),
which gave the same figures as the recorded run R20 on the same layouts;
the memory test drop comes from R20's `--only power,ir` runs, and the
bench figures from the sign-off command's bench check. CI (`.ci/run`)
passed from a clean clone of the release commit in 54 minutes, in three
lanes, and rebuilt both final DEFs bit for bit (R22). Runs R06 to R12 tell
how the layout got there; R13 to R15 are the shift views, the pattern
generation try and the unit sizes, R16 the closure at the frozen outline,
and R20 the top laid out again for release 1.1.

| Target | Limit | Release 1.1 (R21) |
|---|---|---|
| Core clock 741 ps at SS, setup slack, every mode | not negative | partition +32.2 ps, top +31.2 ps (sign-off) |
| Hold slack at FF, every mode | not negative | partition +6.0 ps, top +5.9 ps (sign-off) |
| Flat timing across the hierarchy, SS and FF, every mode | not negative | setup +24.2 ps at SS (shift +120.8 ps), hold +2.7 ps at FF |
| Port registers from their clock's mean arrival | within 30 ps | partition 20.1 ps, top 15.3 ps (sign-off) |
| Ingest at half table load | at least 1,000 events a kilocycle | 1,000 (bench `workload`) |
| Pair cycles x MAC lanes | at most 1,024 | 16 x 64 = 1,024 (bench `workload`, partition bench) |
| Memory test of 64 macros | under 30,000 core cycles, passing on the final netlist | 20,607 core cycles; the bench's memory test runs pass on the final netlists of the top and its four partitions together ([log](runs/bist_final_netlist.rst)) |
| SLVT share of cells | at most 35% at each level | partition 26.8%, top 29.2% of the final cells (scripts/vt_mix.py) |
| Scan chains, partition | 12, within 2% | 12 of 396 to 397 flip-flops, 24 lockup latches |
| Scan chains, top | 8, within 2% | 8 of 602 to 604 flip-flops, 8 lockup latches |
| Partition outline | 1.5:1 at 62% utilization, at most 38,800 um2 | 242.244 x 159.570 um die, 1.533:1 core, 62.0%, 38,654.9 um2 |
| Top outline | near square, channels at most 10 um, at most 264,000 um2 | 514.728 x 512.190 um, channels 8.64 um, 66.8%, 263,638.5 um2 |
| Keep-out, pin sides, layers | as specified | the layout checks pass on both routed DEFs |
| Router violations | none | 0 at both levels |
| Power on the densest window | (reported) | partition 96.79 mW, top 475.48 mW |
| Static IR drop, densest window | 0.8% partition, 1.6% top | partition 0.46% (VDD) and 0.44% (VSS), top 1.25% (VDD) and 1.21% (VSS) |
| Static IR drop, memory test window | 0.8% partition, 1.6% top | partition 0.52% (VDD) and 0.48% (VSS), top 1.25% (VDD) and 1.20% (VSS) (R20, `--only power,ir` runs on the same layouts) |
| Clock insertion and skew at the registers, SS | (reported) | partition 235.2 ps and 29.3 ps, top 421.1 ps and 32.6 ps (`make LEVEL-clock-figures`) |
| Sign-off | SIGNOFF PASS at both levels | both SIGNOFF PASS with the release bars (R21) |

**RTL freeze** is declared at commit `bfbcffc`. Later RTL changes need a
reason from a report, a review or a failing test. One has come since: the
memory test controller now starts a run after a finished one without a
core reset (commit `b0ed058`, with the bench run `mbist_repeat` that fails
without it).

Closed:

- Release 1.1: both levels SIGNOFF PASS with the release bars at commit
  `c7a881d` (R21), after the recorded run R20 on the same layouts.
- Both levels are synthesized, placed, clock-tree built, routed with no
  router violation, filled and written as GDS, LEF, a functional and a
  shift-mode Liberty view per corner, netlist, SPEF and an SDC per mode
  that reads alone (`make handoff`), from one make command, and `make
  signoff` rebuilds and signs off both.
- The testbench (7 runs) and the partition testbench (10 runs) pass, and
  both catch the sign-off command's mutants above its bars. Coverage passes
  at both levels. The survivors that no port can show are listed with their
  reasons in `tb/survivors.txt`.
- The synthesized and final netlists of both levels are proved equal to the
  RTL, and the scan shift simulation flushes all 56 chains of the final
  netlists.
- The top's bench passes all seven of its runs on the final netlists of the
  top and its four partitions together (`make razorbill-netlist-sim`).
- Flat timing across the hierarchy, in every mode at SS and FF, has no
  negative slack, and the top timed in shift on the partition's shift view
  agrees with flat timing on all 192 boundary paths within 4.3 ps
  (bound 10 ps).
- The floorplan and layout checks, the Vt mix check, the four-state reset
  check, the scan checks, the equivalence check, the scan select proof, the
  bump feed point check, the final figures, the shift views, the SDC
  inlining and the hand-off SDC check pass, and each fails on its own bad
  input.
- The scan and TAP description is generated from the final layouts in
  the page [Scan chains, test access port and memory test](doc/scan_description.rst).

Open:

- RAM-sequential test patterns for the logic around the macros (review
  finding C2). One try of a stuck-at pattern generator on the partition's
  final netlist (R14) gave 8 random patterns, 78.67% of faults by its own
  count, but 7 of the 8 unload unknown values from macro-fed flip-flops
  when shifted through the chains, so no pattern set is delivered.
- The whole sign-off run times the top's shift mode on the partition's
  functional views; the shift views are checked against flat timing by
  `make razorbill-shift-views` instead.
- Hold margin is thin: the partition's hold at FF is +6.0 ps at 62%
  utilization (+9.6 ps at 60.5% in R08), and flat timing of the top with
  both netlists has +2.7 ps at FF in shift and +3.9 ps in the other modes
  (R20).
- `trst_n` has no release synchronizer, though the plan gave every reset
  one; the interface specification asks you to hold `tms` at 1 while it
  rises.
- The memories' clock pins hang on the driver of the nearest register
  leaf, which lies 23.2 to 48.9 um away for the four rulebook banks and up
  to 42.8 um for the hash banks in R20; the top's tree was not changed at
  its cause.
- The top's bench on the final netlists runs without cell delays and from
  an all-X start only, so it checks function, not timing.
- The top's DRC check leaves 1,644,511 markers unjudged, and the
  partition's 50,834, in rules that stock blocks break too (R21). Most are
  the AUX.2 via rules of the supply mesh (V7.M8.AUX.2 alone has 1,204,328
  at the top, and V6.M7.AUX.2 242,653), which, as the flow's KLayout
  deck words them, want each cut to be as wide as the metal above it
  across that metal's length; the markers were not matched to the drawn
  vias one by one.
- The bench run `mbist_repeat` shows at the ports that a run started after
  a finished one writes the macros only through its third, aborted run;
  that the second, whole run writes them is inferred from its length and
  its status, and only the center weight words are read back.
- The bench does not time the frame close against the upper bound that
  the interface specification gives, so the top's mutant survivor 4,
  which lengthens the close, stays (`tb/survivors.txt`).
- Each hand-off SDC counts a clock's port budgets from one register that
  the flow picks near the mean arrival over SS, TT and FF, while sign-off
  picks one at each corner on its own parasitics. On the flow's
  parasitics the two arrivals differ by at most 1.4 ps; on sign-off's the
  difference was not measured (hand-off page, Constraints).
- The locked limits' comments still quote the planned 65,000 and 35,000
  cells; the specification gives the measured sizes.

![Routed partition](doc/images/conv_partition_routed.png)

The routed partition (242.2 x 159.6 um): all twelve macros upright in one
row of six facing pairs above the port strip along the south edge, the
logic above them, and the port cluster at the east end of the south edge.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The SystemVerilog RTL, one module a file |
| `tb/` | The reference model, the testbenches and the SRAM and clock-gate simulation models |
| `constraints/` | Constraints by level and mode (`func`, `shift`, `capture`, `mbist`) |
| `flow/` | The layout scripts by stage and the make includes |
| `tools/` | Tool command lines, the synthesis script and hooks ([Tools](tools/README.rst)) |
| `signoff/` | Sign-off configurations and the locked limits |
| `designs/` | The design descriptions that sign-off reads |
| `scripts/` | The project's own checks |
| `tests/` | Inputs of the project's own checks |
| `doc/` | [Specification](doc/specification.rst), [interface](doc/interface.rst), [design review](doc/design_review.rst), [hand-off for chip integration](doc/integration.rst) |
| `runs/` | Table and records of the runs |

## Building and testing

The flow needs the synthesis, layout, simulation and equivalence tools
named on the page [Tools](tools/README.rst), OpenROAD, Verilator, the
ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and the sign-off command
`signoff`, which is the project's sign-off. `build/` holds every result.

| Command | What it does |
|---|---|
| `make ci` | The test command, in three lanes side by side (`THREADS=8 CI_SIGNOFF_THREADS=4 CI_CHECK_THREADS=3` from `.ci/run`), each step logged in `build/ci` and a failed step stopping the rest. Flow lane: both levels at full size through detailed routing, fill, views and GDS, then sign-off's macros, grid and routing checks on the routed top. Sign-off lane: sign-off lock, design, bench and coverage at both levels, the partition's mutants, its placement, macros, grid, routing, slack, constrained, exceptions, clocks and electrical checks on the routed partition, and the four-state reset check. Checks lane: the top's mutants, then on each level's layout the floorplan and layout checks, the Vt mix, the final figures, scan shift, equivalence, the top's bench on the final netlists, the bump check, flat timing, the shift views against flat timing, the hand-off and early sign-off on the placed design, and last the project's own checks on their bad inputs. The top's whole sign-off run takes longer than CI allows; `make signoff` runs it |
| `make signoff` | From a clean checkout: both levels to GDS, every project check of the final layouts (floorplan and layout checks, Vt mix, bumps, four-state reset, scan shift through every chain, flat timing in every mode at SS and FF, the shift views, the top's bench on the final netlists, and the utilization, insertion and skew of each level), then the whole sign-off run of each level, the partition first; it fails unless both end SIGNOFF PASS. `SIGNOFF_FLAGS` passes flags such as `--record` or `--release` to both runs |
| `make LEVEL-final-figures` | Utilization, and clock insertion and skew at the registers at SS, TT and FF, from the level's final report |
| `make razorbill-final` | Both levels from RTL to the final layout, views and GDS (the partition first) |
| `make LEVEL-STAGE` | One stage of one level, as the page [Tools](tools/README.rst) lists |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of each level in `build/LEVEL/handoff`, as [the hand-off page](doc/integration.rst) describes |
| `make razorbill-flat-timing` | Flat timing across the hierarchy, every mode at SS and FF |
| `make LEVEL-scan-shift`, `make LEVEL-equiv` | The scan shift simulation and the equivalence proofs of one level's final netlist |
| `make razorbill-netlist-sim` | The top's bench, every run, on the final netlists of the top and its partitions (`NETLIST_SIM_RUNS` picks runs) |
| `make razorbill-bumps` | The bump feed points for sign-off, `signoff/razorbill.bumps.toml` |
| `make scan-description`, `make doc-images` | The generated scan description and the pictures in `doc/` |
| `signoff run signoff/LEVEL.toml` | The whole sign-off run of a level, the partition first (`make LEVEL-signoff`) |

`THREADS` (default 4) sets the thread count of every tool run; results
repeat exactly at a fixed count, and the recorded layouts are made at 8.
`make signoff` needs GNU make 4.4 or later.
