R07: the top's back end
=======================

The top was built in the same run as R06 (``make THREADS=8
razorbill-final`` from an empty build folder at commit ``b31d166``), on the
views of the routed partition. Figures are worst over the four modes (setup
at SS, hold at FF, in ps), from the stages' own reports.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold FF
     - Insertion SS
     - Skew SS
     - Overflow (reduced / full)
     - Router violations
     - Run time
   * - Clock tree
     - +9.5
     - -14.8
     - 485.4
     - 24.0
     - 
     - 
     - 8 s
   * - Repair after the tree
     - +26.9
     - +11.8
     - 485.7
     - 24.2
     - 
     - 
     - 83 s
   * - Global route and repair
     - +9.2
     - +10.5
     - 475.8
     - 20.3
     - 3 / 0
     - 
     - 136 s
   * - Detailed route
     - +23.5
     - +10.8
     - 423.8
     - 17.2
     - 
     - 0
     - 122 s

The final top has 63,793 cells of its own (178,590.8 um2 with the
partitions and memories) at 67.3% utilization of its 513.108 x 517.320 um
core (die 515.268 x 519.480 um). The core clock reaches the partitions'
clock pins 216 ps before the mean arrival at the top's registers (129.6 ps
at FF), because the partition's own tree adds about 248 ps inside: the
tree builder balances against the insertion that the partition's timing
views give. The port registers sit within 10 ps of their clock's mean
arrival (limit 30).

How it got there, in runs on scratch build folders whose edits were then
committed:

- On the placed partition's views, the partition's clock pin presents
  476 fF (every register), against 12.3 fF on the routed partition's
  views, and the tree missed its slew limit at each partition. The top
  now reads the views of the routed partition.
- After the tree, each scan_in port's input budget counted from the mean
  clock arrival while the scan data bound ignores latency, which read as
  -390 ps in the functional modes. scan_in has no at-speed path there, as
  the partition's constraints already said.
- The clk tree, balanced to the partitions, is about 360 ps deeper than
  link_clk's, and the shift mode timed the functional crossings between
  them as one clock (-319 ps of hold). In capture each domain is pulsed on
  its own, so the shift mode keeps the crossings' exceptions, and the
  repair after the tree works to shift as well as func.
- With a 110.16 um spine, the band between the spine's memories and the
  north partitions' pin edge was 11.6 um; global route overflowed there on
  623 edges (12 past the full track count), and the detours cost 317 ps
  of setup after repair. The spine is now 131.22 um (bands of about
  23 um), which made the die 519.480 um tall.
- Memory columns standing back to back were snapped 0.01 to 0.02 um
  apart, closer than the M1 to M4 spacing of their obstructions: 10
  router violations. They now stand 0.216 um apart.

Flat timing across the hierarchy (``make razorbill-flat-timing``: both
final netlists linked, the top's parasitics and the partition's for each
copy) is in R08.
