Razorbill-SCE hand-off for chip integration
===========================================

The top level ``razorbill`` is handed to chip integration as a hard block
of 514.728 x 512.190 um. It contains four placed copies of the partition
``conv_partition`` (242.244 x 159.570 um) and 16 SRAM macros of its own.
This page says what the hand-off holds, how each view was made, what the
block needs from the chip and what it leaves out. The ports and their
protocols are in the interface specification. The floorplan, clocks, power
grid and timing budgets are in the specification. The figures below come
from the partition's layout at commit ``b456777`` and its recorded sign-off
run R16, in which it ended SIGNOFF PASS, and from the top's layout at
commit ``0c09769`` and its run R20. The partition's layout is still the one
of release 1.0 (release run R18, at commit ``2eb12e1``), bit for bit. The
run table lists the runs. These layouts are release 1.1: the release run
R21, at commit ``c7a881d``, ended SIGNOFF PASS at both levels with the
release bars.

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
       merged in. The SRAM macros, which have no layout, stay empty.
   * - ``razorbill.lef``
     - The abstract: size, pins and obstructions
   * - ``razorbill_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Functional timing views, one a corner, each written in a session of
       its own
   * - ``razorbill_shift_ss.lib``, ``_shift_tt.lib``, ``_shift_ff.lib``
     - Shift timing views, one a corner, with arcs on every scan port
   * - ``razorbill.v``
     - The final netlist, without fill and tap cells. It instantiates
       ``conv_partition`` four times and the 16 top macros.
   * - ``razorbill.spef``
     - Parasitics of the top's routed wires (the partitions' are in their
       own hand-off)
   * - ``razorbill_MODE.sdc``
     - The constraints of each mode (``func``, ``shift``, ``capture``,
       ``mbist``), with every sourced file inlined and the port budgets
       resolved on the final layout, so that each file reads alone
   * - ``MANIFEST.txt``
     - Each file with its SHA-256

``build/conv_partition/handoff`` holds the same set for the partition. The
top's GDS already contains it, so you need the partition's files only for
flat timing or a netlist simulation. Before it copies anything, ``make
handoff`` checks that every shift view has a setup and a hold arc on each
``scan_in`` pin and a clock arc on each ``scan_out`` pin.

Outline and pins
----------------

The block is 514.728 x 512.190 um (R20). The LEF obstructs the whole
outline on M1 to M9, so nothing routes over the block, and every signal
pin sits on the die edge. Each pin is a rectangle 0.024 um wide that
reaches 0.084 um into the block, on M4 on the west and east edges and on
M5 on the south edge. The north edge has no pin.

Positions below are pin centres in um from the die's lower-left corner,
along the edge (y on the west and east edges, x on the south edge), as the
top's final DEF of R20 gives them. The full pin list with coordinates is
in the LEF of ``make handoff``.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 20 54

   * - Edge
     - Layer
     - Pins
     - First to last centre
     - Groups, south to north
   * - West
     - M4
     - 68
     - 326.220 to 332.652
     - ``link_clk``, ``link_rst_n``, ``ev_valid``, ``ev_ready``, then
       ``ev_data[63:0]`` from bit 63 up to bit 0
   * - East
     - M4
     - 163
     - 241.740 to 257.292
     - ``m_axis_tlast``, ``m_axis_tready``, ``m_axis_tvalid``, then
       ``m_axis_tdata[127:0]`` from bit 127 up to bit 0, then
       ``m_axis_tuser[31:0]`` from bit 31 up to bit 0
   * - South
     - M5
     - 121
     - 50.028 to 407.820
     - Clock, reset, TAP and scan, in the groups of the next table

The south edge carries the core clock and reset, the TAP and the 112 scan
ports. The scan ports of the top's chains and of partitions 0 and 2, which
form the west column, lie in the west half of the edge, and those of
partitions 1 and 3 in the east half. Within a group the pin placer sets the
scan ports in no particular index order.

.. list-table:: South edge, west to east
   :header-rows: 1
   :widths: 56 10 34

   * - Group
     - Pins
     - x (um)
   * - ``scan_in[5:0]`` (top chains 0 to 5)
     - 6
     - 50.028 to 50.508
   * - ``scan_out[19:8]`` and ``scan_out[43:32]`` (partitions 0 and 2),
       interleaved
     - 24
     - 106.956 to 109.164
   * - ``scan_in[19:8]`` and ``scan_in[43:32]`` (partitions 0 and 2),
       interleaved
     - 24
     - 109.260 to 111.468
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``test_mode``,
       ``scan_en``, in this order
     - 7
     - 235.884 to 236.460
   * - ``scan_out[7:0]`` (top chains)
     - 8
     - 246.252 to 246.924
   * - ``scan_in[7:6]`` (top chains 6 and 7)
     - 2
     - 247.212 to 247.308
   * - ``clk``
     - 1
     - 257.388
   * - ``rst_n``
     - 1
     - 259.356
   * - ``scan_in[31:20]`` and ``scan_in[55:44]`` (partitions 1 and 3),
       interleaved
     - 24
     - 403.308 to 405.516
   * - ``scan_out[31:20]`` and ``scan_out[55:44]`` (partitions 1 and 3),
       interleaved
     - 24
     - 405.612 to 407.820

The core clock enters at the middle of the south edge and rises through the
channel between partitions 2 and 3 (the specification, section Floorplan).
The 45 x 45 um keep-out of the process monitor and thermal sensor lies at
the south-west corner of the core, and the block has no cell and no M1 to
M4 wire there.

Supply
------

``VDD`` and ``VSS`` are pins on M9, the straps of the top's M8 and M9 mesh.
The R20 LEF has 102 VDD and 103 VSS rectangles, each a strap 1.5 um wide
that runs from y 1.071 to 511.119 um. Straps of one net are 5 um apart,
and the first VDD strap starts at x 5.364 um and the first VSS strap at
x 2.864 um.

The block expects the 50 um bump array of the specification (section
Layers and power) above it, 10 columns by 10 rows with the first bump
centre at (32.364, 31.095) um. VDD and VSS alternate, VDD where the column
and row numbers add up to an even number, so there are 50 bumps of each
net and the south-west bump is VDD. Each bump's 16 um pad lies over three
straps of its net. ``make razorbill-bumps`` writes the feed points of that
array, nine a bump, in ``signoff/razorbill.bumps.toml``, and the drop
analysis feeds the supply there. A package whose bumps land elsewhere needs
its own drop analysis.

The specification's drop rule is 3% a rail at 1.25 times the power of the
densest workload (every lane busy while ingest runs at full rate), which is
2.4% at that power. The block takes all of it: 1.6% in the top's grid, from
the bumps down to the top's cells and the partitions' M6 pins, and 0.8% in
each partition's grid. The analysis takes the bumps as ideal sources, so
the drop in the package and in the chip's own supply network up to the
bumps is not part of this rule. The chip must hold that share within its
own budget, apart from the block's.

Power and drop on the densest workload, from sign-off run R21:

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - Static drop, VDD and VSS
     - Limit
   * - Top, with its four partitions
     - 475.48 mW
     - 1.25% and 1.21%
     - 1.6%
   * - Each partition, on its own densest run
     - 96.79 mW
     - 0.459% and 0.438%
     - 0.8%

Each active 256x128 macro counts 2.0 mW and each 256x32 0.7 mW, as the
specification gives for the drop analysis.

Clocks
------

Each clock has a port of its own, and the three are asynchronous in every
mode but shift. The table gives each clock's insertion from its port to the
clock pins of the top's own registers, as the mean arrival with the skew
between the earliest and the latest register in brackets, in ps. The port
is driven as the constraints assume every input is (a ``BUFx4`` cell). The
figures are those of ``make razorbill-clock-figures`` on the final layout
of commit ``0c09769`` (R20), which takes the registers on each clock's
rising edge, macros and partitions left out.

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 18 18 18

   * - Clock
     - Port
     - Period
     - SS
     - TT
     - FF
   * - Core
     - ``clk``
     - 741 ps (10 ns in shift)
     - 421.1 (32.6)
     - 315.2 (25.8)
     - 256.5 (23.0)
   * - Link
     - ``link_clk``
     - 2.5 ns (10 ns in shift)
     - 111.6 (3.6)
     - 82.6 (2.9)
     - 66.4 (3.0)
   * - Test
     - ``tck``
     - 20 ns
     - 321.0 (8.6)
     - 237.2 (6.3)
     - 190.4 (10.4)

The ``tck`` figures cover the 80 registers on its rising edge. The one
register on its falling edge, which drives ``tdo``, sees the clock 320.2,
233.2 and 184.6 ps after the port at SS, TT and FF. The partitions'
registers lie behind the partitions' own trees and are left out of these
figures; the partition's core clock insertion is 235.2, 176.0 and
143.4 ps (skew 29.3, 26.6 and 24.8 ps), from ``make
conv_partition-clock-figures`` (R16).

The port budgets count from these mean arrivals (the specification,
section Timing budgets). The timing views carry the insertion as clock tree
path arcs from an ideal edge at the port, without the port's driver and
with the derates of the constraints. For the sharpest edge in its tables
(0 ps), the functional SS view gives the earliest and the latest arrival of
a rising edge at a register as 379.0 and 436.9 ps for ``clk``, 84.5 and
95.8 ps for ``link_clk`` and 286.9 and 300.2 ps for ``tck``.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously
(the specification, section Clocks, resets and modes). ``rst_n`` and
``link_rst_n`` are released through a reset synchronizer of each domain
that they reach, two flip-flops deep, followed by three plain flip-flops,
so you can release them at any time relative to the clocks. ``trst_n``
clears the TAP's registers directly and has no synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 14 42 20 24

   * - Reset
     - Clears
     - Release
     - Minimum low time
   * - ``rst_n``
     - The core logic, the ingress FIFO on both sides, the output FIFO and
       a running memory test
     - Synchronized to ``clk`` and ``link_clk``
     - 8 ``link_clk`` cycles (20 ns)
   * - ``link_rst_n``
     - Both sides of the ingress FIFO and ``ev_ready``
     - Synchronized to ``link_clk`` and ``clk``
     - 8 ``link_clk`` cycles (20 ns)
   * - ``trst_n``
     - The TAP, which enters Test-Logic-Reset with ``IDCODE`` selected,
       and the memory test request
     - Not synchronized
     - 2 ns

The minimum low times are those of the interface specification (section
Resets), which also gives what each reset does to the ports and how long
the start-up clear takes. Hold ``tms`` at 1 while you release ``trst_n``,
so that the TAP stays in Test-Logic-Reset whichever ``tck`` edge the
release meets.

Inside the block the paths from ``rst_n`` and ``link_rst_n`` are bounded by
the core period of the mode (741 ps in function) and the paths from
``trst_n`` by 20 ns, none with a hold check. The timing views therefore
give these pins setup arcs and no hold arcs.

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
output arcs on the outputs, all counted from the clock ports. In the R20
layout the core clock's insertion at the registers is 421.1 ps at SS with
32.6 ps of skew (the flow's final report, and the Clocks section above),
and the port budgets count from the mean arrival (the specification,
section Timing budgets).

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
lost from a scan input, 21 ps at SS for the smallest one on these paths
(R13), so the bound is under half of that. It is well above the 2.7 ps by
which the view differed at most in run R13, and the 4.3 ps on the R20
layout. The slacks at the top's scan ports differ by more (up to 33 ps in
R13 and 22.3 ps in R20), because the scan ports' budgets count from the
mean clock arrival at the registers. A run on the views takes that mean
over the top's own registers, and a flat run over the partitions'
registers too.

What the views leave out:

- Flat timing of the test modes. The shift views were compared with flat
  timing at SS alone, so time shift hold at FF on the netlists and SPEF of
  both levels, as ``make razorbill-flat-timing`` does. Its run on the R20
  layout had no negative slack in any mode, with setup at least +24.2 ps
  at SS and hold at least +2.7 ps at FF. Time the scan ports there against
  your own budgets too, since their slacks depend on where those budgets
  count from.
- Exceptions that name ``-through`` or ``-to`` pins. The view writer leaves
  them out and warns that an arc may then be too tight. In the functional
  views this concerns the bound of 10 ns on the ``scan_in`` pins of the
  top's own chains. The shift constraints have no such exception on a port
  path.
- The crossings. Every crossing inside the block is bounded by
  ``set_max_delay -ignore_clock_latency`` (the specification, section
  Clocks, resets and modes) and stays inside it. Each view's arcs count
  from the clock port of their own domain only.
- The macros' spread. The SRAM macros' own views are typical only, so
  every path that touches a macro is an estimate at SS and FF, derated by
  10% (the specification, section Timing budgets).
- One set of RC rules gives the parasitics for every corner.

Constraints
-----------

Each ``razorbill_MODE.sdc`` is the mode's constraint set as sign-off read
it, in ps and fF, and reads alone in any Tcl-based STA tool. Every port
budget counts from the mean arrival of its clock at the block's registers
(the specification, section Timing budgets), so it is given with
``-reference_pin`` on the clock pin of one register. In sign-off a helper
of the sign-off command picks, for each clock, the register whose clock
arrives nearest the mean at the corner being timed. ``make handoff`` reads
each mode once with that helper on the final layout, with SS, TT and FF
loaded, where it picks the register nearest the mean over all three
corners, and writes that pin into the file, along with
``set_propagated_clock [all_clocks]``, which the helper applies once the
tree is built. It then reads each hand-off file alone and fails unless the
timer writes back the same constraints as from the mode's own files.
Sign-off, which extracts its own parasitics and times one corner at a
time, can name another register near the mean. With the flow's parasitics
of the R20 layout, the clock reaches the hand-off's register within
0.2 ps of the mean at every corner for ``clk``, 0.04 ps for ``link_clk``
and 2.4 ps for ``tck``, and the registers that sign-off named in R21 see
their clock within 1.4 ps of the hand-off's. The difference on sign-off's
own parasitics was not measured. Time the block with propagated clocks,
since with ideal clocks a budget counts from the reference pin's ideal
edge. The modes hold ``test_mode`` and ``scan_en`` by case
analysis, and the chip sets the same values on the block's pins when it
times the block flat. Each exception has its reason in a comment beside it.
Those on the scan flip-flops' data pins rest on the scan select proof,
which CI runs on every scan cell of the slow corner libraries.

Test
----

Scan and the memory test are reached through the block's own ports. The
TAP follows IEEE 1149.1 with a 4-bit instruction register and the
IDCODE 0x15CE0001. ``EXTEST`` and ``SAMPLE`` select the bypass register,
because the boundary register belongs to the chip. The instruction codes,
the fail bit of each of the 64 macros and the TAP sequence that runs
March C- and reads the fail bits back are on the page Scan chains, test
access port and memory test (sections Test access port, Memory test fail
bits and Running the memory test), which also gives the order and length
of every chain.

.. list-table:: Scan ports
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Use
   * - ``test_mode``
     - 1 in shift and capture, 0 in function and memory test. It gates
       every ``scan_out``, which reads 0 while it is 0.
   * - ``scan_en``
     - 1 to shift, 0 to capture. It reaches its loads through a buffer
       tree, without a register.
   * - ``scan_in[55:0]``
     - Chain inputs
   * - ``scan_out[55:0]``
     - Chain outputs

The block has 56 chains. Chain ``c`` is top chain ``c`` for ``c`` below 8
and chain ``k`` of partition ``p`` for ``c = 8 + 12p + k``. The top chains
hold 602 to 604 flip-flops in R20 and the partition chains 396 to 397 in
R16, so a full load takes 604 shift cycles. The tester drives ``clk`` and
``link_clk`` from one 10 ns clock (100 MHz) while it shifts, and in
capture it pulses each of them on its own. The shift constraints give the
tester 40% of the 10 ns period at every scan port on each side, counted
from the mean arrival of ``clk``.

A lockup latch sits at the entry and at the exit of every partition chain,
inside the partition, so each of the four copies has 24. At the top each
of the eight chains has one, where it passes from ``link_clk`` to ``clk``.
Lockup latches are open while their clock is low and add no shift cycle.
The shift views time the scan ports, the lockup latches included (see
Timing views). The macros keep their contents through a scan load, because
their wrappers hold the macro enable low while ``scan_en`` is 1.

In R20 the bench's six runs pass on the final netlists of the top, laid
out in R20, and of its four partitions, laid out in R16, and the memory
test is done 20,607 core cycles after its start. The seventh run,
``mbist_repeat``, which repeats the memory test without a core reset in
between, came into the bench after R20 and passed on the same netlists on
its own.

Open for integration
--------------------

The partition's whole sign-off run on its layout ended SIGNOFF PASS in R16
with 28 checks passed, and again with the release bars in R18 (29, the
record check included). The top's whole run on its layout, and the
partition's again, ended SIGNOFF PASS with the release bars in R21, the top
with 30 checks passed and the partition with 29, the record check
included, after the recorded run R20.

These items stay open and are the chip's to cover:

- The SRAM macros have typical timing views only, so every path that
  touches a macro is an estimate at SS and FF (see Timing views).
- No RAM-sequential test patterns were generated for the logic around the
  macros, such as the hash compare. One try of stuck-at generation on the
  partition (run R14) gave 8 random patterns only, and 7 of them unload X
  from flip-flops that the macros feed.
- The bench on the final netlists runs without cell delays and from an
  all-X start only, so it checks function, not timing.
- The sign-off DRC check runs the flow's deck on a fifth of the die's
  windows (80 of 400 for the partition and 541 of 2,704 for the top), so
  run a full DRC of the block with the chip. In the windows that it runs,
  it leaves 1,644,511 markers of the top unjudged (R21), in 17 rules that
  stock blocks break too, and 50,834 markers of the partition in 10 such
  rules (R16, R21). Most of the top's lie in the AUX.2 via rules of the
  supply mesh, which the README's Open list explains.
- ASAP7 has no LVS deck here. The GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
- The drop on the memory test activity, which runs all 64 macros at once,
  was analyzed over the March C- run alone by ``--only power,ir`` runs of
  the sign-off command, not by the whole runs: 1.25% (VDD) and 1.20% (VSS)
  at 481.23 mW for the top, and 0.52% and 0.48% at 96.36 mW for the
  partition (R20).
