R10: the top signed off, and its bench on the final netlists
============================================================

The top's whole sign-off run of R09 passed every check but one item of
ir: the pending row for the drop, which that run read at its start and
which nothing failed under. This run repeats it on the same build, with
``signoff/pending`` empty. Nothing was rebuilt: the partition is the R08
build (commit bfbcffc) and the top the R09 build (commit 808592e), both in
build/p6.

Whole sign-off run
------------------

``signoff run signoff/razorbill.toml -D build=build/p6 -j 14 --record``
at commit d745eae, whose design, constraints, configuration and feed points
are those of 808592e. It took 3 h 47 min and ended **SIGNOFF PASS**. Every
figure equals R09's (runs/signoff.csv is unchanged by its record). Quoted
as printed, less the notes that list single mutants and scan inputs:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 147 s
           note: cells inside conv_partition are not counted
   PASS  structure    7 of 7 items passed, 150 s
           note: latches that are listed: 8
           note: unread inputs that are listed: 6
   PASS  design       14 of 14 items passed, 155 s
   PASS  bench        11 of 11 items passed, 225 s
           note: the runs took 56 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 248 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
   PASS  equiv        6 of 6 items passed, 254 s
   PASS  rtl          6 of 6 items passed, 265 s
   N/A   antenna      the kit has no antenna rules
   PASS  gatesim      12 of 12 items passed, 475 s
   PASS  mutants      2 of 2 items passed, 784 s
   PASS  crossings    18 of 18 items passed, 1996 s
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: static/u_hash.g_bank*.u_bank.fail_q, other/rst_n, other/trst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  grid         7 of 7 items passed, 2784 s
   PASS  placement    4 of 4 items passed, 3199 s
   PASS  drc          3 of 3 items passed, 5172 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128
           note: the deck ran on 541 of the die's 2704 windows; --seed draws others
           note: 1025308 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 5953 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: conv_partition
   PASS  electrical   25 of 25 items passed, 8397 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 8401 s
   PASS  slack        84 of 84 items passed, 8402 s
           note: paths that touch fakeram7_256x32, fakeram_256x128 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: conv_partition
   PASS  corners      17 of 17 items passed, 8405 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  macros       15 of 15 items passed, 8412 s
   PASS  power        5 of 5 items passed, 8785 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each conv_partition counts with the 83.17 mW of its own run
           note: the power of fakeram7_256x32, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  exceptions   3 of 3 items passed, 11134 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/razorbill/capture.sdc:37, constraints/razorbill/func.sdc:34, constraints/razorbill/mbist.sdc:43
   PASS  constrained  33 of 33 items passed, 11135 s
           note: timed by set_max_delay alone, with no port budget: link_rst_n, rst_n, trst_n
   PASS  clocks       44 of 44 items passed, 11135 s
   PASS  sdc          40 of 40 items passed, 11136 s
   PASS  ir           2 of 2 items passed, 12076 s
           note: static, with ideal supplies: VDD at the 450 points of power.sources; VSS at the 450 points of power.sources
   PASS  routing      6 of 6 items passed, 13637 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: [...] power_mw=420.28 period_ns=0.741 setup_slack_ns=0.010662 hold_slack_ns=0.011107 timed_endpoints=60104 exceptions=36 excepted_endpoints=31134 max_delays_ns=30.741 pair_cycle_lanes=1024
   SIGNOFF PASS razorbill: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R09 run
     - R10 run
     - Limit
   * - Verdict
     - SIGNOFF FAIL (ir: stale pending row)
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup slack, worst mode at SS
     - +10.7 ps
     - +10.7 ps
     - not negative
   * - Hold slack, worst mode at FF
     - +11.1 ps
     - +11.1 ps
     - not negative
   * - Static drop, VDD and VSS
     - 1.35% and 1.33%
     - 1.35% and 1.33%
     - 1.6%
   * - Power on the densest workload
     - 420.3 mW
     - 420.3 mW
     - 

The DRC check's 1,025,308 unjudged markers (238,142 in R08) were counted by
rule from its violations list. Most are via rules of the supply mesh:
V7.M8.AUX.2 677,597, V6.M7.AUX.2 142,323, V4.M5.AUX.2 107,876, V5.M6.AUX.2
44,445 and V2.M3.AUX.2 32,169. The rest are LIG.S.4-5 (7,670), M1.S.2
(7,626), M4.S.5 (3,999), M5.S.5 (1,230) and eight rules with under 100
each. The rise comes from the vias of the R09 mesh (M7 to M8 pairs every
5 um, the memories' M5 straps). The AUX.2 rules, as the flow's KLayout deck
words them, want each cut to be exactly as wide as the metal above it
across that metal's length, so every cut on a strap or wire wider
than the cut breaks them. That reading comes from the rules' text (read
after this run); the markers were not matched to the drawn vias one by
one.

The drop on the memory test (R18)
---------------------------------

A memory test keeps every macro busy, so the drop was analysed on its
activity too. The partition's whole run on its memory test
(``signoff run signoff/conv_partition.toml -D build=build/p6 -D
power_run=test=bist,seed=5 -j 6 --out ...``) passed every check but record,
whose power figure differs from the densest run's that runs/signoff.csv
holds: 92.68 mW against 83.17, drop 0.48% against 0.8%. The top's power
and drop on its own memory test run, with each partition counting that
run's power (``signoff run signoff/razorbill.toml -D build=build/p6 -D
power_run=test=mbist -D partition_report=<that run's report.json> --only
power,ir -j 6``), at commit 81f6396 with the ``partition_report`` entry
added to the configuration:

.. code-block:: text

   PASS  power        5 of 5 items passed, 820 s
           note: each conv_partition counts with the 92.68 mW of its own run
   PASS  ir           2 of 2 items passed, 3852 s
           pass drop/VDD: 1.5054 % (at most 1.6), 10.5 mV at u_partition0 (132.057, 427.408)
           pass drop/VSS: 1.4784 % (at most 1.6), 10.3 mV at u_partition1 (383.535, 427.024)

The total is 460.5 mW. The ``partition_report`` entry was added to the
configuration after the whole run. Its default names the report that the
whole run read, and ``--only levels`` with it reads that report and
passes. Both runs are no sign-off (``--only``, and a run whose record
differs), so their figures stand beside the limit as R18 asks.

The top's bench on the final netlists
-------------------------------------

``make BUILD=build/p6 THREADS=2 razorbill-netlist-sim`` at commit 0dc58f6
runs all six runs of the top's bench on the final netlists of the top and
its four partitions together. The registers switch at their clock edge with
no delay. An earlier try with the scan check's cell models, whose
registers switch 50 ps after the edge, failed the bench's checks that
ev_ready and m_axis_tvalid change only at their clock's edge (the first at
311.913 ns, 50 ps after a link_clk edge), and otherwise matched.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Wall time, compile included
   * - workload
     - 81.348 us
     - 128 s
   * - mbist (all 64 macros)
     - 61.078 us
     - 22 s
   * - mbist_fault
     - 17.970 us
     - 11 s
   * - resets (seed 1)
     - 42.715 us
     - 18 s
   * - review_ingest
     - 21.959 us
     - 15 s
   * - review_conv
     - 53.502 us
     - 34 s

All six pass, and each log equals the same script's run on the RTL line
for line, FIGURE lines included (mbist_cycles 20607, pair_cycles 16). The
memory test's log is in `Memory test of all 64 macros on the final netlists
<bist_final_netlist.rst>`_. ``make netlist-sim-cases`` cuts the
partition's feat_data[5] output and ties it to 0, and the workload then
fails at its first output beat (data ...7f read as ...5f).

Not checked here: a random start state (every run starts from all X), and
timing, since no delays are simulated.

CI
--

Sign-off's macro, grid and routing groups on the top's routed layout
(``--only macros,grid,routing``, no core count) took 66 min 43 s beside the
tail of the whole run, all three passing. The routing check's tiles ran one
after the other. CI now runs these groups on the top too, with -j THREADS,
so that an illegal macro, an unconnected supply or an open at the top fails
it. The top's timing groups stay out of CI: flat timing and the early
sign-off of the placed DEF judge its slack and constraints there.

``.ci/run`` from a clean clone of commit c11d78d, with an empty HOME, passed
in 143 min 36 s ("ci: every step passed"), beside the two memory test runs
above. The top's macro, grid and routing groups took 57 min 31 s of it at
-j 8, and the routing check's tiles still ran one after the other. The new
bench runs on the final netlists and their bad case passed in the same run.
