R05: the partition's clock tree and global route
================================================

The partition's placed database of R04 was taken through the clock tree,
the repair after it and global route, at 8 threads. Figures are worst over
the four modes, setup at SS and hold at FF, in ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold FF
     - Skew SS
     - Worst port register from the mean
     - Clock slew SS / TT
     - Utilization
     - Run time
   * - Clock tree
     - -3.9
     - -41.1
     - 28.4
     - 20.6
     - 64.4 / 48.0
     - 59.7%
     - 6 s
   * - Repair after the tree
     - +12.1
     - +11.4
     - 28.4
     - 20.7
     - 64.1 / 47.6
     - 60.3%
     - 87 s
   * - Global route
     - +12.4
     - +8.0
     - 27.1
     - 18.0
     - 62.3 / 46.4
     - 60.7%
     - 83 s

The tree has 280 ps of insertion at SS and 178 ps at FF. The memories'
clock pins come off the tree before it is built and are then driven each by
a buffer beside the pin from the net of the nearest leaf of ungated
registers, because hanging them straight on a leaf gave 440 ps of slew. The
repair stages time the shift mode as well as func, because the functional
case analysis of ``scan_en`` hides the chains' hold paths (shift hold was
-53 ps after routing before this). Freeing the HB delay cells for hold
repair cut the hold buffers from 5,266 to 3,020.

Global route ended with 68 edges over capacity, each by about one track, in
the lane channel, the port strip and the feature-pair channels, and the
stage refused detailed routing. More router iterations, routing without
timing, annealing, padding and a routability-driven incremental placement
did not clear it. The detailed router also found no access point on the
1,068 pins of the four weight macros (DRT-0073): the floorplan lays them on
their side, and their M4 pins, under a full M4 obstruction, can only be
reached along M4. The weight macros must stand upright, which two stacked
macro rows (2 x 84 um) do not allow in the 158.8 um core, so the macro rows
must be staggered in x.

To prove the later stages, a scratch copy with upright macros (53%
utilization, 1.25:1, so not the specification's outline) was routed: no
router violation, setup +8.1 ps at SS and hold +5.8 ps at FF after the
repair on extracted wires, and the sign-off command's slack, electrical,
clocks, placement and routing groups passed on it (setup +9.2 ps, hold
+5.4 ps, worst port register 24.3 ps from the mean against 37.05 ps, clock
slew 43.4 ps at TT). Its figures do not carry over to the real outline. Two
earlier sign-off runs on it failed, on ports without a buffer and on a
42 ps port-register offset; every port now gets a buffer at the start of
the tree stage, and the tree is evened out on the global routes.

Not run: detailed routing of the real partition, DRC, LVS, IR drop and
every later stage at the top.
