R19: the CI run from a clean clone of the release commit
========================================================

``.ci/run`` ran in a fresh clone of commit ``2eb12e1``, the commit of
release 1.0, with an empty home folder and an empty build folder of its
own, from 22:22:40 to 23:02:41 UTC on 2026-12-25: 40 min 1 s, against the
180 minutes that CI allows. It ended with "ci: every step passed". The
three lanes ran at 8, 4 and 3 threads (``make ci THREADS=8
CI_SIGNOFF_THREADS=4 CI_CHECK_THREADS=3``). Nothing else ran on the
machine for all but the first 10 minutes, in which ``make handoff`` and the
writing of the release records ran beside it.

.. list-table::
   :header-rows: 1
   :widths: 50 18

   * - Step
     - Time (s)
   * - Sign-off lock, design, bench and coverage of both levels
     - 202
   * - Partition flow through GDS
     - 270
   * - The partition's mutants
     - 123
   * - Top flow through GDS
     - 426
   * - The top's mutants
     - 768
   * - The partition's project checks
     - 295
   * - Sign-off's layout checks on the routed partition
     - 1,032
   * - Four-state reset check
     - under 1
   * - The top's project checks
     - 451
   * - The project's checks on their bad inputs
     - 73
   * - Sign-off's macros, grid and routing checks on the routed top
     - 1,705

The flow built both levels from the RTL at 8 threads in its own build
folder, and their final DEFs are the same files as those of the release
run (SHA-256 ``407b2cd6...`` for the partition, ``79bdea4b...`` for the
top), so the release layouts are rebuilt bit for bit from the repository.
The flow's final reports give setup +27.8 ps and +40.3 ps at SS and hold
+6.3 ps and +10.1 ps at FF for the partition and the top, which the
sign-off runs read as +32.2 / +41.7 ps and +6.0 / +9.9 ps. The run table's
row for R17 had given sign-off's partition figures in its flow column; it
now gives the flow's, which are the same in R17 and R19, as the layouts
are.

The clone had no locked limits beside it, so the lock comparison of its
bench step had nothing to compare (N/A); the whole runs of R18, made
beside them, passed their lock check.

A second run of ``.ci/run``, on a fresh clone of commit ``284c882`` (the
release commit with its records and documents), passed from 23:03:38 to
23:42:50 UTC, 39 min 12 s, with the same final DEFs. Its timing views of
both levels, built from scratch, are the same files as those that the
release run remade in the shared build folder (all six of the partition's
and the top's functional SS and FF and shift SS views compared by
SHA-256), so the partition views that the top's release sign-off read are
the ones that the committed files build.
