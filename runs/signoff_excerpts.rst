Sign-off report excerpts
========================

The sign-off command's output in the release run R21, ``make THREADS=12
SIGNOFF_FLAGS=--release signoff`` at commit ``c7a881d``, as printed. Left
out: the line with the version and the log folder, the crossing check's
notes on each scan input, and the mutant check's notes on single survivors
and on mutants set aside by rule (the survivors and their reasons are in
``tb/survivors.txt``). The lines were cut from the run's log by a one-off
filter on those four patterns; the log is not in the repository. Lines are
as long as printed. The record check compared the figures of both runs
with ``runs/signoff.csv``, which the recorded run R20 wrote (the
partition's rows unchanged since R16); the excerpts of release 1.0 (R18) are in this
page as of commit ``dbac6a5``.

Partition, whole run
--------------------

.. code-block:: text

   [conv_partition] sign-off: whole run on build at 12 cores with --release
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 34 s
           note: the design has 35797 of the 130000 cells planned
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 42 s
           note: latches that are listed: 24
           note: constant outputs that are listed: 16
   PASS  design       14 of 14 items passed, 52 s
   PASS  coverage     3 of 3 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 148 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
   PASS  placement    4 of 4 items passed, 158 s
   PASS  bench        13 of 13 items passed, 164 s
   PASS  grid         7 of 7 items passed, 202 s
   PASS  crossings    9 of 9 items passed, 227 s
           note: scan_en is taken as 0, so paths along the scan chains are not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: static/scan_in
   PASS  lvs          7 of 7 items passed, 239 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  parasitics   3 of 3 items passed, 268 s
   PASS  electrical   25 of 25 items passed, 269 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        72 of 72 items passed, 270 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  corners      17 of 17 items passed, 270 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  macros       7 of 7 items passed, 348 s
   PASS  gatesim      20 of 20 items passed, 455 s
   PASS  rtl          7 of 7 items passed, 457 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
           note: not a full proof: 1600 of 16221 compare points rest on 20000 random cycles (u_lanes.acc_q[101], u_lanes.acc_q[102], u_lanes.acc_q[103] and 1597 more)
   PASS  routing      6 of 6 items passed, 513 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  power        3 of 3 items passed, 542 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 14581 to 18107.1 ns of the run's 19141.5
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  exceptions   3 of 3 items passed, 656 s
   PASS  clocks       20 of 20 items passed, 656 s
   PASS  constrained  33 of 33 items passed, 656 s
   PASS  sdc          38 of 38 items passed, 658 s
   PASS  drc          3 of 3 items passed, 686 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 80 of the die's 400 windows; --seed draws others
           note: 50834 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 698 s
   PASS  ir           2 of 2 items passed, 708 s
           note: static, with ideal supplies: VDD over its 36 pin shapes on M6; VSS over its 36 pin shapes on M6
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_dense_start_ns=14581 bench_dense_end_ns=18107 bench_pair_cycles=16 bench_mac_lanes=64 bench_mbist_start_ns=19.637 bench_mbist_end_ns=15197 synth_cells=35961 die_area_um2=38655 core_area_um2=36938 cell_area_um2=5870.4 wire_length_um=4.4172e+05 power_mw=96.79 period_ns=0.741 setup_slack_ns=0.03224 hold_slack_ns=0.005957 timed_endpoints=50760 exceptions=10 excepted_endpoints=72
   SIGNOFF PASS conv_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   [conv_partition] sign-off: SIGNOFF PASS

Top, whole run
--------------

.. code-block:: text

   [razorbill] sign-off: whole run on build at 12 cores with --release
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 68 s
           note: cells inside conv_partition are not counted
   PASS  structure    7 of 7 items passed, 69 s
           note: latches that are listed: 8
           note: unread inputs that are listed: 6
   PASS  design       14 of 14 items passed, 72 s
   PASS  rtl          6 of 6 items passed, 133 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 51 more
   PASS  equiv        6 of 6 items passed, 134 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 51 more
   N/A   antenna      the kit has no antenna rules
   PASS  bench        12 of 12 items passed, 148 s
   PASS  coverage     3 of 3 items passed, 191 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
   PASS  gatesim      14 of 14 items passed, 259 s
   PASS  mutants      2 of 2 items passed, 783 s
   PASS  lvs          7 of 7 items passed, 1710 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: conv_partition
   PASS  crossings    18 of 18 items passed, 1811 s
           note: scan_en is taken as 0, so paths along the scan chains are not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: static/u_hash.g_bank*.u_bank.fail_q, other/rst_n, other/trst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  placement    4 of 4 items passed, 2358 s
   PASS  drc          3 of 3 items passed, 2710 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128
           note: the deck ran on 541 of the die's 2704 windows; --seed draws others
           note: 1644511 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  grid         7 of 7 items passed, 2815 s
   PASS  power        5 of 5 items passed, 3993 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 33364.4 to 78921.3 ns of the run's 81972.8
           note: each conv_partition counts with the 96.79 mW of its own run
           note: the power of fakeram7_256x32, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  parasitics   3 of 3 items passed, 4358 s
   PASS  electrical   25 of 25 items passed, 4358 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        84 of 84 items passed, 4360 s
           note: paths that touch fakeram7_256x32, fakeram_256x128 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: conv_partition
   PASS  corners      17 of 17 items passed, 4360 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  macros       15 of 15 items passed, 5836 s
   PASS  ir           2 of 2 items passed, 5849 s
           note: static, with ideal supplies: VDD at the 450 points of power.sources; VSS at the 450 points of power.sources
   PASS  clocks       44 of 44 items passed, 6220 s
   PASS  constrained  33 of 33 items passed, 6220 s
           note: timed by set_max_delay alone, with no port budget: link_rst_n, rst_n, trst_n
   PASS  exceptions   3 of 3 items passed, 6221 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/razorbill/capture.sdc:37, constraints/razorbill/func.sdc:34, constraints/razorbill/mbist.sdc:43
   PASS  sdc          40 of 40 items passed, 6221 s
   PASS  routing      6 of 6 items passed, 7109 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s
   figures: bench_ingest_events_per_kcycle=1000 bench_dense_start_ns=33364 bench_dense_end_ns=78921 bench_pair_cycles=16 bench_mac_lanes=64 bench_mbist_cycles=20607 bench_mbist_start_ns=10740 bench_mbist_end_ns=25890 bench_config_stall_link_cycles=1190 synth_cells=18350 die_area_um2=2.6364e+05 core_area_um2=2.6143e+05 cell_area_um2=5535.8 wire_length_um=6.8331e+05 power_mw=475.48 period_ns=0.741 setup_slack_ns=0.031233 hold_slack_ns=0.005881 timed_endpoints=60104 exceptions=36 excepted_endpoints=31134 max_delays_ns=30.741 pair_cycle_lanes=1024
   SIGNOFF PASS razorbill: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   [razorbill] sign-off: SIGNOFF PASS
