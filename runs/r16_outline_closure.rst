R16: the outline at 62%, power on the densest window, and make signoff
=======================================================================

The locked limits gained a die-area goal at each level: at most
38,800 um2 for the partition and 264,000 um2 for the top. R12's layouts had
39,549 um2 (60.5% utilization) and 267,671 um2. Both levels were listed in
the pending list until the redrawn outlines met the goals, and the rows
went once they did (commits ``b75b53b`` and ``0237d55``).

The deciding run is ``make THREADS=12 SIGNOFF_FLAGS=--record signoff`` at
commit ``b456777``, in a clean clone of that commit beside the locked
limits, whose ``build`` folder held the layouts made from the same files at
8 threads in this session (``make THREADS=8 conv_partition-final`` and
``razorbill-final``). Every stage of the flow is stamped by the content of
its inputs, so the run redid only the views and pictures, whose rules go by
date, and left the layouts as built. It ran the project's checks of the
final layouts and then the whole sign-off run of each level, the partition
first, and wrote ``runs/signoff.csv``.

Partition outline
-----------------

The partition's core was sized from the synthesis estimate, with a 10%
allowance for repair and five hold buffers on every macro input, and came
out 1.5 points loose. It is now sized from the growth that the frozen
design showed from synthesis to its final layout in R06: 6,042.7 um2 of
final cells and taps over 4,959.1 um2 synthesized, a factor of 1.2185.
With the twelve macros (16,853.8 um2) that asks for 36,930 um2 of core at
62%. At exactly 1.5:1 the core would be 235.4 um wide, but the macro row
as routed (twelve macros and six channels of 5.3 to 6.6 um) needs
237.904 um, so the channels stay and the aspect gives the difference:

.. code-block:: text

   outline: synthesized cells (um2)    4959.1
   outline: growth                     1.2185
   outline: expected cells (um2)       6042.7
   outline: macros (um2)               16853.8
   outline: macro row (um)             237.904
   outline: core estimate (um)         237.924 x 155.250
   outline: aspect                     1.533
   outline: expected utilization       62.0%
   outline: die (um)                   242.244 x 159.570

Global route of the partition found no overflow at 62.0%, with setup
+19.2 ps and hold +9.9 ps, so detailed routing went ahead (0 router
violations). The floorplan check now holds the routed partition to 62% within
1 point and the aspect to 1.5:1 within 0.05, as the specification states
(section Floorplan), and the placed partition to 63% at most, because the
clock tree, repair and hold buffers add their cells after placement (the
placed design is at 61.0%). Its bad input is the R12 partition cut to
what the check reads (``tests/cases/floorplan/partition_loose.def.gz``,
made by ``cut_def.sh`` beside it), which fails with
``FAIL  utilization  60.5% of 37816 um2, target 62 +/- 1%`` and passes
every other line.

Top outline
-----------

The top is sized from the partition's LEF with its frozen channel, spine
and edges. The first try kept the 51.3 um test strip. Global route then
refused detailed routing with 4 gcell edges over capacity, all at the pin
edge of the south row of partitions:

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:net29589
           comment: capacity:0 usage:1 congestion:1
           bbox = (160.1700, 210.3300) - (160.7400, 210.9000) on Layer -
   violation type: Vertical congestion
           srcs: net:clknet_leaf_0_clk net:net23096 net:net33320
           comment: capacity:4 usage:5 congestion:1

The router's gcells are 0.57 um from the die's origin. The south row's pin
edge, at y 210.87 um, left 0.03 um of its gcell outside the partition,
where the partition's obstruction leaves no horizontal track, and the
wires to the clock pins of partitions 2 and 3 needed one there. In R12 the
same edge left 0.51 um, by chance. The strip is now 51.03 um, which leaves
0.30 um at the south row and 0.39 um at the north row, and the floorplan
stops when a pin edge leaves less than 0.2 um. Global route then had one
gcell edge over the reduced capacity and none over the full one, with setup
+31.8 ps after the routes. The bump feed points were regenerated from the
50 um array over the new outline (``make razorbill-bumps``, 50 VDD and 50
VSS bumps), and the grid script places the M7 pairs over the new partition
columns by query, as before.

Power on the densest window
---------------------------

The power check took the activity of a whole bench run, so weight loading,
the copy into bank A and idle time were averaged into it. The partition's
convolution run now prints ``FIGURE dense_start_ns`` and
``FIGURE dense_end_ns`` around the span in which every lane is busy
(14,581 to 18,107 ns), and the top's workload prints the span in which
the passes run while the next frame's events arrive at one a link cycle.
The memory test runs print the span of March C- alone. Both configurations
take power and drop over those windows.

The top's window holds 3 passes of 1,280 pairs and 18,222 events taken in
18,223 link cycles (45,557 ns), and the bench now fails if ``ev_ready`` is
low in any offered link cycle inside it. On the R12 layouts, with
``--only power,ir`` runs of the sign-off command (the partition's with
``lvs`` too, since the top takes a partition's power only from a report
that records its GDS), the windows moved the figures as follows (drop as
VDD / VSS):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Activity
     - Whole run
     - Window
   * - Partition, densest
     - 83.17 mW, 0.320 / 0.330%
     - 96.56 mW, 0.430 / 0.407%
   * - Partition, memory test
     - 92.68 mW, 0.368 / 0.484%
     - 96.32 mW, 0.380 / 0.561%
   * - Top, densest
     - 420.28 mW, 1.353 / 1.327%
     - 474.48 mW, 1.644 / 1.516%
   * - Top, memory test
     - 460.5 mW, 1.51 / 1.48% (R10)
     - 481.07 mW, 1.641% / not measured (the run was stopped)

So on the densest window the top's grid missed its 1.6% limit on the
previous layout, and it did again at the new outline (below). The partition's memory test window
holds the bench's functional traffic as well as March C-, so its power
overstates a memory test alone, and the top counts each partition at it.

Drop at the new outline
-----------------------

The first whole sign-off run of the top at the new outline (grid of commit
``ce4105e``) passed every check but one:

.. code-block:: text

   fail drop/VSS: 1.6373 % (at most 1.6), 11.5 mV at u_partition1 (382.806, 421.084)

VDD had 1.38%, and on the memory test window VSS had 1.63% and VDD 1.38%.
The worst points were the middles of the partitions, and ground was worse
at the east column (11.46 and 11.38 mV at partitions 1 and 3) than at the
west (9.29 and 8.94 mV), while power was worse at the west (9.68 mV at
partition 0). The analysis's current file showed why. It draws a
partition's current from the middle of each of its 36 supply pins per net.
It joined that middle straight to the M7 power strap, whose edge lay 22 to
46 nm from it, but to the ground strap, whose edge lay 70 to 94 nm from it,
over 0.34 to 0.37 um of the pin's own M6 (0.288 um wide). That piece
carried up to 11 mA at the east partitions, 5.3 mV of the 11.5 mV there,
and 3.6 mV at the west. The pairs stood 0.116 um apart, and their pitch,
4.1814 um, rounded to whole nanometres, had walked the pairs 36 nm off
the east partitions' middle.

The ideas were judged by a scratch estimate, not kept in the repository:
OpenROAD's drop analysis on the routed top's DEF with the grid redrawn,
each instance at the power that the sign-off run reported and each
partition at 96.79 mW, fed at the same bump points. (The router's own
drop analysis read far lower than OpenROAD's on the same inputs, as the
Tools page records, so it was not used.) On the unchanged grid the
estimate gave 1.63% (VSS) and 1.38% (VDD), as sign-off did. With the pairs
0.072 um apart (the deck's least spacing for wide M7) on an exact pitch of
whole database units (3.636 um), so that both straps' edges stand 36 nm
from each middle, it gave 1.31% and 1.35%; with the pairs also at half the
pitch (2.323 um), so that each pin's middle has a second strap of its net
within 2.3 um, 1.20% and 1.25%. M7 carried 3.2% of its capacity in
signals at global route, so the second grid (commit ``b456777``) went into
the flow. The top was rebuilt from its floorplan, and ``--only power,ir``
runs on it read:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Activity
     - Power (mW)
     - VDD
     - VSS
   * - Top, densest window, before
     - 475.4
     - 1.38%
     - 1.64% (fails)
   * - Top, densest window, after
     - 475.33
     - 1.25%
     - 1.21%
   * - Top, memory test window, before
     - 481.18
     - 1.38%
     - 1.63% (fails)
   * - Top, memory test window, after
     - 480.84
     - 1.25%
     - 1.20%
   * - Partition, memory test window
     - 96.36
     - 0.52%
     - 0.48%

The memory test runs take ``-D power_run=test=mbist -D
power_from=mbist_start_ns -D power_to=mbist_end_ns`` at the top, and the
partition's ``test=bist,seed=5`` window with its report as
``partition_report``. The rebuilt top's layout and timing figures are in
the table below.

Before and after
----------------

R12 is the whole sign-off run of the previous outline. Slack is sign-off's,
the worst of its items; the four modes share the worst setup path at SS
except shift, which is given apart.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Partition R12
     - Partition R16
     - Top R12
     - Top R16
   * - Die (um)
     - 242.514 x 163.080
     - 242.244 x 159.570
     - 515.268 x 519.480
     - 514.728 x 512.190
   * - Die area (um2), goal
     - 39,549
     - 38,655 (at most 38,800)
     - 267,671
     - 263,639 (at most 264,000)
   * - Utilization
     - 60.5%
     - 62.0%
     - 67.2%
     - 66.9%
   * - Cells as placed and routed
     - 49,238
     - 48,561
     - 62,075
     - 61,108
   * - Setup at SS, func, capture, mbist (ps)
     - +18.9
     - +32.2
     - +10.7 (mbist +14.0)
     - +41.7
   * - Setup at SS, shift (ps)
     - +778.8
     - +784.6
     - +360.2
     - +361.1
   * - Hold at FF, every mode (ps)
     - +9.6
     - +6.0
     - +11.1
     - +9.9 (shift; +13.8 in the other modes)
   * - Power (mW)
     - 83.17 (whole run)
     - 96.79 (window)
     - 420.28 (whole run)
     - 475.33 (window)
   * - Static drop, VDD / VSS
     - 0.33%
     - 0.46% / 0.44%
     - 1.35% / 1.33%
     - 1.25% / 1.21%
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - DRC markers not judged
     - 52,710
     - 50,834
     - 1,025,308
     - 1,647,171
   * - Clock insertion at SS, skew (ps)
     - 248.2, 29.0
     - 235.2, 29.3
     - 491.0, 32.7
     - 421.4, 29.7

The insertion and skew are the largest over the modes in the flow's final
report, as ``make LEVEL-final-figures`` prints them, at SS; at TT and FF
they are 176.0 and 143.4 ps (skew 26.6 and 24.8) in the partition and 318.3
and 261.2 ps (skew 20.2 and 15.5) at the top. ``make LEVEL-clock-figures``
gives the same figures for the core clock, and those of the link and test
clocks.

The partition's whole run ended SIGNOFF PASS with 28 checks passed (the
lock check among them, and record, which the run wrote, not applicable),
from 15:40 to 15:58 UTC. The top's ended SIGNOFF PASS with 29 checks
passed, from 15:58 to 18:30 UTC; its last 40 minutes, in which the
routing check took a second look at the markers of two tiles and then
passed with none, ran beside the CI run of R17. Its DRC check left 1,647,171 markers
unjudged in rules that stock blocks break too, against 1,010,167 on the
first layout at this outline: the M7 pairs at 2.323 um in place of 4.181 um
added supply vias, whose cuts break the deck's AUX.2 rules as the README's open
list explains. The setup and hold figures in the table are
sign-off's, and the top's port registers lie within 16.2 ps of the mean arrival
(limit 30 ps).

Project checks on the final layouts
-----------------------------------

``make signoff`` ran these before the sign-off runs, and all passed: the
floorplan and layout checks of both levels, the Vt mix of the final cells
(partition 26.8% SLVT), the bump check, the four-state reset check, the
scan shift through all 12 and 56 chains, flat timing in every mode at SS and
FF, the shift views against flat timing (the view's own error at most
3.6 ps against a 10 ps bound on 192 boundary paths), and the top's bench on
the final netlists of the top and its four partitions (6 of 6 runs; the
memory test of all 64 macros ends 20,607 core cycles after its start).

.. code-block:: text

   flat timing, ps: mode, corner, setup, its total negative slack, hold, its total, drivers without parasitics
   func     ss         21.7        0.0     35.7        0.0     1040
   func     ff        180.8        0.0      7.7        0.0     1040
   shift    ss        311.1        0.0     22.8        0.0     1040
   shift    ff        601.4        0.0      6.3        0.0     1040
   capture  ss         21.7        0.0     35.7        0.0     1040
   capture  ff        180.8        0.0      7.7        0.0     1040
   mbist    ss         21.7        0.0     35.7        0.0     1040
   mbist    ff        180.8        0.0      7.7        0.0     1040

The worst flat setup path at SS in the functional modes is an output port
path, ``u_output.m_axis_tdata[123]`` to ``m_axis_tdata[123]`` (+21.7 ps).

The first ``make signoff`` of this layout stopped in the top's sign-off
run: its gate-level check failed from a random start (seed 3) in every run,
on the assertion in ``weight_store`` that no weight write meets a read,
1 ns into the run. From a random start the top's reset synchronizers and
the partition registers behind them keep their start state for the first
few edges, so the assertion judged a state that reset had not yet reached.
The top's bench now holds the design's assertions off (``$assertoff``)
during the first 100 ns of its power-on reset, and the gate-level check
passed 12 of 12 runs in a run of its own before the whole run was repeated.

Clock tree of the top
---------------------

The top's tree balances its registers to the partitions' own insertion. As
read on the first layout at this outline, its clock reaches each partition's clock pin about 213 ps before the mean
arrival at the top's registers at SS, and the partition's own tree adds
235 ps behind that pin, so the top's insertion is the path to the
partition pins (about 210 ps from the port at the middle of the south
edge) plus the partition's insertion. In R12 these were 236.5 ps and
248 ps, and the insertion 491 ps. At the new outline the partition's tree is
13 ps shorter and the tree builder took a shorter route to the partition
pins, so the insertion was 422.7 ps on the first layout at this outline,
and is 421.4 ps on the final one. On the first layout the tree had 335
buffers and 5 to 12 levels on ``clk``. The memories' clock pins are taken off the tree before
it is built and hung, each with a buffer of its own, on the driver of the
nearest register leaf: 3.5 to 8.7 um away for the voxel banks and most
hash banks, but 64 to 73 um for the four rulebook banks, whose nearest
registers are far from them. No change was made to the tree itself: the
margin came back with the new outline, not by a fix at its cause, and the
rulebook memories' long hang is left as found.

Flat timing in shift
--------------------

In R09 the worst flat shift path at SS had +61.9 ps: ``scan_in[18]`` to
``u_partition0/scan_lockup_in_10``, the entry lockup latch of partition
chain 10, which is open while ``clk`` is low. The path is not close to the
10 ns period. The scan input is launched 4 ns after the rising edge (the
40% budget), and the timer checks a transparent-low latch against its
opening edge at 5 ns when the data arrive before it, so the path had 1 ns
less the clock arrival for about 850 ps of buffers from the south edge to
the north row and three hold buffers at the latch. Had the data arrived
after the opening edge they would have passed through the open latch to the
chain's first flip-flop, whose edge is at 10 ns. The constraint is right:
it is the 40% budget of the scan ports, and the latch's half cycle. At this
layout the worst flat shift path at SS is the other end of the same kind
of chain, ``u_partition0/scan_lockup_out_7`` to ``scan_out[15]``, with
+311.1 ps (``scan_lockup_out_10`` to ``scan_out[18]`` had +378.5 ps on the
first layout at this outline and has +375.8 ps now): the exit latch
launches at the falling edge (5 ns) and the output must arrive 4 ns before
the next rising edge, so again 1 ns less the clock arrival and the wire
from the north-west partition to the south edge.

What was not run or stays open
------------------------------

* The memory test drop comes from ``--only power,ir`` runs, not from the
  whole runs, which take the densest window.
* The whole runs use sign-off's functional views of the partition in the
  top's shift mode; the shift views are checked against flat timing by
  ``make razorbill-shift-views`` (R13, and 3.6 ps here), not read by
  sign-off.
* No run was made with ``--release`` here; the release run on these
  layouts is R18.
* The top's clock tree was not changed at its cause (see above).
* The grid was judged by a scratch estimate that is not in the
  repository; the sign-off runs judged the result.
* After the run, a ``make -B doc-images`` in the working checkout, with the
  final layouts and placed databases held by ``-o``, remade the stages in
  between at 2 threads in the shared build folder. The final layouts that
  the run read were not touched (the top's final DEF and synthesized
  netlist still match the digests that its report records), but the
  intermediate databases in that folder are no longer those of the
  8-thread build, and the next ``make THREADS=8`` remakes them.
* The clean-clone CI run of the commits after this one is R17.
