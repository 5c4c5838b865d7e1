R17: the CI run in three lanes from a clean clone
=================================================

``.ci/run`` ran in a fresh clone of commit ``b906e1b``, with an empty home
folder and an empty build folder of its own, from 17:51:49 to 18:38:09 UTC:
46 min 20 s, against 68 and 60 minutes for the serial CI of R11 and the
180 minutes that CI allows. It ended with "ci: every step passed". The
three lanes ran at 8, 4 and 3 threads (``make ci THREADS=8
CI_SIGNOFF_THREADS=4 CI_CHECK_THREADS=3``), 15 in all.

The run was not alone on the machine. For its first 38 minutes, up to
18:30, the top's whole sign-off run of R16 ran beside it (at most 4
threads then, in its drop analysis and its routing check), so the steps of
that span took longer than they would alone, and the aim of 30 minutes was
not shown either way. The top's routing check alone took its last
8 minutes, when the machine had nothing else to do.

.. list-table::
   :header-rows: 1
   :widths: 12 40 18

   * - Lane
     - Step
     - Time (s)
   * - Flow (8)
     - Partition flow through GDS, with its timing and Vt mix
     - 281
   * - Flow (8)
     - Top flow through GDS, with its timing and Vt mix
     - 511
   * - Flow (8)
     - Sign-off's macros, grid and routing checks on the routed top
     - 1,987
   * - Sign-off (4)
     - Sign-off lock, design, bench and coverage of both levels
     - 188
   * - Sign-off (4)
     - The partition's mutants
     - 121
   * - Sign-off (4)
     - Sign-off's layout checks on the routed partition (placement,
       macros, grid, routing, slack, constrained, exceptions, clocks,
       electrical)
     - 1,260
   * - Sign-off (4)
     - Four-state reset check
     - under 1
   * - Checks (3)
     - The top's mutants
     - 787
   * - Checks (3)
     - The partition's layout checks, Vt mix, final and clock figures,
       scan shift, equivalence, hand-off and early sign-off
     - 347
   * - Checks (3)
     - The top's layout checks, Vt mix, final and clock figures, bumps,
       scan shift, final-netlist bench, equivalence, flat timing, shift
       views, hand-off and early sign-off
     - 601
   * - Checks (3)
     - The checks' own bad inputs
     - 98

The longest chain is the flow lane: the partition's flow, the top's flow
and then sign-off's routing check of the top, 46 minutes of the 46. That
check reran its router check on two tiles of the top in eight parts each,
one part a minute, as it did in the whole run of R16.

The layouts came out as recorded: the partition with 48,561 cells at
62.0%, no overflow and no router violation; the top with 61,108 cells at
66.9%, one gcell edge over the reduced capacity, no router violation, and
setup +40.3 ps and hold +14.1 ps (func, FF) in the flow's final report,
clock insertion 421.4 ps and skew 29.7 ps at SS. The top's final DEF has
the SHA-256 of the one that the sign-off run of R16 read
(``79bdea4b...``), so the build from the committed files repeats the
signed-off layout exactly at 8 threads.

The clone had no locked limits beside it, so the lock comparison of its
bench step had nothing to compare (N/A); the whole runs of R16, made beside
them, passed their lock check.
