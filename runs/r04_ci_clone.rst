R04: the CI run from a clean clone
==================================

``.ci/run`` ran in a fresh clone of commit fc1409c, with an empty home
folder and an empty build folder, and ended with "every step passed" after
21 minutes. Since R02 and R03 the output FIFO stores seven bits a channel,
the rulebook builder writes its neighbor fields at fixed positions, the
partition pins sit on M5 tracks and the abstract has a view for each corner.
The placed figures did not move (partition +31.6 ps, top +57.2 ps
setup in func, capture and mbist).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Sign-off lock, design, bench
     - partition 13 of 13 bench items, top 11 of 11
   * - Sign-off mutants, partition
     - pass
   * - Flow through placement, both levels
     - as R02 and R03
   * - Early sign-off on the placed DEFs
     - partition: placement, sdc, constrained, exceptions pass; top: the
       same, with the note that three scan data exceptions need a proof
   * - Floorplan check, both levels, and its bad case
     - pass, and the keep-out case fails as it must
   * - Vt mix and its bad case
     - 24.9% and 18.3% SLVT; the SLVT-heavy case fails
   * - Four-state reset check
     - no unknown control output after reset
   * - Scan shift, both levels, and the bad cases
     - every chain flushed; the swapped and unconnected cases fail
   * - Equivalence of the synthesized and placed netlists, and the bad case
     - all four proved; the one-gate case is found
   * - Scan select proof and its bad case
     - 16 scan cells ignore SI while SE is 0; the leaky cell fails

The early run's note on the top's scan data exceptions led to the scan
select proof, which now runs in CI. The top's mutation check was not in
this run; it passed on its own afterwards (27 of 30 over all modules) and
has joined CI since. Not run here: anything after placement.
