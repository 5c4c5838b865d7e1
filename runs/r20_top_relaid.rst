R20: the top laid out again with the mended memory test controller
==================================================================

The memory test controller left its done state only on a core reset, so
a second run requested through ``MBIST_CTRL`` without one read the first
run's status and tested no macro (commit ``b0ed058`` mends it, and the
bench run ``mbist_repeat`` of commit ``5123435`` fails on the old
controller with 15 errors). The change is in the top's RTL alone, so the
top was laid out again from its synthesis with the unchanged flow, as a
new layout run rather than an ECO, and the partition was left as it was.
No ECO script or metal patch exists for either layout.

``make THREADS=8 razorbill-final`` at commit ``b0ed058`` ran from an empty
build folder, from 12:03 to 12:14 UTC on 2026-12-26. It rebuilt the
partition first, whose final DEF came out bit for bit as release 1.0's
(SHA-256 ``407b2cd6…``), and then the top:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top, flow's final report
     - Release 1.0 (R16)
     - R20
   * - Cell area, with partitions and macros
     - 174,822.0 um2
     - 174,757.0 um2 (61,912 cells)
   * - Setup at SS, worst mode (flow)
     - +40.3 ps
     - +22.9 ps
   * - Hold at FF, worst mode (flow)
     - +10.1 ps (shift)
     - +5.4 ps (shift)
   * - Global route overflow, reduced and full capacity
     - 1 / 0 gcell edges
     - 3 / 0 gcell edges
   * - Router violations
     - 0
     - 0
   * - Core clock insertion and skew at SS
     - 421.4 and 29.7 ps
     - 421.1 and 32.6 ps
   * - SLVT share of the final cells
     - 30.0%
     - 29.2%

The final DEF of the top has SHA-256 ``a44b48a0…``. The synthesized and
final netlists are proved equal to the changed RTL (``make
razorbill-equiv``, both EQUIVALENT). The same layout came out of the
flow at commit ``0c09769``, whose later commits touch the hand-off, a
tools page and the testbench only.

Project checks
--------------

``make THREADS=12 SIGNOFF_FLAGS=--record signoff`` at commit ``0c09769``
ran the project's checks of the final layouts from 12:15 to 12:19 UTC, and
every one passed: the floorplan and layout checks of both levels, the Vt
mix (26.8% and 29.2% SLVT), the bumps, the four-state reset check, scan
shift through all 12 and 56 chains, flat timing in every mode at SS and FF,
the shift views against flat timing, the top's bench on the final
netlists (six runs) and the final figures. The seventh bench run,
``mbist_repeat``, passed on the same netlists with ``make
razorbill-netlist-sim NETLIST_SIM_RUNS=mbist_repeat`` (41.5 us simulated in
10 s); commit ``c7a881d`` adds it to the default list.

.. code-block:: text

   flat timing, ps: mode, corner, setup, its total negative slack, hold, its total, drivers without parasitics
   func     ss         24.2        0.0     32.1        0.0     1037
   func     ff        164.0        0.0      3.9        0.0     1037
   shift    ss        120.8        0.0     10.0        0.0     1037
   shift    ff        527.5        0.0      2.7        0.0     1037
   capture  ss         24.2        0.0     32.1        0.0     1037
   capture  ff        164.0        0.0      3.9        0.0     1037
   mbist    ss         26.9        0.0     32.1        0.0     1037
   mbist    ff        203.4        0.0      3.9        0.0     1037
   shift views: 192 paths through the partitions' pins, the view's own error at most 4.3 ps, bound 10 ps

Flat hold at FF fell from +6.3 ps (R16) to +2.7 ps in shift and from
+7.7 ps to +3.9 ps in the other modes. It stays positive, and the README
lists the thin hold margin as open.

The memory test on the final netlists:

.. code-block:: text

   mbist_repeat: first run: memory test done between 20446 and 20608 core cycles after its start
   mbist_repeat: second run with no core reset in between
   mbist_repeat: status read 1147 core cycles into the second run, done 0
   mbist_repeat: second run: memory test done between 20473 and 20634 core cycles after its start
   mbist_repeat: third run aborted in background 1
   mbist_repeat: abort written 3212 core cycles after the request
   mbist_repeat: core reset, then lone sites with no weight load
   mbist_repeat: 4 beats taken, 12 output beats in 1 frames checked, 0 errors
   BENCH PASS

Sign-off
--------

The partition's whole run with ``--record`` ended SIGNOFF PASS with 28
checks passed from 12:19 to 12:31 UTC, and wrote the same figures to
``runs/signoff.csv`` as R16 had (setup +32.2 ps, hold +6.0 ps, power
96.79 mW, drop 0.459%).

The top's whole run started after it, and was stopped after its bench
check to save time, since the release run repeats every check. The top's
figures were recorded instead by ``signoff run signoff/razorbill.toml -j 12
--record --only size,bench,mutants,placement,routing,power,slack,clocks,electrical,exceptions,constrained,goals``
from 12:35 to 14:07 UTC. All 12 checks passed, and the run ended SIGNOFF
PARTIAL, as any run with ``--only`` does, after writing 23 figures to
``runs/signoff.csv`` (commit ``28fe984``). The bench check ran the seven
bench runs, ``mbist_repeat`` among them. The mutants check caught 27 of 30
(90.0%) and 18 of 20 in control logic (90.0%), with the same survivors as
release 1.0, which ``tb/survivors.txt`` lists.

Recorded figures of the top that moved, as ``runs/signoff.csv`` gives them:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (R16)
     - R20
   * - Setup slack at SS, worst mode
     - +41.7 ps
     - +31.2 ps (shift +307.3 ps)
   * - Hold slack at FF, worst mode
     - +9.9 ps (shift)
     - +5.9 ps (shift; +12.5 ps in the others)
   * - Port registers from the mean arrival
     - 16.2 ps
     - 15.3 ps
   * - Power on the densest window
     - 475.33 mW
     - 475.48 mW
   * - Synthesized cells
     - 18,443
     - 18,350
   * - Wire length
     - 678,457 um
     - 683,310 um
   * - Standard-cell area
     - 5,600.8 um2
     - 5,535.8 um2

The bench figures, the die and core areas, the exceptions and the timed
endpoints are unchanged.

Memory test drop
----------------

The drop over the March C- window was analyzed again with ``--only
power,ir`` runs, each with an ``--out`` of its own: the partition's with
``-D power_run=test=bist,seed=5 -D power_from=mbist_start_ns -D
power_to=mbist_end_ns`` and ``lvs`` (13:41 to 13:51 UTC), and the top's with
``-D power_run=test=mbist -D power_from=mbist_start_ns -D
power_to=mbist_end_ns`` and that report as ``partition_report``
(13:51 to 14:26 UTC).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Power
     - Drop, VDD
     - Drop, VSS
   * - Partition
     - 96.36 mW
     - 0.516%
     - 0.485%
   * - Top, with its four partitions
     - 481.23 mW
     - 1.251%
     - 1.201%

The partition's figures equal R16's, as its layout does, and the top's
moved from R16's 480.84 mW, 1.25% and 1.20% by less than 0.1%.
