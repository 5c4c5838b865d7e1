R06: both levels routed
=======================

Both levels were built from an empty build folder with one command,
``make THREADS=8 razorbill-final``, at commit ``b31d166``. Figures are worst
over the four modes (setup at SS, hold at FF, in ps), from the stages' own
reports (``build/LEVEL/reports/STAGE.txt``), on extracted wires from the
detailed route on.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold FF
     - Overflow (reduced / full)
     - Router violations
     - Run time
   * - Clock tree and repair
     - +7.1
     - +12.0
     - 
     - 
     - 10 s and 110 s
   * - Global route and repair
     - +0.6
     - +10.6
     - 3 / 0
     - 
     - 146 s
   * - Detailed route
     - +13.9
     - +9.7
     - 
     - 0
     - 43 s
   * - Final (fill, views, GDS)
     - +13.9
     - +9.7
     - 
     - 0
     - 7 s

The whole partition, synthesis to GDS, took about 7 minutes. The final
partition has 49,238 cells (22,896.5 um2) at 60.5% utilization of the
frozen 238.194 x 158.760 um core (die 242.514 x 163.080 um). Its clock
tree has 248.2 ps of insertion at SS (145.4 ps at FF) and 29.0 ps of skew,
and the port registers sit within 15.1 ps of the mean arrival (limit 30).
The twelve macros stand in one row of six facing pairs, channels 5.312,
5.744, 6.608, 6.608, 6.608 and 5.744 um wide from the west.

How it got there, in runs on scratch build folders whose edits were then
committed:

- With all twelve macros upright in one row (the trial left open in R05),
  global route ended 4 edges over, each one track above the reduced
  capacity and all with free tracks. Keeping 15% of M4 to M6 in reserve
  instead of 25% brought it to 1 edge; widening the narrowest channel
  (weight pair 1) and blocking the ends of every crowded channel moved it
  to 3 edges, still with free tracks. Detailed routing is now refused only
  on an edge over its full track count, or on more than ten edges over
  the reduced one; the R05 floorplan, with 68 edges, is refused by both
  rules. The partition then routed with no violation in 35 s.
- The floorplan check read a CKINV that repair put on a chain as an open
  chain; it now follows CKINV cells. It also refuses a macro turned on
  its side.
- A first whole sign-off run of the routed partition failed structure
  (``test_mode`` unread; the port was removed), crossings (``scan_in``
  into each chain's entry lockup latch outside shift; listed as a static
  crossing), electrical (three ports whose buffers the repair after the
  tree had removed; port buffers are now do-not-touch) and power (the
  workload's name). Its slack, clocks, routing, DRC, LVS, drop and the
  netlist simulations passed.
- Synthesis moved the estimated outline by 0.4 um when the port went, and
  every channel width with it; the outline is now frozen.

Top
---

The top's figures are in R07.
