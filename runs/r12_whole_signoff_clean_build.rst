R12: both levels' whole sign-off runs on the clean-clone build
==============================================================

The build that the CI run of R11 made from a clean clone of commit
``0d1817d`` was moved into the working checkout's build folder, under the
same relative paths. ``make THREADS=8 razorbill-final`` then found every
stage's inputs unchanged and redid nothing (3 s). Both whole sign-off runs
read that build at commit ``b0dce16``, whose design, constraints, flow and
sign-off configuration are those of ``0d1817d``; the commits between them
changed documents only. Unlike R08 and R10, these runs read the
configuration with the ``partition_report`` entry that R10's drop analysis
on the memory test added. Both runs were made without ``--record``, so
their record check compared every recorded figure with ``runs/signoff.csv``.
No other run was going on beside them.

Partition: SIGNOFF PASS
-----------------------

``signoff run signoff/conv_partition.toml -j 14`` ended **SIGNOFF PASS
conv_partition** after 10 min 29 s: 28 checks passed, and frozen, antenna,
rebuilt, levels, goals and faults had nothing to judge. Its record check
passed 16 of 16 items, so its figures equal R08's: setup +18.9 ps, hold
+9.6 ps, 83.17 mW on the densest run, 35,961 cells from synthesis. As
printed, less the notes that list single mutants and scan inputs:

.. code-block:: text

   signoff 1.6d: conv_partition (block, asap7); logs in build/signoff/conv_partition
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 34 s
           note: the design has 35797 of the 130000 cells planned
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 38 s
           note: latches that are listed: 24
           note: constant outputs that are listed: 16
   PASS  design       14 of 14 items passed, 51 s
   PASS  coverage     3 of 3 items passed, 73 s
   PASS  bench        13 of 13 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 116 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
   PASS  placement    4 of 4 items passed, 152 s
   PASS  crossings    9 of 9 items passed, 196 s
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: static/scan_in
   PASS  grid         7 of 7 items passed, 200 s
   PASS  lvs          7 of 7 items passed, 204 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  electrical   25 of 25 items passed, 264 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 265 s
   PASS  corners      17 of 17 items passed, 266 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        72 of 72 items passed, 266 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  power        3 of 3 items passed, 310 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  macros       7 of 7 items passed, 324 s
   PASS  rtl          7 of 7 items passed, 341 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
           note: not a full proof: 1600 of 16221 compare points rest on 20000 random cycles (u_lanes.acc_q[101], u_lanes.acc_q[102], u_lanes.acc_q[103] and 1597 more)
   PASS  routing      6 of 6 items passed, 387 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      20 of 20 items passed, 396 s
   PASS  ir           2 of 2 items passed, 447 s
           note: static, with ideal supplies: VDD over its 37 pin shapes on M6; VSS over its 37 pin shapes on M6
   PASS  mutants      2 of 2 items passed, 508 s
   PASS  drc          3 of 3 items passed, 526 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 85 of the die's 425 windows; --seed draws others
           note: 52710 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  exceptions   3 of 3 items passed, 621 s
   PASS  constrained  33 of 33 items passed, 621 s
   PASS  clocks       20 of 20 items passed, 621 s
   PASS  sdc          38 of 38 items passed, 622 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_pair_cycles=16 bench_mac_lanes=64 synth_cells=35961 die_area_um2=39549 core_area_um2=37816 cell_area_um2=5878.3 wire_length_um=4.381e+05 power_mw=83.168 period_ns=0.741 setup_slack_ns=0.018882 hold_slack_ns=0.009603 timed_endpoints=50760 exceptions=10 excepted_endpoints=72
   SIGNOFF PASS conv_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top: SIGNOFF PASS
-----------------

``signoff run signoff/razorbill.toml -j 14``, after the partition's run,
whose report it read, ended **SIGNOFF PASS razorbill** after 1 h 40 min:
30 checks passed, and frozen, antenna, rebuilt and faults had nothing to
judge. Its record check passed 21 of 21 items, so its figures equal R10's:
setup +10.7 ps at SS, hold +11.1 ps at FF, 420.28 mW on the densest
workload, drop 1.35% (VDD) and 1.33% (VSS) against 1.6%, and the same
1,025,308 unjudged DRC markers. R10's run on the same layout took 3 h 47 min
beside other runs. The bench check printed no note on its run time this
time (R10's said 56 s; the limit of that note is 40 s). As printed, less
the notes that list single mutants and scan inputs:

.. code-block:: text

   signoff 1.6d: razorbill (block, asap7); logs in build/signoff/razorbill
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 58 s
           note: cells inside conv_partition are not counted
   PASS  structure    7 of 7 items passed, 58 s
           note: latches that are listed: 8
           note: unread inputs that are listed: 6
   PASS  design       14 of 14 items passed, 61 s
   PASS  bench        11 of 11 items passed, 91 s
   PASS  equiv        6 of 6 items passed, 98 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 51 more
   PASS  coverage     3 of 3 items passed, 99 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
   PASS  rtl          6 of 6 items passed, 102 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 51 more
   N/A   antenna      the kit has no antenna rules
   PASS  gatesim      12 of 12 items passed, 214 s
   PASS  grid         7 of 7 items passed, 640 s
   PASS  mutants      2 of 2 items passed, 678 s
   PASS  placement    4 of 4 items passed, 963 s
   PASS  lvs          7 of 7 items passed, 2006 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: conv_partition
   PASS  drc          3 of 3 items passed, 2246 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128
           note: the deck ran on 541 of the die's 2704 windows; --seed draws others
           note: 1025308 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  power        5 of 5 items passed, 2766 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each conv_partition counts with the 83.17 mW of its own run
           note: the power of fakeram7_256x32, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  crossings    18 of 18 items passed, 2966 s
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: static/u_hash.g_bank*.u_bank.fail_q, other/rst_n, other/trst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  macros       15 of 15 items passed, 2967 s
   PASS  parasitics   3 of 3 items passed, 3883 s
   PASS  electrical   25 of 25 items passed, 3883 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        84 of 84 items passed, 3884 s
           note: paths that touch fakeram7_256x32, fakeram_256x128 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: conv_partition
   PASS  corners      17 of 17 items passed, 3884 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  ir           2 of 2 items passed, 4918 s
           note: static, with ideal supplies: VDD at the 450 points of power.sources; VSS at the 450 points of power.sources
   PASS  constrained  33 of 33 items passed, 5210 s
           note: timed by set_max_delay alone, with no port budget: link_rst_n, rst_n, trst_n
   PASS  clocks       44 of 44 items passed, 5210 s
   PASS  exceptions   3 of 3 items passed, 5210 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/razorbill/capture.sdc:37, constraints/razorbill/func.sdc:34, constraints/razorbill/mbist.sdc:43
   PASS  sdc          40 of 40 items passed, 5210 s
   PASS  routing      6 of 6 items passed, 6009 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_ingest_events_per_kcycle=1000 bench_pair_cycles=16 bench_mac_lanes=64 bench_mbist_cycles=20607 bench_config_stall_link_cycles=1190 synth_cells=18416 die_area_um2=2.6767e+05 core_area_um2=2.6544e+05 cell_area_um2=5613.1 wire_length_um=6.8115e+05 power_mw=420.28 period_ns=0.741 setup_slack_ns=0.010662 hold_slack_ns=0.011107 timed_endpoints=60104 exceptions=36 excepted_endpoints=31134 max_delays_ns=30.741 pair_cycle_lanes=1024
   SIGNOFF PASS razorbill: 30 passed; not applicable: frozen, antenna, rebuilt, faults
