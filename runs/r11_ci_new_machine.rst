R11: the CI run from a clean clone on a new machine
===================================================

``.ci/run`` ran in a fresh clone of commit ``0d1817d``, with an empty home
folder and an empty build folder, on a machine whose build cache had been
wiped, with no other run beside it. It ended with "ci: every step passed"
after 68 min 17 s (03:09:28 to 04:17:45 UTC), against the 180 minutes that
CI allows. The clone's folder held no locked limits beside it, so the lock
comparison of its bench steps had nothing to compare (N/A); ``signoff
lock`` in the working checkout passed.

The layout was rebuilt from the committed files alone and came out with the
recorded figures: the partition as in R08, the top as in R09.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Sign-off lock, design, bench, coverage
     - partition 13 of 13 bench items, top 11 of 11; coverage passes at
       both levels
     - 25 s and 39 s; the top's bench check printed no note on its runs'
       time, which it does over 40 s (R10's said 56 s, beside other runs)
   * - Sign-off mutants
     - both pass; the survivors are the six of ``tb/survivors.txt``
     - 61 s and 341 s
   * - Flow of both levels through detailed routing, fill, views and GDS
     - partition 49,238 cells, 60.5%, overflow 3, 0 router violations; top
       62,075 cells, 67.2%, overflow 3, 0 router violations, setup +12.0 ps
       and hold +11.4 ps in the flow's final report, clock insertion
       491.0 ps and skew 32.7 ps at SS
     - about 25 minutes with the bench and mutant steps before it
   * - Early sign-off on the placed DEFs
     - placement, constrained, exceptions and sdc pass at both levels
     - about 1.5 minutes each
   * - Sign-off's layout groups, partition
     - placement, macros, grid, routing, slack, constrained, exceptions,
       clocks and electrical pass; setup +18.9 ps, hold +9.6 ps
     - 14 min 15 s
   * - Sign-off's layout groups, top
     - macros, grid and routing pass
     - 28 min 15 s (routing the longest), against 57 min 31 s in R10
       beside other runs
   * - Project checks on the final layout and netlists
     - floorplan and layout checks, Vt mix, four-state, scan shift of all
       56 chains, the top's bench on the final netlists (6 of 6 runs),
       equivalence, scan select proof, SDC cases, bump check, flat timing
       and hand-off pass, and each bad case fails as it must
     - the rest of the run

The partition's timing views of this build were read after the run: the
first clock-to-output arc of its Liberty views is 243.7 ps at SS,
183.2 ps at TT and 151.1 ps at FF (its smallest load), so each corner's
view carries its own delays.

A second clean-clone run, of commit ``6bc97d1`` (R12's records and the
hand-off page added, documents only), passed in the same way in 59 min
32 s, with the same cell counts, slack and router figures.
