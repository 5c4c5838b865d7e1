Sign-off report excerpts
========================

Short excerpts of the sign-off command's output, as printed. Notes that
list single mutants, and the long lists of checks not run, are left out.

Bench, mutants and early sign-off
---------------------------------

From the CI run at commit c63f224, in a clean clone with no lock folder
beside it (so lock reads N/A there; it passes in the checkout).

.. code-block:: text

   ci: sign-off lock, design and bench of conv_partition
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        13 of 13 items passed, 36 s
   figures: bench_pair_cycles=16 bench_mac_lanes=64
   ci: sign-off lock, design and bench of razorbill
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        11 of 11 items passed, 60 s
   figures: bench_ingest_events_per_kcycle=1000 bench_pair_cycles=16 bench_mac_lanes=64 bench_mbist_cycles=20607 bench_config_stall_link_cycles=1190
   ci: sign-off mutants of conv_partition
   PASS  mutants      2 of 2 items passed, 119 s
   ci: sign-off mutants of razorbill
   PASS  mutants      2 of 2 items passed, 525 s
   ci: early sign-off of conv_partition on build/conv_partition/6_place.def
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  placement    2 of 2 items passed, 16 s
   PASS  exceptions   3 of 3 items passed, 165 s
   PASS  constrained  33 of 33 items passed, 165 s
   PASS  sdc          38 of 38 items passed, 166 s
   figures: timed_endpoints=50760 exceptions=14 excepted_endpoints=72
   ci: early sign-off of razorbill on build/razorbill/6_place.def
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  placement    2 of 2 items passed, 19 s
   PASS  constrained  33 of 33 items passed, 124 s
   PASS  exceptions   3 of 3 items passed, 125 s
   PASS  sdc          40 of 40 items passed, 125 s
   figures: timed_endpoints=60104 exceptions=33 excepted_endpoints=30646 max_delays_ns=30.741

Coverage
--------

Run on its own, at commit d425d8f for the partition and e037a52 for the
top.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 67 s
   PASS  coverage     3 of 3 items passed, 71 s

Partition, whole run (R08)
--------------------------

``signoff run signoff/conv_partition.toml -D build=build/p6 -j 8 --record``
on the build of R08 (commit bfbcffc). Notes that list mutants, the crossing
check's note for each scan input, and the DRC and LVS notes on black boxes
are left out.

.. code-block:: text

   signoff 1.6d: conv_partition (block, asap7); logs in build/signoff/conv_partition
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 70 s
           note: the design has 35797 of the 130000 cells planned
   PASS  design       14 of 14 items passed, 74 s
   PASS  structure    7 of 7 items passed, 77 s
           note: latches that are listed: 24
           note: constant outputs that are listed: 16
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 361 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
   PASS  bench        13 of 13 items passed, 385 s
   PASS  coverage     3 of 3 items passed, 417 s
   PASS  grid         7 of 7 items passed, 425 s
   PASS  placement    4 of 4 items passed, 452 s
   PASS  lvs          7 of 7 items passed, 515 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  parasitics   3 of 3 items passed, 899 s
   PASS  electrical   25 of 25 items passed, 900 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        72 of 72 items passed, 904 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  corners      17 of 17 items passed, 904 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  macros       7 of 7 items passed, 920 s
   PASS  crossings    9 of 9 items passed, 945 s
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: static/scan_in
   PASS  power        3 of 3 items passed, 1084 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  routing      6 of 6 items passed, 1281 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  rtl          7 of 7 items passed, 1563 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
           note: not a full proof: 1600 of 16221 compare points rest on 20000 random cycles (u_lanes.acc_q[101], u_lanes.acc_q[102], u_lanes.acc_q[103] and 1597 more)
   PASS  gatesim      20 of 20 items passed, 1630 s
   PASS  ir           2 of 2 items passed, 1715 s
           note: static, with ideal supplies: VDD over its 37 pin shapes on M6; VSS over its 37 pin shapes on M6
   PASS  drc          3 of 3 items passed, 2132 s
           note: the deck ran on 85 of the die's 425 windows; --seed draws others
           note: 52710 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2160 s
   PASS  exceptions   3 of 3 items passed, 2407 s
   PASS  clocks       20 of 20 items passed, 2407 s
   PASS  constrained  33 of 33 items passed, 2408 s
   PASS  sdc          38 of 38 items passed, 2410 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_pair_cycles=16 bench_mac_lanes=64 synth_cells=35961 die_area_um2=39549 core_area_um2=37816 cell_area_um2=5878.3 wire_length_um=4.381e+05 power_mw=83.168 period_ns=0.741 setup_slack_ns=0.018882 hold_slack_ns=0.009603 timed_endpoints=50760 exceptions=10 excepted_endpoints=72
   SIGNOFF PASS conv_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top, whole run (R08)
--------------------

``signoff run signoff/razorbill.toml -D build=build/p6 -j 7 --record`` on
the build of R08 (commit bfbcffc), before ``signoff/pending`` listed the
drop. Notes that list mutants and the crossing check's note for each scan
input are left out.

.. code-block:: text

   signoff 1.6d: razorbill (block, asap7); logs in build/signoff/razorbill
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 144 s
           note: cells inside conv_partition are not counted
   PASS  structure    7 of 7 items passed, 151 s
           note: latches that are listed: 8
           note: unread inputs that are listed: 6
   PASS  design       14 of 14 items passed, 159 s
   PASS  equiv        6 of 6 items passed, 277 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 51 more
   PASS  bench        11 of 11 items passed, 281 s
   PASS  coverage     3 of 3 items passed, 282 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
   N/A   antenna      the kit has no antenna rules
   PASS  rtl          6 of 6 items passed, 449 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 51 more
   PASS  gatesim      12 of 12 items passed, 653 s
   PASS  mutants      2 of 2 items passed, 1153 s
   PASS  grid         7 of 7 items passed, 1340 s
   PASS  placement    4 of 4 items passed, 1372 s
   PASS  crossings    18 of 18 items passed, 1815 s
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: static/u_hash.g_bank*.u_bank.fail_q, other/rst_n, other/trst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  lvs          7 of 7 items passed, 4310 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: conv_partition
   PASS  power        5 of 5 items passed, 7471 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each conv_partition counts with the 83.17 mW of its own run
           note: the power of fakeram7_256x32, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   ERROR ir           0 of 2 items passed, 7477 s
           error drop/VDD: power.sources: ['M9', 26.134, 28.74] lies on no wire of VDD
           error drop/VSS: power.sources: ['M9', 78.734, 28.74] lies on no wire of VSS
   PASS  parasitics   3 of 3 items passed, 7751 s
   PASS  electrical   25 of 25 items passed, 7751 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        84 of 84 items passed, 7753 s
           note: paths that touch fakeram7_256x32, fakeram_256x128 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: conv_partition
   PASS  corners      17 of 17 items passed, 7753 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  drc          3 of 3 items passed, 8211 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128
           note: the deck ran on 541 of the die's 2704 windows; --seed draws others
           note: 238142 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  macros       15 of 15 items passed, 8772 s
   PASS  clocks       44 of 44 items passed, 9129 s
   PASS  constrained  33 of 33 items passed, 9130 s
           note: timed by set_max_delay alone, with no port budget: link_rst_n, rst_n, trst_n
   PASS  exceptions   3 of 3 items passed, 9130 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/razorbill/capture.sdc:37, constraints/razorbill/func.sdc:34, constraints/razorbill/mbist.sdc:43
   PASS  sdc          40 of 40 items passed, 9131 s
   PASS  routing      6 of 6 items passed, 9933 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_ingest_events_per_kcycle=1000 bench_pair_cycles=16 bench_mac_lanes=64 bench_mbist_cycles=20607 bench_config_stall_link_cycles=1190 synth_cells=18416 die_area_um2=2.6767e+05 core_area_um2=2.6544e+05 cell_area_um2=5974.5 wire_length_um=6.8424e+05 power_mw=420.5 period_ns=0.741 setup_slack_ns=0.060298 hold_slack_ns=0.010439 timed_endpoints=60104 exceptions=36 excepted_endpoints=31134 max_delays_ns=30.741 pair_cycle_lanes=1024
   SIGNOFF FAIL razorbill (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Top, whole run (R09)
--------------------

The top's whole run on the R09 build (commit 808592e) is quoted in full,
less the mutant notes, in `R09 <r09_top_grid.rst>`_. It ended SIGNOFF FAIL
with 28 checks passed, and ir failed only on the pending row that the run
read at its start; its drop items passed at 1.35% and 1.33%.

Top, whole run (R10)
--------------------

The top's whole run on the same build, with nothing pending, ended
**SIGNOFF PASS** with 29 checks passed. It is quoted, less the notes that
list single mutants and scan inputs, in `R10 <r10_top_signoff.rst>`_:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 12076 s
           note: static, with ideal supplies: VDD at the 450 points of power.sources; VSS at the 450 points of power.sources
   PASS  routing      6 of 6 items passed, 13637 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS razorbill: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
