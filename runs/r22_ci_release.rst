R22: the CI run from a clean clone of the release 1.1 commit
============================================================

``.ci/run`` ran in a fresh clone of commit ``c7a881d``, the commit of
release 1.1, with an empty home folder and an empty build folder of its
own, from 16:24:46 to 17:19:05 UTC on 2026-12-26: 54 min 19 s, against the
180 minutes that CI allows. It ended with "ci: every step passed". The
three lanes ran at 8, 4 and 3 threads (``make ci THREADS=8
CI_SIGNOFF_THREADS=4 CI_CHECK_THREADS=3``). Only the writing of documents
and two short timing sessions ran beside it.

.. list-table::
   :header-rows: 1
   :widths: 50 18

   * - Step
     - Time (s)
   * - Sign-off lock, design, bench and coverage of both levels
     - 246
   * - Partition flow through GDS
     - 295
   * - The partition's mutants
     - 149
   * - Top flow through GDS
     - 487
   * - The top's mutants
     - 863
   * - The partition's project checks, its hand-off included
     - 491
   * - Sign-off's layout checks on the routed partition
     - 1,429
   * - Four-state reset check
     - under 1
   * - The top's project checks, its hand-off included
     - 751
   * - The project's checks on their bad inputs
     - 143
   * - Sign-off's macros, grid and routing checks on the routed top
     - 2,477

Both final DEFs came out bit for bit as those of R20 and R21 (SHA-256
``a44b48a0…`` for the top and ``407b2cd6…`` for the partition). The
hand-off of each level read every mode's SDC alone and found the same
constraints as from the mode's own files, and ``handoff-sdc-cases`` saw
the check fail on a file that still sources the port budget helper and on
a changed budget. The top's bench on the final netlists passed all seven
runs. The routing check on the top took 2,477 s, against 1,705 s in R19,
and set the run's length.
