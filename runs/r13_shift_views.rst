R13: shift timing views of both levels
======================================

The views rule now writes each level's timing views per mode as well as
per corner. The functional views are written as before, and shift views
at SS, TT and FF from the shift constraints without their port drivers,
each in a session of its own. The top's shift views link the partition's
shift views in its four copies. Every figure below comes from the R12
layouts at commit ``399eb2e``: both levels' final databases, netlists and
SPEF, copied into a build folder of their own. Make was given an extra
makefile through ``MAKEFILES``, with an empty rule for each level's
``final.odb``, so that it took the final layouts as given and ran only the
views and the checks on them, at two threads.

Views
-----

The functional views came out byte for byte equal to R12's at every
corner of both levels, so the top's flow reads the same partition views as
before. The hand-off now checks every shift view for its scan arcs:

.. code-block:: text

   scan arcs: 12 scan_in and 12 scan_out pins with arcs     (conv_partition, each corner)
   scan arcs: 56 scan_in and 56 scan_out pins with arcs     (razorbill, each corner)

.. list-table:: Scan pins with arcs, SS (TT and FF alike)
   :header-rows: 1

   * - View
     - ``scan_in`` with setup and hold
     - ``scan_out`` with a clock arc
   * - ``conv_partition_ss.lib`` (functional, as in R12)
     - 0 of 12
     - 12 of 12
   * - ``conv_partition_shift_ss.lib``
     - 12 of 12
     - 12 of 12
   * - ``razorbill_ss.lib`` (functional, as in R12)
     - 8 of 56
     - 0 of 56
   * - ``razorbill_shift_ss.lib``
     - 56 of 56
     - 56 of 56

The partition's functional views already had clock arcs on ``scan_out``,
from the falling edge of ``clk`` at the exit lockup latches. Only their
``scan_in`` pins had none. ``make scan-arcs-cases`` runs the check on both
levels' functional SS views and sees it fail on 12 and 104 pins.

Shift view against flat timing
------------------------------

``make razorbill-shift-views`` timed the top in shift mode at SS on the
partition's shift view (with the top's own netlist and SPEF), and flat as
``make razorbill-flat-timing`` does, and compared the setup and hold paths
of the 48 scan inputs and 48 scan outputs that reach the partitions. It
passed in 18 s:

.. code-block:: text

   shift views: 192 paths through the partitions' pins, the view's own error at most 2.7 ps, bound 10 ps

A flat run checks a scan input at the chain's entry lockup latch against
the edge that opens it, and would let the data borrow time up to the edge
that closes it. The view holds a single setup arc instead, and it proved
to be the path through the open latch to the chain's first flip-flop.
With those 48 latches held open, the flat run gave the view's setup within
1.7 ps, while the closing edge gave 47 to 136 ps more slack than the path
through the latch. The step therefore takes the tighter of the two flat
checks, as the view does.

The table gives each path's slack on the view less its flat slack, and in
brackets the view's own error: the difference of the time that the
partition side sets at the top's port (the required time at a ``scan_in``,
the arrival at a ``scan_out``), positive where the view is the more
optimistic. ``reports/shift_views.txt`` of the top has both slacks of each
path.

.. list-table:: Slack on the view less flat slack (view's own error), ps, SS
   :header-rows: 1
   :widths: 8 24 17 17 17 17

   * - Chain
     - Partition chain
     - ``scan_in`` setup
     - ``scan_in`` hold
     - ``scan_out`` setup
     - ``scan_out`` hold
   * - 8
     - ``u_partition0`` chain 0
     - -19.5 (+1.3)
     - +15.6 (-1.4)
     - +1.1 (-2.3)
     - -32.9 (+1.6)
   * - 9
     - ``u_partition0`` chain 1
     - -19.4 (+1.3)
     - +15.7 (-1.5)
     - +1.0 (-2.3)
     - -32.8 (+1.6)
   * - 10
     - ``u_partition0`` chain 2
     - -19.4 (+1.3)
     - +15.6 (-1.5)
     - +1.1 (-2.3)
     - -32.8 (+1.6)
   * - 11
     - ``u_partition0`` chain 3
     - -19.5 (+1.3)
     - +15.6 (-1.5)
     - +1.1 (-2.3)
     - -32.8 (+1.6)
   * - 12
     - ``u_partition0`` chain 4
     - -19.5 (+1.2)
     - +15.7 (-1.4)
     - +1.1 (-2.3)
     - -32.9 (+1.6)
   * - 13
     - ``u_partition0`` chain 5
     - -19.5 (+1.2)
     - +15.6 (-1.4)
     - +1.1 (-2.3)
     - -32.8 (+1.7)
   * - 14
     - ``u_partition0`` chain 6
     - -19.5 (+1.3)
     - +15.7 (-1.4)
     - +1.1 (-2.3)
     - -32.8 (+1.7)
   * - 15
     - ``u_partition0`` chain 7
     - -19.5 (+1.3)
     - +15.6 (-1.5)
     - +1.1 (-2.3)
     - -32.8 (+1.6)
   * - 16
     - ``u_partition0`` chain 8
     - -19.5 (+1.2)
     - +15.7 (-1.4)
     - +1.1 (-2.3)
     - -32.9 (+1.6)
   * - 17
     - ``u_partition0`` chain 9
     - -19.5 (+1.3)
     - +15.7 (-1.5)
     - +1.2 (-2.3)
     - -32.8 (+1.6)
   * - 18
     - ``u_partition0`` chain 10
     - -19.5 (+1.2)
     - +15.7 (-1.4)
     - +1.1 (-2.3)
     - -32.8 (+1.6)
   * - 19
     - ``u_partition0`` chain 11
     - -19.4 (+1.3)
     - +15.6 (-1.4)
     - +1.1 (-2.3)
     - -32.9 (+1.6)
   * - 20
     - ``u_partition1`` chain 0
     - -19.1 (+1.7)
     - +15.3 (-1.9)
     - +14.4 (-2.6)
     - -18.8 (+1.9)
   * - 21
     - ``u_partition1`` chain 1
     - -19.1 (+1.7)
     - +15.2 (-1.8)
     - +14.4 (-2.7)
     - -18.8 (+2.0)
   * - 22
     - ``u_partition1`` chain 2
     - -19.2 (+1.6)
     - +15.3 (-1.8)
     - +14.4 (-2.7)
     - -18.9 (+1.9)
   * - 23
     - ``u_partition1`` chain 3
     - -19.1 (+1.6)
     - +15.2 (-1.9)
     - +14.5 (-2.7)
     - -18.9 (+1.9)
   * - 24
     - ``u_partition1`` chain 4
     - -19.2 (+1.6)
     - +15.2 (-1.9)
     - +14.4 (-2.6)
     - -18.9 (+1.9)
   * - 25
     - ``u_partition1`` chain 5
     - -19.1 (+1.6)
     - +15.2 (-1.8)
     - +14.4 (-2.7)
     - -18.9 (+1.9)
   * - 26
     - ``u_partition1`` chain 6
     - -19.1 (+1.6)
     - +15.3 (-1.9)
     - +14.5 (-2.7)
     - -18.9 (+1.9)
   * - 27
     - ``u_partition1`` chain 7
     - -19.1 (+1.6)
     - +15.3 (-1.8)
     - +14.4 (-2.7)
     - -18.8 (+1.9)
   * - 28
     - ``u_partition1`` chain 8
     - -19.2 (+1.5)
     - +15.3 (-1.7)
     - +14.5 (-2.7)
     - -18.9 (+1.9)
   * - 29
     - ``u_partition1`` chain 9
     - -19.1 (+1.6)
     - +15.3 (-1.8)
     - +14.6 (-2.6)
     - -18.9 (+1.9)
   * - 30
     - ``u_partition1`` chain 10
     - -19.2 (+1.6)
     - +15.4 (-1.7)
     - +14.4 (-2.6)
     - -18.9 (+1.9)
   * - 31
     - ``u_partition1`` chain 11
     - -19.1 (+1.7)
     - +15.3 (-1.8)
     - +14.5 (-2.7)
     - -18.9 (+1.9)
   * - 32
     - ``u_partition2`` chain 0
     - -19.2 (+1.6)
     - +15.4 (-1.8)
     - +14.6 (-2.5)
     - -19.1 (+1.7)
   * - 33
     - ``u_partition2`` chain 1
     - -19.2 (+1.5)
     - +15.4 (-1.7)
     - +14.6 (-2.5)
     - -19.0 (+1.8)
   * - 34
     - ``u_partition2`` chain 2
     - -19.3 (+1.5)
     - +15.4 (-1.7)
     - +14.6 (-2.5)
     - -19.0 (+1.8)
   * - 35
     - ``u_partition2`` chain 3
     - -19.2 (+1.5)
     - +15.3 (-1.7)
     - +14.6 (-2.4)
     - -19.0 (+1.7)
   * - 36
     - ``u_partition2`` chain 4
     - -19.2 (+1.5)
     - +15.4 (-1.7)
     - +14.6 (-2.5)
     - -19.1 (+1.7)
   * - 37
     - ``u_partition2`` chain 5
     - -19.2 (+1.5)
     - +15.4 (-1.8)
     - +14.6 (-2.5)
     - -19.1 (+1.7)
   * - 38
     - ``u_partition2`` chain 6
     - -19.2 (+1.5)
     - +15.4 (-1.7)
     - +14.7 (-2.5)
     - -19.1 (+1.7)
   * - 39
     - ``u_partition2`` chain 7
     - -19.2 (+1.5)
     - +15.4 (-1.7)
     - +14.6 (-2.5)
     - -19.1 (+1.7)
   * - 40
     - ``u_partition2`` chain 8
     - -19.2 (+1.6)
     - +15.3 (-1.7)
     - +14.6 (-2.5)
     - -19.1 (+1.7)
   * - 41
     - ``u_partition2`` chain 9
     - -19.3 (+1.5)
     - +15.4 (-1.7)
     - +14.6 (-2.5)
     - -19.0 (+1.7)
   * - 42
     - ``u_partition2`` chain 10
     - -19.3 (+1.6)
     - +15.4 (-1.7)
     - +14.7 (-2.5)
     - -19.0 (+1.7)
   * - 43
     - ``u_partition2`` chain 11
     - -19.2 (+1.5)
     - +15.3 (-1.7)
     - +14.6 (-2.5)
     - -19.0 (+1.7)
   * - 44
     - ``u_partition3`` chain 0
     - -19.5 (+1.3)
     - +15.7 (-1.4)
     - +14.8 (-2.3)
     - -19.3 (+1.5)
   * - 45
     - ``u_partition3`` chain 1
     - -19.5 (+1.3)
     - +15.8 (-1.4)
     - +14.8 (-2.3)
     - -19.2 (+1.5)
   * - 46
     - ``u_partition3`` chain 2
     - -19.6 (+1.3)
     - +15.7 (-1.4)
     - +14.8 (-2.3)
     - -19.2 (+1.6)
   * - 47
     - ``u_partition3`` chain 3
     - -19.5 (+1.3)
     - +15.7 (-1.4)
     - +14.8 (-2.3)
     - -19.2 (+1.6)
   * - 48
     - ``u_partition3`` chain 4
     - -19.5 (+1.2)
     - +15.7 (-1.4)
     - +14.7 (-2.3)
     - -19.3 (+1.5)
   * - 49
     - ``u_partition3`` chain 5
     - -19.5 (+1.2)
     - +15.7 (-1.4)
     - +14.7 (-2.3)
     - -19.3 (+1.5)
   * - 50
     - ``u_partition3`` chain 6
     - -19.5 (+1.2)
     - +15.7 (-1.4)
     - +14.8 (-2.3)
     - -19.2 (+1.5)
   * - 51
     - ``u_partition3`` chain 7
     - -19.5 (+1.2)
     - +15.8 (-1.3)
     - +14.8 (-2.3)
     - -19.2 (+1.5)
   * - 52
     - ``u_partition3`` chain 8
     - -19.5 (+1.2)
     - +15.7 (-1.3)
     - +14.8 (-2.3)
     - -19.3 (+1.5)
   * - 53
     - ``u_partition3`` chain 9
     - -19.5 (+1.3)
     - +15.8 (-1.3)
     - +14.9 (-2.2)
     - -19.2 (+1.6)
   * - 54
     - ``u_partition3`` chain 10
     - -19.5 (+1.3)
     - +15.7 (-1.4)
     - +14.7 (-2.3)
     - -19.2 (+1.6)
   * - 55
     - ``u_partition3`` chain 11
     - -19.5 (+1.2)
     - +15.7 (-1.4)
     - +14.8 (-2.3)
     - -19.2 (+1.5)

The view's own error stays between -2.7 and +2.0 ps on all 192 paths. The
rest of each difference comes from the scan ports' budgets, which count
from the mean clock arrival at the registers. On the view that mean is
taken over the top's registers alone, and it lay 20.8 ps later (late
clock) and 17.1 ps later (early clock) than the flat mean over all
registers. The top's own eight chains, whose paths are the same in both
runs, differ by exactly that (20.7 to 20.8 ps in setup, 17.0 to 17.1 ps in
hold). The outputs of ``u_partition0`` differ by about 14 ps more than
the others, because the flat run's reference register lies inside
``u_partition0`` and shares more of the clock path with its exit latches
(30.0 ps of clock reconvergence pessimism removed flat on ``scan_out[8]``,
16.3 ps on the view).

The worst boundary slacks on the view were 299.1 ps setup (``scan_out[10]``)
and 175.0 ps hold (``scan_in[53]``), against 298.0 ps and 159.2 ps flat.

The bound of 10 ps is derived in the hand-off page for chip integration,
section Timing views. ``make razorbill-shift-views-cases`` puts the partition's TT shift
view in place of its SS one, and the step fails as it must: all 192 paths
exceed the bound, with the view's own error from -68.8 to +85.2 ps.

Sign-off on the shift views
---------------------------

The top's sign-off configuration still names the partition's functional
views at every corner, so its shift mode times none of the partition's
scan inputs. A copy of it (commit ``d24c9e2``) was given three corners of
its own for shift, ``SS_shift``, ``TT_shift`` and ``FF_shift``, with the
kit's cells and the partition's shift views, while the other modes kept
SS, TT and FF. The power section, which has changed since, is untouched
by the change, whose new entries are these (``TT_shift`` and ``FF_shift``
alike):

.. code-block:: toml

   [[corner]]
   name = "SS_shift"
   role = "slow"
   lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*"]

   [[mode]]
   name = "shift"
   sdc = ["constraints/razorbill/shift.sdc"]
   corners = ["SS_shift", "TT_shift", "FF_shift"]

   # conv_partition's lib gains one key a shift corner
   SS_shift = "$build/conv_partition/views/conv_partition_shift_ss.lib"

SS, TT and FF are listed as corners too, and every other mode names them.
``signoff validate`` accepted
the copy, and its timing group on the R12 layouts passed all eight checks
in 49 min (``SIGNOFF PARTIAL``, as every run with ``--only`` ends):

.. code-block:: text

   PASS  parasitics   6 of 6 items passed, 2178 s
   PASS  electrical   25 of 25 items passed, 2179 s
   PASS  slack        84 of 84 items passed, 2179 s
   PASS  corners      20 of 20 items passed, 2179 s
   PASS  exceptions   3 of 3 items passed, 2920 s
   PASS  constrained  33 of 33 items passed, 2920 s
   PASS  clocks       44 of 44 items passed, 2920 s
   PASS  sdc          40 of 40 items passed, 2920 s

.. list-table:: Shift timing in sign-off, R12 layouts
   :header-rows: 1

   * - Figure
     - R12's run (functional views)
     - Proposed configuration
   * - Partition scan inputs with setup and hold checks
     - 0 of 48
     - 48 of 48
   * - Their worst setup, SS
     - none
     - 4.937 ns (``scan_in[18]``)
   * - Their worst hold, SS, TT and FF
     - none
     - 175.3, 125.0 and 95.1 ps (``scan_in[53]``)
   * - Worst setup in shift, SS
     - 4.278 ns (``scan_en`` to a clock gate)
     - 2.961 ns (``scan_en`` to ``u_partition2``)
   * - Worst output setup in shift, SS
     - 360.2 ps (``scan_out[10]``)
     - 360.2 ps (``scan_out[10]``)
   * - Worst hold in shift, SS and FF
     - 27.0 and 11.1 ps
     - 27.0 and 11.1 ps
   * - Timed endpoints
     - 60,104
     - 60,156

Every slack of the other modes equals R12's. The scan outputs were timed
in R12 already, because the partition's functional views carry their
arcs. Sign-off's output setup at ``scan_out[10]`` lies 61 ps above the
make step's 299.1 ps on the same view. The arrival at the port agrees
within 3 ps, so the gap lies in the required time, which sign-off counts
from another register near the mean clock arrival.

What was not checked
--------------------

The TT and FF shift views and the top's own shift views were not compared
with flat timing, and no chip-level run has read the top's shift views.
Shift hold at FF was timed flat by neither step of this run. The new make
targets (``razorbill-shift-views``, its case and ``scan-arcs-cases``) do
not run in CI yet, and the proposed sign-off change is not applied.

Commands
--------

``H3`` stands for the build folder that holds the copied R12 layouts, and
``keep_final.mk``, outside the project, holds one line:
``$(BUILD)/razorbill/final.odb $(BUILD)/conv_partition/final.odb: ;``.

.. code-block:: text

   export MAKEFILES=keep_final.mk
   make BUILD=H3 THREADS=2 handoff
   make BUILD=H3 THREADS=2 razorbill-shift-views
   make BUILD=H3 THREADS=2 razorbill-shift-views-cases
   make BUILD=H3 scan-arcs-cases
   signoff validate COPY/razorbill.toml
   signoff run COPY/razorbill.toml -D build=H3 -j 2 --only timing -v --out H3/signoff/razorbill.shift_timing

``COPY/razorbill.toml`` is the top's sign-off configuration of commit
``d24c9e2`` with the change above.
