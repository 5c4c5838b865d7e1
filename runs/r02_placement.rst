R02 and R03: placement of both levels
=====================================

Both levels were taken from synthesis through the floorplan, the scan flop
swap, global placement, chain stitching and placement, from a clean build
folder at commit f832d48, with 4 threads. The top used the partition's
abstract from the same run. Timing is at the slow corner with scan
flip-flops, clock gates, 5% derates (10% on the macros), the uncertainty
and ideal clocks, in each mode's constraints.

.. list-table::
   :header-rows: 1

   * - Mode
     - Partition setup (ps)
     - Partition hold (ps)
     - Top setup (ps)
     - Top hold (ps)
   * - func
     - +31.6
     - -7.7
     - +57.2
     - +37.4
   * - shift
     - +883.0
     - -9.6
     - +151.7
     - +33.0
   * - capture
     - +31.6
     - -7.7
     - +57.2
     - +37.4
   * - mbist
     - +31.6
     - -7.7
     - +57.3
     - +37.4

Every mode is within the placement target of -37 ps at both levels. Hold is
not repaired before the clock tree, so the partition's small hold misses are
expected here.

The partition's worst paths are logic-bound, not wire-bound: a lane product
into its accumulator (559 ps of logic, +31.6 ps), a requantize scale
multiply (557 ps, +38.6 ps) and an operand into a lane product (490 ps,
+42.9 ps). At the top the worst register paths run through the event bin
position and the voxel read-modify-write at about +61 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Core (um)
     - 238.2 x 158.8
     - 513.1 x 496.3 (die 515.3 x 498.4)
   * - Utilization (cells, taps, macros, partitions)
     - 59.7%
     - 70.0%
   * - Cells after placement
     - 38,481
     - 33,120
   * - SLVT share of cells
     - 24.9%
     - 18.3%
   * - Scan chains
     - 12 of 396 to 397 flops, 24 lockup latches
     - 8 of 602 to 604 flops (0.33% apart), 8 lockup latches

The floorplan check passed at both levels (utilization, keep-out, pin sides,
macro pin edges, channels, layers and chains), and ``signoff run --early``
passed lock, placement (taps), sdc, constrained and exceptions on the
partition. On the top it stopped because the partition had no typical and
fast views yet; the views per corner are written by the partition's final
stage.

A first top run showed that partitions 1 and 3, mirrored about the y axis,
had their M3 pins off the top's M3 tracks. The M3 and M5 grids (0.036 and
0.048 um) cannot both line up in the mirrored copies, so every partition pin
was moved to M5, every third track.

Not run: clock tree, routing, extraction, and the sign-off command's timing.
