Razorbill-SCE hand-off for chip integration
===========================================

This page says what the hand-off of the top level ``razorbill`` holds, how
each view was made, and what it leaves out. The ports and their protocols
are in the interface specification; the floorplan, clocks, power grid and
timing budgets are in the specification. The figures below come from the
build of run R09 (layout) and R10 (sign-off), which the clean-clone CI run
R11 rebuilt with the same figures; the run table lists the runs.

Making it
---------

``make handoff`` builds both levels if needed and gathers each level's views
in ``build/LEVEL/handoff``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``razorbill.gds``
     - The layout, with the cells' layouts and the four partitions' GDS
       merged in; the SRAM macros, which have no layout, stay empty
   * - ``razorbill.lef``
     - The abstract: size, pins and obstructions
   * - ``razorbill_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing views, one a corner, each written in a session of its own
   * - ``razorbill.v``
     - The final netlist, without fill and tap cells; it instantiates
       ``conv_partition`` four times and the 16 top macros
   * - ``razorbill.spef``
     - Parasitics of the top's routed wires (the partitions' are in their
       own hand-off)
   * - ``razorbill_MODE.sdc``
     - The constraints of each mode (``func``, ``shift``, ``capture``,
       ``mbist``), with every sourced file inlined
   * - ``MANIFEST.txt``
     - Each file with its SHA-256

``build/conv_partition/handoff`` holds the same set for the partition. The
top's GDS already contains it, so an integrator needs the partition's files
only for flat timing or a netlist simulation.

Outline and pins
----------------

The block is 515.268 x 519.480 um (R09). The LEF obstructs the whole
outline on M1 to M9: nothing routes over the block, and every signal pin
sits on the die edge.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Edge
     - Layer
     - Pins
   * - West
     - M4
     - 68: the event link (``ev_data[63:0]``, ``ev_valid``, ``ev_ready``),
       ``link_clk`` and ``link_rst_n``
   * - East
     - M4
     - 163: the output stream (``m_axis_tdata[127:0]``,
       ``m_axis_tuser[31:0]``, ``m_axis_tvalid``, ``m_axis_tready``,
       ``m_axis_tlast``)
   * - South
     - M5
     - 121: ``clk``, ``rst_n``, the TAP (``tck``, ``tms``, ``tdi``,
       ``tdo``, ``trst_n``), ``test_mode``, ``scan_en`` and the 56
       ``scan_in`` and 56 ``scan_out`` pins

The core clock enters at the middle of the south edge. The 45 x 45 um
keep-out of the process monitor and thermal sensor lies at the south-west
corner of the core (the specification, section Floorplan); the block has
no cell and no M1 to M4 wire there.

Supply
------

``VDD`` and ``VSS`` are pins on M9: the straps of the top's M8 and M9 mesh
(103 rectangles for VDD and 104 for VSS in the R09 LEF). The block expects
the 50 um bump array of the specification (section Layers and power) above
it, VDD and VSS alternating, with each bump's pad over three straps of its
net. ``make razorbill-bumps`` writes the feed points that the drop analysis
used, in ``signoff/razorbill.bumps.toml``; a package whose bumps land
elsewhere needs its own drop analysis.

Power and drop from the sign-off runs (R10):

.. list-table::
   :header-rows: 1

   * - Activity
     - Power
     - Static drop, VDD and VSS
     - Limit
   * - Densest workload (every lane busy, ingest at full rate)
     - 420.3 mW
     - 1.35% and 1.33%
     - 1.6%
   * - Memory test of all 64 macros
     - 460.5 mW
     - 1.51% and 1.48% (a run of the power and drop checks alone)
     - 1.6%

Each active 256x128 macro counts 2.0 mW and each 256x32 0.7 mW, as the
specification gives for the drop analysis.

Timing views
------------

Each level has a functional and a shift set of Liberty views, written
from the final layout with the clock tree built and propagated and the
parasitics of its SPEF read. Every view is written in a session of its
own with one corner loaded, from its mode's constraints without their
driving cells, because a timing model would count the clock port's driver
into every arc. Units are ps and fF.

.. list-table::
   :header-rows: 1

   * - Views
     - Written from
     - Use them for
   * - ``razorbill_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``func``
     - ``func``, ``capture`` and ``mbist``
   * - ``razorbill_shift_ss.lib``, ``_shift_tt.lib``, ``_shift_ff.lib``
     - ``shift``
     - ``shift``

The functional views serve capture too, because the capture constraints
differ from the functional ones only in ``test_mode``, which gates
``scan_out`` alone, and capture does not time ``scan_out``. The memory test
constraints hold more registers constant than the functional ones, so a
functional view holds every arc that ``mbist`` needs, and some that it
does not.

.. list-table::
   :header-rows: 1

   * - Corner
     - Conditions
   * - ``_ss``
     - 0.63 V, 100 C: the corner of the 741 ps target
   * - ``_tt``
     - 0.70 V, 25 C
   * - ``_ff``
     - 0.77 V, 0 C: the hold corner

Each view carries the clock insertion of ``clk``, ``link_clk`` and ``tck``
as clock tree path arcs, setup and hold arcs on the inputs, and clock to
output arcs on the outputs, all counted from the clock ports. In the R11
build the core clock's insertion at the registers is 491.0 ps at SS with
32.7 ps of skew (the flow's final report), and the port budgets count from
the mean arrival (the specification, section Timing budgets).

In the functional views ``scan_out``, ``scan_en`` and ``test_mode`` have
no arcs, and of the ``scan_in`` pins only the eight of the top's own chains
have any. The shift views have setup and hold arcs on all 56 ``scan_in``
pins and on ``scan_en``, and a clock arc on all 56 ``scan_out`` pins. The
top's shift views are written with the partition's shift views linked in
its four copies, so the 48 chains of the partitions get their arcs through
them. The setup arc of a partition chain's ``scan_in`` holds the path
through the chain's entry lockup latch, open, to its first flip-flop,
because that path binds when the data arrive while the latch is open. Its
``scan_out`` leaves the exit lockup latch on the falling edge of ``clk``.
With ``scan_en`` free, as in the shift constraints, the shift views also
time the capture pulses at the shift period.

``make razorbill-shift-views`` checks the partition's shift view against
flat timing. It times the top in shift mode at SS once on the view and
once flat, as ``make razorbill-flat-timing`` does, and compares the setup
and hold paths at the 48 scan inputs and 48 scan outputs that reach the
partitions. On each path it takes the time that the partition side sets at
the top's port, which is the required time at a ``scan_in`` and the arrival
at a ``scan_out``, and fails where the view and the flat run differ by more
than 10 ps. The smallest view fault it has to catch here is a hold buffer
lost from a scan input, 21 ps at SS for the smallest one on these paths,
so the bound is under half of that, and it is well above the 2.7 ps by
which the view differed at most in run R13. The slacks at the top's scan
ports differ by more (up to 33 ps in R13), because the scan ports' budgets
count from the mean clock arrival at the registers. A run on the views
takes that mean over the top's own registers, and a flat run over the
partitions' registers too.

What the views leave out:

- Flat timing of the test modes. The shift views were compared with flat
  timing at SS alone, so time shift hold at FF on the netlists and SPEF of
  both levels, as ``make razorbill-flat-timing`` does; its run on the R09
  build had no negative slack in any mode. Time the scan ports there
  against your own budgets too, since their slacks depend on where those
  budgets count from.
- Exceptions that name ``-through`` or ``-to`` pins. The view writer leaves
  them out and warns that an arc may then be too tight. In the functional
  views this concerns the bound of 10 ns on the ``scan_in`` pins of the
  top's own chains. The shift constraints have no such exception on a port
  path.
- The crossings. Every crossing inside the block is bounded by
  ``set_max_delay -ignore_clock_latency`` (the specification, section
  Clocks, resets and modes) and stays inside it; each view's arcs count
  from the clock port of their own domain only.
- The macros' spread. The SRAM macros' own views are typical only, so
  every path that touches a macro is an estimate at SS and FF, derated by
  10% (the specification, section Timing budgets).
- One set of RC rules gives the parasitics for every corner.

Constraints
-----------

Each ``razorbill_MODE.sdc`` is the mode's constraint set as sign-off read
it, in ps and fF. The modes hold ``test_mode`` and ``scan_en`` by case
analysis; the chip sets the same values on the block's pins when it times
the block flat. Each exception has its reason in a comment beside it; those
on the scan flip-flops' data pins rest on the scan select proof, which CI
runs on every scan cell of the slow corner libraries.

Test
----

The TAP's instruction codes and data registers, and the order and length of
all 56 scan chains (8 at the top and 12 in each partition), are in the
generated scan and TAP description. The memory test of all 64 macros runs
from the TAP in 20,607 core cycles; the bench's memory test run passes on
the final netlists of the top and its four partitions (R10).

Sign-off state
--------------

The whole sign-off run of the top ended SIGNOFF PASS in R10 and the
partition's in R08, with nothing pending, and both again in R12 on the R11
build. What those runs noted and left out stays with the block:

- ASAP7 has no LVS deck here: the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
- The DRC check leaves 1,025,308 markers of the top unjudged, in rules that
  stock blocks break too; most are via rules of the supply mesh (R10, and
  the README's open items).
- The bench on the final netlists runs without cell delays.
