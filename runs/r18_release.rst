R18: release 1.0, make signoff with the release bars
====================================================

Release 1.0 rests on commit ``2eb12e1`` and on this run:
``make THREADS=12 SIGNOFF_FLAGS=--release signoff``, in a fresh clone of
that commit beside the locked limits, from 19:48:37 to 22:07:31 UTC on
2026-12-25 (2 h 19 min). Both whole sign-off runs were made with
``signoff run --release`` (version 1.6d), the partition first, and both
ended **SIGNOFF PASS**. The clone's ``build`` folder was a link to the
build folder that holds the layouts of R16, which were made at 8 threads
from the files of commit ``b456777``.

What the run rebuilt
--------------------

No input of any stage changed between ``b456777`` and ``2eb12e1``: the
commits in between add the clock figures script and its make rule, a
comment, records and documents. Every stage is stamped by the content of
its inputs, so the run kept the layouts as built and redid only the
timing views and the routed pictures, whose rules go by the files' dates,
which a fresh clone renews. Before the run, ``make THREADS=8
razorbill-final`` in the working checkout had found every stage up to date
and remade only the top's views. The sign-off reports name the same
layouts as R16 by their digests:

.. code-block:: text

   build/conv_partition/final.def  407b2cd67f295cd6dca983ef01ccd5dadff5c1ebe12d104cb62508112612318c
   build/razorbill/final.def       79bdea4b74c4d9857b77b932d8b86b2167a3e9b548e75377f582c816b8a4fce3
   build/razorbill/final.gds       4c35652d17d30d478dd7828e3e85a3ffaaac8de0e6afd7e6dada41ab2e647079

After R16, a ``make -B doc-images`` had remade the stages between the
placed and the final databases at 2 threads in that folder (see R16). The
remade fill stage's DEF is the same file as the final DEF at both levels
(same digest), so those stages came out as they were.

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
     - 29 passed, record included (20 of 20 figures within their bounds
       of ``runs/signoff.csv``)
     - frozen, antenna, rebuilt, levels, faults
   * - ``razorbill``
     - SIGNOFF PASS
     - 30 passed, lock and record included (25 of 25 figures)
     - frozen, antenna, rebuilt, faults

Each report has ``"release": true`` and an empty list of checks not run.
The pending list is empty, so nothing was open for the release bars to
refuse. Neither configuration has an extra bench, so the mutants check
counted the design's own benches as in every earlier run: partition 28 of
30 caught (93.3%, bar 85%) and 20 of 20 in control logic, top 27 of 30
(90.0%) and 18 of 20 (90.0%, bar 70%). The survivors are those that
``tb/survivors.txt`` lists with their reasons. No check failed, so the
release has no listed miss against the sign-off command.

Figures
-------

The figures equal R16's, as the layouts do:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Partition
     - Top
   * - Setup slack at SS, worst mode
     - +32.2 ps
     - +41.7 ps (shift +361.1 ps)
   * - Hold slack at FF, worst mode
     - +6.0 ps
     - +9.9 ps (shift; +13.8 ps in the others)
   * - Port registers from the mean arrival
     - 20.1 ps
     - 16.2 ps
   * - Power on the densest window
     - 96.79 mW
     - 475.33 mW
   * - Static drop, densest window
     - 0.46% (VDD), 0.44% (VSS), limit 0.8%
     - 1.25% (VDD), 1.21% (VSS), limit 1.6%
   * - Die
     - 242.244 x 159.570 um, 38,654.9 um2
     - 514.728 x 512.190 um, 263,638.5 um2
   * - Utilization
     - 62.0%
     - 66.9%
   * - Router violations, judged DRC markers
     - 0, 0
     - 0, 0
   * - DRC markers in rules that stock blocks break too (not judged)
     - 50,834 in 10 rules, 80 of 400 windows
     - 1,647,171 in 17 rules, 541 of 2,704 windows
   * - Memory test length (bench)
     - 
     - 20,607 core cycles (limit 30,000)

The project's checks of the final layouts, which ``make signoff`` runs
before the sign-off runs, all passed again: the floorplan and layout
checks, the Vt mix (26.8% and 30.0% SLVT), the bumps, the four-state reset
check, scan shift through all 12 and 56 chains, flat timing in every mode
at SS and FF (setup +21.7 ps at SS, hold +6.3 ps at FF in shift and
+7.7 ps in the other modes), the shift views against flat timing on 192
boundary paths (the view's own error at most 3.6 ps, bound 10 ps; slack
differences up to 15.0 ps, from the ports' budgets as R16 explains), the
top's bench on the final netlists (6 of 6 runs; March C- ends 20,445 to
20,607 core cycles after its start) and the final figures (insertion
235.2 and 421.4 ps, skew 29.3 and 29.7 ps at SS).

The memory test drop was not analyzed again in this run: the whole runs
take the densest window, and the March C- window's figures (top 1.25% and
1.20%, partition 0.52% and 0.48%) come from R16's ``--only power,ir`` runs
on the same layouts.

Time
----

The project's checks of the final layouts took the first 5 minutes. The
partition's whole run ended at 20:06:16, its last check (the drop
analysis) 749 s after its start, so about 12.5 minutes. The top's whole run
ended at 22:07:16, 2 h 1 min after its start; its checks run side by side,
and the last to end were the power check (5,497 s), the drop analysis
(6,584 s) and the routing check (7,250 s), counted from the run's start.

Hand-off
--------

``make THREADS=2 handoff`` in the same clone after the run gathered every
view of both levels for every mode (functional and shift Liberty at SS, TT
and FF, the SDC of each of the four modes, LEF, GDS, netlist and SPEF) and
found arcs on all 56 scan inputs and outputs of each of the top's shift
views. Its manifests give, among the rest:

.. code-block:: text

   de328a33bc4c9adf0b2ae34a319f34ef6f6594179ea9244392f1a123c92bfab5  conv_partition.gds
   4db7d41c079055c4e81aaa59808e72e490b3597b7200fc462e9f39cacabdcbeb  conv_partition.lef
   ae1ac54632a86b58e9689425d9550c6f9648418914cc980d9f0b9fb7b51f8e9f  conv_partition.v
   4c35652d17d30d478dd7828e3e85a3ffaaac8de0e6afd7e6dada41ab2e647079  razorbill.gds
   d41745f716819cf5a2a462ca890686cbb18d7b50554c6e751c77db5826fbc7cf  razorbill.lef
   6cf7c32583dd998d088cb885c21a383545bd53c5f315121d1d6d7d90c5253783  razorbill.v

What the release does not cover
-------------------------------

The items in the README's Open list and in the hand-off page's section
Open for integration, at the commit of this record, stay open. The release
is signed off with them, since none of them is a check of the sign-off
command.
