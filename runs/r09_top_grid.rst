R09: the top's supply grid and its drop
=======================================

The top's whole run of R08 passed every check but the drop (ir), which
stopped because the first feed point of each net lay on no wire of that
net. This run mends the grid and the feed points, rebuilds the top from
its floorplan and runs its whole sign-off again. The partition is the R08
build, unchanged, and its R08 sign-off (SIGNOFF PASS) stands for it.

Build: ``make BUILD=build/p6 THREADS=8 razorbill-final`` at commit
``808592e`` in the R08 folder, where make reran the top from its
floorplan, since only the top's grid script had changed.

Cause
-----

The grid script called the strap command once for each of three offsets
under a bump column, with a pair of nets each time. The strap command lays
the ground strap of a pair first, centred on the offset, and the second and
third calls laid only their power straps, so the drawn M9 grid had 30 VDD
and 10 VSS straps. The feed point script worked the strap positions out
for itself, from the same numbers, and put every point half a strap width
east of the drawn ones.

The grid is now a mesh on M8 and M9 of 1.5 um straps, a VDD and VSS pair
every 5 um, placed so that three straps of each net lie wholly under each
16 um pad. The feed point script reads the drawn M9 straps from the placed
DEF and puts three points on each strap of the pad's net under the pad. It
refuses a pad with fewer than three such straps; a DEF whose VSS pad has
two (``tests/cases/bumps/missing_strap.def``) fails it, as does the R08
DEF.

The drop, once measured
-----------------------

With the mesh alone (M7 pairs 25 um apart, as in R08, in a state of the
grid script that was not committed), ``signoff run signoff/razorbill.toml
--only power,ir`` on the top rebuilt with it read:

.. code-block:: text

   PASS  power        5 of 5 items passed, 630 s
   OPEN  ir           0 of 2 items passed, 2092 s
           fail drop/VDD: 2.3929 % (at most 1.6), 16.7 mV at u_partition0 (132.057, 427.408)
           fail drop/VSS: 2.828 % (at most 1.6), 19.8 mV at u_partition1 (383.535, 427.024)

The currents that the drop check writes show two causes:

- The analysis draws a partition's current from the middle of each of its
  M6 supply pins. The nearest M7 strap of the pin's net lay 1.6 um (VDD,
  left column) and 2.5 um (VSS, right column) from that point, and the
  M6 pin carried the current of the whole pin along that length (5.6 mA on
  one 1.6 um piece). The partitions read 2.39% and 2.83%.
- The hash banks (eight 256x32 macros, 3.8 mW each in the analysis) sat on
  a single core M5 strap of each net, 5.4 um apart, and read 2.07%.

The drop check's own analysis was then run by hand, outside the project,
on scratch copies of the routed database with the grid redrawn, first with
the layout tool's solver for speed and then with the one that sign-off
runs for the candidates. The second repeats sign-off's figures exactly on
the unchanged grid (2.39% and 2.83%).

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - Mesh, M7 pairs 25 um apart (as built)
     - 2.39%
     - 2.83%
   * - M7 pairs 6.29 um apart, one on each partition column's middle, memories' own M5 straps 1.08 um apart
     - 1.43%
     - 1.39%
   * - The same with M7 pairs 4.19 um apart
     - 1.35%
     - 1.33%

The last is what the grid script now draws. The M7 pitch is the distance
between the partition columns' middles (251.478 um) over a whole number of
pairs, so that a pair straddles the middle of every partition. Widening
the core M5 straps to 0.216 um instead raised one clock buffer's drop to
1.95%, and was not taken.

The rebuilt top
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R08
     - R09
   * - Cells, utilization
     - 62,675; 67.4%
     - 62,075; 67.2%
   * - Gcell edges over capacity at global route (reduced / full)
     - 0 / 0
     - 3 / 0
   * - M7 usage at global route
     - 2.9%
     - 3.1%
   * - Router violations
     - 0
     - 0
   * - Setup at SS, worst mode (flow, extracted)
     - +59.7 ps
     - +12.0 ps
   * - Hold at FF, worst mode (flow, extracted)
     - +10.5 ps
     - +11.4 ps
   * - Clock insertion at SS, skew
     - 405.0 ps, 25.3 ps
     - 491.0 ps, 32.7 ps
   * - Port registers from the mean arrival (flow)
     - 17.1 ps
     - 25.7 ps
   * - SLVT share of the final cells
     - 33.6%
     - 28.2%

The new grid changed the placement (the same netlist placed 52,777 cells
ahead of the clock tree against 52,999), and the clock tree came out
longer. The worst setup path is now a macro-to-macro path in the voxel
banks whose capture clock arrives 69 ps before its launch clock. The
floorplan stage warns 660 times that no M4 to M5 via fits where a memory
M5 strap overlaps a 256x128 macro's pin ends by 0.032 um. The other
straps over those pins are joined.

Checks on this build: the layout check passes every item; flat timing
gives setup +13.9 ps and hold +9.7 ps (the partition's own paths, as in
R08) with no negative slack in any mode; the scan shift simulation passes
56 of 56 chains; the equivalence check proves the synthesized and final
netlists equal; the bump check finds ``signoff/razorbill.bumps.toml``
equal to what the placed DEF gives.

.. code-block:: text

   flat timing, ps: mode, corner, setup, its total negative slack, hold, its total, drivers without parasitics
   func     ss         13.9        0.0     32.0        0.0     1037
   func     ff        181.4        0.0     14.7        0.0     1037
   shift    ss         61.9        0.0     18.8        0.0     1037
   shift    ff        497.4        0.0      9.7        0.0     1037
   capture  ss         13.9        0.0     32.0        0.0     1037
   capture  ff        181.4        0.0     14.7        0.0     1037
   mbist    ss         13.9        0.0     32.0        0.0     1037
   mbist    ff        181.4        0.0     14.7        0.0     1037

Sign-off
--------

``signoff run signoff/razorbill.toml -D build=build/p6 -j 14 --record``
on this build ended **SIGNOFF FAIL razorbill** after 3 h 44 min: 28 checks
passed, and ir failed on one item of three.

The drop items passed: 1.35% (9.47 mV) on VDD and 1.33% (9.29 mV) on VSS
against 1.6%, the worst at the middles of u_partition0 and u_partition1,
the same figures as the hand analysis of the grid. The failed item is the
pending row for the drop: the run read ``signoff/pending`` as it started,
while it still held the R08 row, and the ir check fails a row under which
nothing fails. The row was removed a minute after the start, in the
committed tree (808592e), so the same run started now would not meet it.
The top is therefore not signed off until a whole run with nothing pending
ends SIGNOFF PASS.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 108 s
   PASS  structure    7 of 7 items passed, 111 s
   PASS  design       14 of 14 items passed, 117 s
   PASS  bench        11 of 11 items passed, 173 s
   PASS  coverage     3 of 3 items passed, 187 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  rtl          6 of 6 items passed, 201 s
   PASS  gatesim      12 of 12 items passed, 462 s
   PASS  mutants      2 of 2 items passed, 1263 s
   PASS  lvs          7 of 7 items passed, 4159 s
   N/A   antenna      the kit has no antenna rules
   PASS  drc          3 of 3 items passed, 4924 s
           note: the deck ran on 541 of the die's 2704 windows; --seed draws others
           note: 1025308 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  crossings    18 of 18 items passed, 5234 s
   PASS  placement    4 of 4 items passed, 5608 s
   PASS  power        5 of 5 items passed, 7147 s
   PASS  grid         7 of 7 items passed, 8294 s
   PASS  parasitics   3 of 3 items passed, 8766 s
   PASS  electrical   25 of 25 items passed, 8767 s
   PASS  slack        84 of 84 items passed, 8770 s
   PASS  corners      17 of 17 items passed, 8772 s
   PASS  constrained  33 of 33 items passed, 11140 s
   PASS  exceptions   3 of 3 items passed, 11141 s
   PASS  clocks       44 of 44 items passed, 11141 s
   PASS  sdc          40 of 40 items passed, 11142 s
   FAIL  ir           2 of 3 items passed, 12113 s
           fail pending/*: nothing fails under the pending row razorbill:ir: remove the row
           note: static, with ideal supplies: VDD at the 450 points of power.sources; VSS at the 450 points of power.sources
   PASS  macros       15 of 15 items passed, 12221 s
   PASS  routing      6 of 6 items passed, 13411 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: [...] cell_area_um2=5613.1 wire_length_um=6.8115e+05 power_mw=420.28 period_ns=0.741 setup_slack_ns=0.010662 hold_slack_ns=0.011107 timed_endpoints=60104 exceptions=36 excepted_endpoints=31134 max_delays_ns=30.741 pair_cycle_lanes=1024
   SIGNOFF FAIL razorbill (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R08
     - R09
     - Limit
   * - Setup slack, worst mode at SS
     - +60.3 ps
     - +10.7 ps
     - not negative
   * - Hold slack, worst mode at FF
     - +10.4 ps
     - +11.1 ps
     - not negative
   * - Power on the densest workload
     - 420.5 mW
     - 420.3 mW
     - 
   * - Static drop, VDD and VSS
     - not measured
     - 1.35% and 1.33%
     - 1.6%

The DRC check's unjudged markers rose from 238,142 in R08 to 1,025,308 on
the same windows. The denser supply mesh is the likely cause, but the rules
that they fall in were not read.
