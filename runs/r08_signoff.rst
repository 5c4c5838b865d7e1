R08: the sign-off runs, flat timing and the final-netlist checks
================================================================

Sign-off runs of both levels, flat timing across the hierarchy, and the
project's checks on the final netlists, all on one build at commit
``bfbcffc``: ``make BUILD=build/p6 THREADS=8 razorbill-final`` in a copy of
the R06 and R07 folder, where make reran every stage whose inputs' content
had changed (both levels from synthesis, since the partition's RTL checks
and the global route stage had changed). Its partition figures equal
R06's. The excerpts page held this run's sign-off output until R16's
replaced it; the commits before R16 keep it.

Partition: SIGNOFF PASS
-----------------------

``signoff run signoff/conv_partition.toml -D build=build/p6 -j 8
--record`` ended **SIGNOFF PASS conv_partition**: 27 checks passed, and
frozen, antenna (ASAP7 has no antenna rules), rebuilt, levels, goals, faults
and record (written, not compared) had nothing to judge. It took 40
minutes. Its figures are in ``runs/signoff.csv``. An earlier whole run on
the R06 build (commit ``b31d166``) had passed too, with the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, worst mode and corner
     - +18.9 ps (func, capture, mbist at SS)
     - not negative
   * - Hold slack
     - +9.6 ps (every mode at FF)
     - not negative
   * - Clock latency, skew, slew
     - 244.5 ps at SS, 27.9 ps, 42.4 ps
     - 
   * - Port registers from the mean arrival
     - 17.2 ps
     - 30 ps
   * - Power on the densest convolution run
     - 83.2 mW (69.7 mW of it the memories)
     - 
   * - Static drop on it
     - 0.33% (2.3 mV)
     - 0.8%
   * - Static drop on the memory test run (R18)
     - 0.48% (3.4 mV, 92.7 mW)
     - 0.8%
   * - DRC
     - passed on 85 of 425 windows
     - 
   * - Cells (synthesis), utilization
     - 35,961; 60.5%
     - 

The memory test drop is a run of its own, ``signoff run
signoff/conv_partition.toml --only power,ir -D power_run=test=bist,seed=5``,
on the R06 build, whose partition layout gives the same figures: every macro counts the specification's 2.0 mW in both
runs, and the run's activity is the memory test's. As a run with ``--only``
it is no sign-off.

Notes that the command printed and that bear on the figures: the memories'
timing views are typical only, so paths that touch them are estimates; one
set of RC rules serves the slow and the fast corner; ASAP7 has no LVS deck,
so the GDS's metal and vias were traced to the cells' pins and no device
was extracted; the memories are black boxes taken as their LEF pins in DRC
and LVS; 1,600 of 16,221 compare points of the RTL check rest on 20,000
random cycles rather than a proof; activity comes from a run without cell
delays, so glitch power is left out.

Flat timing
-----------

``make razorbill-flat-timing`` links the top's and the partition's final
netlists hierarchically, reads the top's parasitics and the partition's for
each of the four copies, applies the top's constraints with the partition's
own exceptions for each copy, and times every mode at SS and FF, one
session each (about 25 s a session at 4 threads). On the R08 build:

.. code-block:: text

   flat timing, ps: mode, corner, setup, its total negative slack, hold, its total, drivers without parasitics
   func     ss         13.9        0.0     19.8        0.0     1043
   func     ff        184.4        0.0     10.8        0.0     1043
   shift    ss        449.8        0.0     18.8        0.0     1043
   shift    ff        691.6        0.0      9.7        0.0     1043
   capture  ss         13.9        0.0     19.8        0.0     1043
   capture  ff        184.4        0.0     10.8        0.0     1043
   mbist    ss         13.9        0.0     19.8        0.0     1043
   mbist    ff        184.3        0.0     10.8        0.0     1043

The worst paths are the partition's own (+13.9 ps setup, +9.7 ps hold,
the same as alone), so the boundary costs nothing here. The 1,043 drivers
without parasitics are 1,040 CON outputs of adder cells and three buffer
outputs whose nets have no routed wire; the extraction writes nothing for
them. The first flat run, before the partition's scan port exceptions were
applied to each copy, found -121.7 ps from a top scan_in port into a
partition's entry lockup latch, a path that the partition's constraints
give no at-speed check.

Final-netlist checks
--------------------

On the R08 build:

- The layout check on both routed DEFs: every item passes, with no cell,
  pin or wire on M1 to M4 in the keep-out, 12 partition chains of 396 to
  397 flip-flops (24 lockup latches) and 8 top chains of 602 to 604
  (8 lockup latches).
- The scan shift simulation on the final netlists: 12 of 12 partition
  chains and 56 of 56 top chains (the partitions' linked in) shift a
  pattern through and out.
- The equivalence check proves the synthesized and final netlists of
  both levels equal (exit 0), in 13 to 35 s each.
- The final cells are 23.8% SLVT in the partition and 33.6% in the top
  (``scripts/vt_mix.py`` on ``final.def``; limit 35%).
- The hand-off views of both levels (``make handoff``) were written with
  their manifests.

Top
---

``signoff run signoff/razorbill.toml -D build=build/p6 -j 7 --record``
on the R08 build, started once the partition's run had passed. The top's
own layout at commit ``bfbcffc`` (its figures from the flow's final
reports): 62,675 cells at 67.4% utilization, no router violation, no gcell
edge over capacity at global route, setup +59.7 ps at SS and hold +10.5 ps
at FF in every mode on extracted wires, clock insertion 405.0 ps at SS
with 25.3 ps of skew, port registers within 17.1 ps of their clock's mean
arrival, 33.6% SLVT.

The run ended **SIGNOFF FAIL razorbill** after 2 h 47 min: 28 checks
passed (among them slack with 84 items, setup +60.3 ps and hold +10.4 ps,
clocks, electrical, routing, DRC on 541 of 2,704 windows, LVS, gatesim,
power at 420.5 mW, and levels, which found the partition's PASS), frozen,
antenna, rebuilt, faults and record had nothing to judge, and ir failed. Its drop check (ir) stopped with an
error: the first feed point of each net, M9 (26.134, 28.74) for VDD and
(78.734, 28.74) for VSS, lies on no wire of that net. Reading the final
DEF shows why: the drawn M9 grid has 30 VDD straps and 10 VSS straps
(M8: 930 VDD segments, 110 VSS), not three straps of each net under every
bump column as the grid script intends, and the straps are centred half a
strap width west of where the feed point script puts them. The top's drop
is therefore not measured; ``signoff/pending`` lists it, which would make
the same run end SIGNOFF OPEN. The sdc check's note names the hold
false paths on the scan data pins (inside one clock) as needing the
project's proof; the scan select proof (``make scan-select-proof``) is it.

In CI, the same layout groups on the top took 37 minutes to the grid check
and 85 to the timing checks in a clean clone run beside these runs, and
routing had not ended, so CI now runs them on the partition only.

The memory test runs of the bench on the top's final netlist, from the
gate-level check of this run, are in `the memory test log
<bist_final_netlist.rst>`_. The sign-off command simulates each partition
there as its RTL; the partition's own final netlist runs its bench's memory
test runs (bist and three bist_fault runs) in the partition's gate-level
check, which passed. No run simulates the top's and the partitions' final
netlists together: a try with the cell models of the scan check stopped
on the bench's edge checks, because those models give Q a small delay.

Earlier top runs on the way: a whole run on the build of commit
``9d8b24c`` failed structure (six reserved ev_data bits unread, and a
constant-output list that matched nothing once those bits came from kept
scan flip-flops; both lists were mended in ``55d9741``) and gatesim (the
partition's weight store check fired at time 0 before reset, from two of
the three random starts; mended in ``bfbcffc``). It was stopped after
gatesim to rebuild.
