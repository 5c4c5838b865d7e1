R21: release 1.1, make signoff with the release bars
====================================================

Release 1.1 rests on commit ``c7a881d`` and on this run: ``make THREADS=12
SIGNOFF_FLAGS=--release signoff``, in a fresh clone of that commit beside
the locked limits, from 14:08:04 to 16:23:53 UTC on 2026-12-26 (2 h 16
min). Both whole sign-off runs were made with ``signoff run --release``
(version 1.6d), the partition first, and both ended **SIGNOFF PASS**. The
clone's ``build`` folder was a link to the build folder of R20, which
holds the top laid out from the files of commit ``0c09769`` and the
partition rebuilt bit for bit as release 1.0's, both at 8 threads.

What the run rebuilt
--------------------

No input of any stage changed between ``0c09769`` and ``c7a881d``: the
commits in between add the R20 figures to ``runs/signoff.csv``, change
documents and the scan description generator, and add ``mbist_repeat`` to
the runs of the final-netlist bench. The stage stamps held, so the run
kept the layouts and redid only the timing views and the routed
pictures, whose rules go by the files' dates.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 18 14 30 38

   * - Level
     - Verdict
     - Checks
     - Not applicable
   * - ``conv_partition``
     - SIGNOFF PASS
     - 29 passed, lock and record included (20 of 20 figures within their
       bounds of ``runs/signoff.csv``)
     - frozen, antenna, rebuilt, levels, faults
   * - ``razorbill``
     - SIGNOFF PASS
     - 30 passed, lock and record included (25 of 25 figures)
     - frozen, antenna, rebuilt, faults

Each report has ``"release": true`` and an empty list of checks not run.
The pending list is empty. The mutants check counted the design's own
benches: partition 28 of 30 caught (93.3%, bar 85%) and 20 of 20 in
control logic, top 27 of 30 (90.0%) and 18 of 20 (90.0%, bar 70%), with
the survivors that ``tb/survivors.txt`` lists. The top's gate-level check
ran the seven bench runs, ``mbist_repeat`` among them, from three random
starts and from all ones on the synthesized and the final netlist, and
passed its 14 items. No check failed, so the release has no listed miss
against the sign-off command.

Figures
-------

The figures equal those of the recorded run R20 on the same layouts:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Partition
     - Top
   * - Setup slack at SS, worst mode
     - +32.2 ps
     - +31.2 ps (shift +307.3 ps)
   * - Hold slack at FF, worst mode
     - +6.0 ps
     - +5.9 ps (shift; +12.5 ps in the others)
   * - Port registers from the mean arrival
     - 20.1 ps
     - 15.3 ps
   * - Power on the densest window
     - 96.79 mW
     - 475.48 mW
   * - Static drop, densest window
     - 0.46% (VDD), 0.44% (VSS), limit 0.8%
     - 1.25% (VDD), 1.21% (VSS), limit 1.6%
   * - Die
     - 242.244 x 159.570 um, 38,654.9 um2
     - 514.728 x 512.190 um, 263,638.5 um2
   * - Utilization
     - 62.0%
     - 66.8%
   * - Router violations, judged DRC markers
     - 0, 0
     - 0, 0
   * - DRC markers in rules that stock blocks break too (not judged)
     - 50,834 in 10 rules, 80 of 400 windows
     - 1,644,511 in 17 rules, 541 of 2,704 windows
   * - Memory test length (bench)
     - 
     - 20,607 core cycles (limit 30,000)

The top's unjudged markers by rule, from the DRC check's list of markers:

.. code-block:: text

   1204328 V7.M8.AUX.2
    242653 V6.M7.AUX.2
    103002 V4.M5.AUX.2
     43983 V5.M6.AUX.2
     30120 V2.M3.AUX.2
      7300 LIG.S.4-5
      7270 M1.S.2
      4115 M4.S.5
      1170 M5.S.5
       220 GATE.S.1
        98 M4.S.3
        83 V1.S.4
        60 V0.S.1
        48 M4.S.4
        44 LIG.LISD.S.7
        13 LIG.SDT.S.8
         4 GATE.ACTIVE.S.4

The project's checks of the final layouts, which ``make signoff`` runs
before the sign-off runs, all passed again with R20's figures: the
floorplan and layout checks, the Vt mix (26.8% and 29.2% SLVT), the
bumps, the four-state reset check, scan shift through all 12 and 56
chains, flat timing in every mode at SS and FF (setup +24.2 ps at SS, hold
+2.7 ps at FF in shift and +3.9 ps in the other modes), the shift views
against flat timing on 192 boundary paths (the view's own error at most
4.3 ps, bound 10 ps), the top's bench on the final netlists (7 of 7 runs,
see Memory test of all 64 macros on the final netlists) and the final
figures (insertion 235.2 and 421.1 ps, skew 29.3 and 32.6 ps at SS).

The memory test drop was not analyzed in this run: the whole runs take
the densest window. Its figures (top 1.25% and 1.20%, partition 0.52% and
0.48%) come from R20's ``--only power,ir`` runs on the same layouts.

Time
----

The project's checks of the final layouts and the views took the first
5 minutes. The partition's whole run ended at 14:24:57, and the top's at
16:23:53; its longest checks were the power check (3,993 s), the drop
analysis (5,849 s) and the routing check (7,109 s), counted from the
run's start. The top's ``--only power,ir`` run of the memory test window
(R20) ended at 14:26, about a minute into the top's run, beside it.
