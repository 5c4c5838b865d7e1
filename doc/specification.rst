Razorbill-SCE specification
===========================

Razorbill-SCE is the sparse event-convolution engine of an event-vision
perception processor. It sits between the sensor interface block and the
detection head. Events arrive on the link clock and are binned into a voxel
grid of up to 1,024 active sites. At the end of each frame a 3x3 sparse
convolution with 64 input and 64 output channels runs over the active sites,
one to four times, and the features leave on a 128-bit AXI4-Stream. The
block is implemented on ASAP7 at 1.35 GHz (741 ps) at the SS corner (0.63 V,
100 C). What you see at the ports is given in the interface specification;
this document gives the structure, the clocking, the floorplan and the
budgets behind it.

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 13 13 26

   * - Level
     - Module
     - Instances
     - Own cells at synthesis
     - Own cells as placed
     - Macros
   * - Top
     - ``razorbill``
     - 1
     - 18,416 (R09)
     - 62,075 (R09)
     - 8 ``fakeram_256x128``, 8 ``fakeram7_256x32``
   * - Partition
     - ``conv_partition``
     - ``u_partition0`` to ``u_partition3``
     - 35,961 each (R08)
     - 49,238 each (R06)
     - 12 ``fakeram_256x128``

A level's own cells leave out the partitions. At synthesis they leave out
the macros too, and as placed they count the macros and taps but no
fillers. In all, the block places 4 x 49,238 + 62,075 = 259,027 cells. The
first plan estimated 65,000 cells a partition and 35,000 for the top's own
logic, and the frozen design, with ``MAC_LANES`` at 64, reaches about half
of that at both levels. Nothing was added to meet the estimate and nothing
was removed, so the floorplan is sized from these measured figures.

The partition is hardened once and placed four times. Partition ``p``
computes output channels ``16p`` to ``16p + 15`` and holds input slice ``p``
(channels ``16p`` to ``16p + 15``) of every site. The number of MAC lanes a
partition is ``MAC_LANES`` in ``razorbill_pkg``. It must be 32 or 64, since
the lane layout needs a multiple of 16 that divides 1,024, and an
elaboration assertion rejects other values. It is 64, the top of that
range, because that partition comes nearer the first estimate (R01).

.. list-table:: Top units
   :header-rows: 1
   :widths: 20 22 14 44

   * - Unit
     - Module
     - Memories
     - Function
   * - Event ingress
     - ``event_ingress``
     - 
     - Asynchronous FIFO of 16 beats in flip-flops, ``ev_ready``
   * - Configuration
     - ``config_regs``
     - 
     - Beat dispatch, registers, weight and ``REQUANT`` forwarding
   * - Coordinate hash
     - ``coordinate_hash``
     - 8 x 256x32
     - Bucket lookup and allocation, queries of the close, clear
   * - Voxel accumulator
     - ``voxel_accumulator``
     - 4 x 256x128
     - Bilinear split, read-modify-write, copy port, clear
   * - Rulebook builder
     - ``rulebook_builder``
     - 4 x 256x128
     - Neighbor indices of every site
   * - Gather
     - ``feature_gather``
     - 
     - Joins the four slices and broadcasts the 512-bit row
   * - Sequencer
     - ``conv_sequencer``
     - 
     - Start-up clear, close, passes, pair issue, output credit
   * - Output stream
     - ``output_stream``
     - 
     - Result FIFO of four sites, AXI4-Stream master
   * - TAP
     - ``jtag_tap``
     - 
     - IEEE 1149.1 controller, memory test request and status
   * - Memory test
     - ``mbist_controller``
     - 
     - One March C- sequencer for all 64 macros

.. list-table:: Partition units
   :header-rows: 1
   :widths: 20 22 14 44

   * - Unit
     - Module
     - Memories
     - Function
   * - Weight store
     - ``weight_store``
     - 4 x 256x128
     - Weight quarters, one word of each macro a cycle
   * - Feature store
     - ``feature_store``
     - 8 x 256x128
     - Banks A and B, 1,024 sites of 128 bits each
   * - MAC array
     - ``mac_array``
     - 
     - ``MAC_LANES`` INT8 lanes, 16 accumulators of 25 bits
   * - Requantize
     - ``requantize``
     - 
     - Scale, rounding shift, ReLU, saturation to 0 to 127
   * - Partition control
     - ``partition_control``
     - 
     - Port registers, pair schedule, ``REQUANT`` registers

Every SRAM sits behind a wrapper (``sram_256x128`` or ``sram_256x32``) that
holds the memory test input multiplexer, the comparator and the sticky fail
flag, and holds the macro's enable low while ``scan_en`` is 1. Clock gates
use the wrapper ``clock_gate`` around the ASAP7 ICG cell, whose test enable
is ``scan_en``. Synchronizers are ``sync_bit`` instances, and ``rst_n`` and
``link_rst_n`` enter through ``reset_sync``.

.. list-table:: Unit sizes at synthesis
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Unit
     - Module
     - Cells
     - Flip-flops
     - First estimate
   * - Weight store
     - ``weight_store``
     - 3,030
     - 636
     - 
   * - Feature store
     - ``feature_store``
     - 4,885
     - 51
     - 
   * - MAC array
     - ``mac_array``
     - 15,428
     - 2,320
     - 
   * - Requantize
     - ``requantize``
     - 10,477
     - 624
     - 
   * - Partition control
     - ``partition_control``
     - 2,379
     - 1,130
     - 
   * - Partition units, sum
     - 
     - 36,199
     - 4,761
     - 
   * - Partition (R08)
     - ``conv_partition``
     - 35,961
     - 4,761
     - 65,000
   * - Event ingress
     - ``event_ingress``
     - 3,717
     - 1,067
     - 
   * - Configuration
     - ``config_regs``
     - 792
     - 192
     - 
   * - Coordinate hash
     - ``coordinate_hash``
     - 1,481
     - 109
     - 
   * - Voxel accumulator
     - ``voxel_accumulator``
     - 2,855
     - 238
     - 
   * - Rulebook builder
     - ``rulebook_builder``
     - 3,308
     - 548
     - 
   * - Gather
     - ``feature_gather``
     - 1,710
     - 564
     - 
   * - Sequencer
     - ``conv_sequencer``
     - 599
     - 90
     - 
   * - Output stream
     - ``output_stream``
     - 3,823
     - 2,089
     - 
   * - TAP
     - ``jtag_tap``
     - 344
     - 81
     - 
   * - Memory test
     - ``mbist_controller``
     - 181
     - 32
     - 
   * - Top units, sum
     - 
     - 18,810
     - 5,010
     - 
   * - Top's own logic (R09)
     - ``razorbill``
     - 18,416
     - 4,923
     - 35,000

Each unit in the table was synthesized on its own (R15, ``make unit-sizes``),
with the level's synthesis script, the slow-corner libraries and the cells
that the flow excludes, and with a clock of its own (741 ps on ``clk``,
2.5 ns on ``link_clk``, 20 ns on ``tck``). Every unit port was given the
whole period, as if a register sat on the other side, which is the case
for the data inputs of the MAC array and requantize. The figures include
the unit's memory wrappers and leave out the macros. The level script, run at
the same commit, repeats the cell counts of R08 and R09 and gives the
levels' flip-flops. The sums differ from the levels because a level's
synthesis also optimizes across the unit borders and adds the level's own
logic. If you leave half the period outside every unit port instead, the
MAC array grows to 19,096 cells and requantize to 13,856, because
synthesis then speeds up their input paths, and no other unit moves by
more than 5%.

The first plan estimated the two levels alone, so no unit has a first
estimate of its own. The plan assumed about 0.22 um2 a cell and more logic
around the lanes than the design needs (R01). The frozen partition averages
0.138 um2 a cell (4,959.1 um2 over 35,961 cells), and the units show where
the logic went.

* The MAC array comes to about 240 cells a lane. Each lane is one signed
  8 x 8 multiplier whose 16-bit product is registered, with no pipeline
  inside it. Each of the 16 accumulators adds four products a cycle, one
  from each group of 16 lanes, in 25 bits, so there is no wider adder tree.
* Requantize has one multiplier per output channel (16 in all), which
  scales a 24-bit sum by an unsigned byte. Its rounding reuses the last bit
  of a shift that is one place short, which keeps a wide adder out.
* The two stores and the hash, voxel and rulebook units are mostly macros
  and their memory wrappers. A 256x128 wrapper synthesized alone is 649
  cells, nearly all of them the test multiplexer on its 128 data inputs
  and the 128-bit compare, and a 256x32 wrapper is 188. The twelve
  wrappers of a partition are about a fifth of its cells.
* The hash compare is eight 17-bit equality compares and the pick of the
  first empty slot. The whole coordinate hash, with its eight wrappers, is
  1,481 cells.
* The sequencer (599 cells), the configuration registers (792), the TAP
  (344) and the memory test controller (181) are counters and small state
  machines.
* The event ingress and the output stream are mostly flip-flops. The
  ingress FIFO holds 16 beats of 64 bits (1,024 of its 1,067 flip-flops),
  and the output FIFO holds four sites of 448 bits.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 26 48

   * - Clock
     - Port
     - Period
     - Domain
   * - Core
     - ``clk``
     - 741 ps (10 ns in shift)
     - Everything but the two below
   * - Link
     - ``link_clk``
     - 2.5 ns (10 ns in shift)
     - Write side of the ingress FIFO, ``ev_ready``
   * - Test
     - ``tck``
     - 20 ns
     - TAP controller and its registers

The three clocks are asynchronous in every mode but shift, where the tester
drives ``clk`` and ``link_clk`` from one 10 ns clock and they are timed
together, so the lockup latches between them are timed too. In capture each
domain is pulsed on its own.

.. list-table::
   :header-rows: 1
   :widths: 12 26 34 28

   * - Mode
     - Clocks
     - Case analysis
     - Purpose
   * - ``func``
     - all three at speed
     - ``test_mode`` 0, ``scan_en`` 0
     - Normal operation
   * - ``shift``
     - ``clk``, ``link_clk`` at 10 ns, ``tck``
     - ``test_mode`` 1
     - Scan load and unload
   * - ``capture``
     - ``clk``, ``link_clk`` at speed
     - ``test_mode`` 1, ``scan_en`` 0
     - At-speed launch-off-capture
   * - ``mbist``
     - all three at speed
     - ``test_mode`` 0, ``scan_en`` 0, memory test select 1
     - March C- under TAP control

Each reset is asserted asynchronously. ``rst_n`` and ``link_rst_n`` are
released through a reset synchronizer of each domain that they reach, and
the release of ``trst_n`` is not synchronized. The synchronizer's output
then passes two plain flip-flops, which give ``rst_quiet_n``, and one more,
which gives the domain's synchronous reset. Port handshakes (``ev_ready`` and
``m_axis_tvalid``) are lowered by ``rst_quiet_n`` at a clock edge, and the
logic behind them enters reset one cycle later. Every register but those of
the reset synchronizers and the TAP has a synchronous reset or none, because
ASAP7 scan flip-flops have no asynchronous reset. The TAP's state,
instruction register and memory test request are cleared asynchronously by
``trst_n``, as IEEE 1149.1 requires, and stay off the scan chains.

The ingress FIFO is emptied on both sides by either ``rst_n`` or
``link_rst_n``, so the read side has a reset synchronizer of its own from
both resets, and the write side one from both. The core's other logic sees
only ``rst_n``.

.. list-table:: Clock-domain crossings
   :header-rows: 1
   :widths: 30 20 50

   * - Crossing
     - Clocks
     - Scheme
   * - FIFO write pointer, Gray
     - ``link_clk`` to ``clk``
     - Two-flop synchronizer a bit; data words held until the pointer
       crosses
   * - FIFO read pointer, Gray
     - ``clk`` to ``link_clk``
     - Two-flop synchronizer a bit
   * - Core ready for ``ev_ready``
     - ``clk`` to ``link_clk``
     - Two-flop synchronizer
   * - Resets
     - each to its domain
     - Reset synchronizer
   * - Memory test request
     - ``tck`` to ``clk``
     - Two-flop synchronizer; the all-zero request means idle
   * - Memory test done and fail flags
     - ``clk`` to ``tck``
     - Done through a synchronizer, fail flags static once done

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of the
shorter period of its two clocks, 741 ps for every crossing with the core,
with its hold check removed. A bound of the destination period would let
the bits of a Gray pointer arrive more than one core cycle apart.

Operation
---------

Ingest
~~~~~~

``config_regs`` reads beats from the head of the ingress FIFO. An event
goes through a fixed schedule of three core cycles. At the first edge all
eight hash banks read the bucket row ``(x + 37 y) mod 256`` of the key
``{y, x}``, whose row address was computed and registered a cycle earlier.
In the read cycle the eight 17-bit keys are compared, the hit or the first
empty slot is chosen, and the result is registered at the second edge. At
the third edge a miss writes the new slot with the next site index into its
one bank, and the voxel word of the site is read. The word is written back
with the bilinear split at the fourth edge, which is the next event's first
edge. Every
access of one event therefore ends before the next event's first access,
so back-to-back events on one site or bucket see each other without a
bypass. Three core cycles (2.22 ns) are less than a link cycle (2.5 ns),
which gives the throughput of one event every link cycle at any table load
up to the half load, as long as buckets do not overflow. A full bucket
costs three cycles a probe.

The table holds 2,048 slots, so at 1,024 sites it is at most half full and
a probe always ends. The 1,025th site is dropped and counted rather than
stalled, so the frame end behind it is always reached.

Close
~~~~~

A frame-end beat at the head of the FIFO, with the event pipeline empty and
the previous convolution finished, starts the close. The sequencer scans the
256 hash rows, looks up the eight neighbors of each site and writes the
rulebook word of the site (eight neighbor entries of a valid bit and a site
index, then x and y). In parallel it copies the voxel words into bank A of
partition 0 through the row port. Then the hash and voxel banks are cleared
in 256 cycles, the frame-end beat is popped and ingest resumes while the
convolution runs. The same clear runs after every core reset, because SRAM
contents survive a reset and a memory test leaves patterns in them.

Convolution
~~~~~~~~~~~

The sequencer reads the rulebook word of each site and issues one pair for
the center and one for each valid neighbor, ``1024 / MAC_LANES`` cycles
apart. For a pair the gather reads the neighbor's slice from each
partition's input bank, joins the four slices into a 512-bit row and
broadcasts it to the four partitions, whose lanes multiply it by the
weights of the pair's kernel position. After the site's last pair the
accumulators are clamped to 24 bits, requantized and written to the other
bank, and in the last pass the four results go to the output FIFO with the
site's x and y. Pass ``n`` reads bank A for odd ``n`` and bank B for even
``n``. The first gather of a pass waits until every result of the pass
before is written, because it reads the bank that those results go to.

.. list-table:: Gather pipeline
   :header-rows: 1
   :widths: 10 50 40

   * - Edge
     - Register
     - Place
   * - 0
     - Request (site, bank)
     - Spine center
   * - 1
     - Request at the partition pin
     - Partition port cluster
   * - 2
     - Feature macro captures the address
     - Feature bank next to the ports
   * - 3
     - Slice output register
     - Partition port cluster
   * - 4
     - Slice capture, joined row
     - Spine center
   * - 5
     - Row at the partition pin
     - Partition port cluster
   * - 6
     - Operand register
     - Partition, ahead of the lanes

The round trip takes 7 cycles of the 7-cycle budget, with the gather of the
next pair overlapping the current pair, so the operand register is double
buffered. Each of the four legs between the spine and a partition pin is a
flip-flop to flip-flop path.

At 64 lanes, lane ``(o, i)`` multiplies output channel ``o`` by input
channel ``16i + s`` in step ``s`` of a pair, with its weight byte ``o`` from
weight macro ``i``. Each weight macro feeds only its own group of 16 lanes,
and its word is registered at the macro before the lanes. At 32 lanes the
macros are read in pairs on alternate cycles. The accumulators sum exactly
in 25 bits and clamp once, at the end of the site, so the result does not
depend on the order of pairs or channels.

Memory test
~~~~~~~~~~~

The memory test controller runs March C- (10 operations a word) over eight
backgrounds on all 64 macros at once: 8 x 2,560 operations, about 20,500
cycles, against the limit of 30,000. Its command reaches every wrapper
through exactly two registers (one in the controller's path at the top or
at the partition pin), so every wrapper compares its read data locally
against the expected pattern one cycle after the read. The TAP reads back a
fail flag a macro and a done bit.

Floorplan
---------

The top is near square. Partitions 0 and 1 form the north row and 2 and 3
the south row, on either side of a horizontal spine that holds the top's
logic and its 16 macros, with at most 10 um between the two partitions of a
row. The south row sits above a test strip along the south edge that holds
the TAP, the scan port buffers and the 45 x 45 um keep-out of the process
monitor and thermal sensor at its west end, so the south-west partition is
off the corner. Events enter at the west end of the spine, and the output
leaves at its east end. The core clock enters at the center of the south
edge and rises through the channel between partitions 2 and 3 to the spine
center, from where its tree reaches the four partitions' clock pins and the
spine. The hash banks sit in a group around their compare logic next to the
voxel banks in the west half, the gather and sequencer at the spine center
and the output FIFO at the east end.

The spine is 131.22 um tall, so that each band between its 84 um macros
and a partition's pin edge is about 23 um.

Partition 0 is placed as drawn, partition 1 mirrored about the y axis, 2
about the x axis and 3 rotated by 180 degrees, so every port cluster faces
the spine and the die center. The partition's own floorplan is drawn for
partition 0, with the spine to the south and the die center to the east.

Partition macros
~~~~~~~~~~~~~~~~

Every macro stands upright. Its pins are M4 squares under an M4
obstruction that covers the whole macro, and an M4 wire reaches them only
from the side. A macro turned on its side would put its pins along the M4
tracks, where the router cannot reach them, and the floorplan check
refuses it.

The twelve macros stand in one row above a strip of 56 port rows
(15.12 um) along the south edge, which holds the port registers. They form
six pairs whose pin edges face each other across a channel and whose backs
meet, so each channel opens on the port rows below and on the logic above.
The eight feature macros take the west part, because the gather round trip
crosses them, and bank A macro ``k`` and bank B macro ``k`` form pair
``k``. The four weight macros take the east part, macros 0 and 1 in one
pair and 2 and 3 in the other. There they sit under their lane groups and
the accumulators, and over the east end of the port cluster, where the row
enters.

Keep the weight macros in the row even though the far edge would put them
in the middle of their lane groups. Weight macros at the far edge wall off
the east of the partition from the west, from the strip to the top, and
global route overflowed at the channel ends next to that wall.

Partition pins
~~~~~~~~~~~~~~

Every port lies on the south edge, which faces the spine, in one cluster
over the east 60% of it, toward the die center. The port registers sit in
the rows under the feature macros and east of them. The groups run from
west to east in this order:

* the scan, memory test, configuration, gather and result ports, which
  serve the feature macros and the memory test
* the clock, reset and scan enable, at the middle
* the row ports, which feed the lane groups from west (``row_data[127:0]``)
  to east

Partition outline
~~~~~~~~~~~~~~~~~

The partition's core is a 1.5:1 rectangle, long edge to the spine, within
0.05 of that ratio, at 62% utilization within 1 point. Utilization counts
standard cells, taps and macros over the core. The cell area is the
synthesized area grown by the factor that the frozen design showed from
synthesis to its final layout in R06, 6,042.7 um2 of final cells and taps
over 4,959.1 um2 synthesized, or 1.2185. The factor covers scan, the clock
tree, repair, the hold buffers at the macro inputs and the taps together,
so no stage's addition has to be estimated on its own.

With the twelve macros (16,853.8 um2) this asks for a core of 36,930 um2,
which at 1.5:1 would be 235.4 um wide. The macro row is wider, because the
twelve macros and their six channels need 237.904 um. The core is
therefore 237.924 x 155.250 um (1.533:1) on whole sites and rows, and the
die, with a margin of 2.16 um on each side, is 242.244 x 159.570 um
(38,654.9 um2).

The outline is frozen with the RTL, so that a small change in synthesis
does not move the macro channels that routing was closed on. The floorplan
still makes the estimate, and it stops when the estimate moves more than
1% from the frozen core.

Top outline
~~~~~~~~~~~

The top is sized from the partition's die with the frozen channel, spine
and test strip. The width is rounded up to whole sites (0.054 um) and the
height to whole rows (0.270 um).

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Size
     - Terms (um)
     - Result
   * - Width
     - 2 x 10.8 (edges) + 2 x 242.244 (partitions) + 8.64 (channel)
     - 514.728 um
   * - Height
     - 51.03 (test strip) + 2 x 159.570 (partitions) + 131.22 (spine) +
       10.8 (north edge)
     - 512.190 um

The top's die is therefore 514.728 x 512.190 um (263,638.5 um2).

The test strip is 51.03 um rather than a round figure because of the
router's global routing cells, which are 0.57 um square from the die's
lower left. The cell that holds a partition's pin edge must lie partly
outside the partition, where its horizontal tracks are free. With a
51.3 um strip the south row's pin edge left 0.03 um of its cell outside,
and the wires to two partition clock pins overflowed there. At 51.03 um
the south row leaves 0.30 um and the north row 0.39 um, and the floorplan
stops when a pin edge leaves less than 0.2 um.

Layers and power
----------------

Partitions route signals and their grid on M1 to M6, with their supply pins
on M6. The top routes signals on M1 to M7 and crosses the partitions on M7
only. The bump array has a 50 um pitch, with VDD and VSS alternating over
the whole outline, keep-out included. Under it the top grid meshes M8 and
M9 with a VDD and VSS pair every 5 um (1.5 um straps, 1.0 um apart), placed
so that three straps of each net lie wholly under every 16 um pad. M7 pairs
(0.544 um straps, 0.072 um apart) about 2.3 um apart carry the supply down
to the cells' M6 straps and the partitions' M6 pins. The drop analysis
draws a partition's current from the middle of each of its supply pins, so
a pair straddles the middle of each partition, with the ground and power
straps 36 nm either side of it, and a whole number of pairs lies between
the two partition columns. With the straps 0.116 um apart and 4.2 um
pitch, the middle lay 0.07 to 0.09 um off the ground strap's vias, the
analysis joined it to them over 0.37 um of the pin, and that short piece of
M6 gave 5.3 mV of the 11.5 mV of ground drop at the east partitions.

The static drop limit is 3% a rail at 1.25 times the power of the densest
workload (every lane busy while ingest runs at full rate). Drop scales with
current, so that is 2.4% at the workload's power. The two levels' drops
add, so the top takes 1.6% and each partition 0.8%. For the drop analysis
each active 256x128 macro counts 2.0 mW and each 256x32 0.7 mW. A memory
test runs all 64 macros at once (117.6 mW of SRAM power against about
40 mW in the workload), so the drop is also analyzed on a memory test
activity and reported beside the limit.

Timing budgets
--------------

Uncertainty is 22 ps for setup and 8 ps for hold, with 5% on-chip variation
on cells and nets and 10% on the macros, whose views are typical only. Port
budgets count from the mean clock arrival at the registers, so the port
registers must sit within 30 ps of the mean arrival of their clock. Both
macro types give read data 218 ps after the clock (240 ps derated) and want
50 ps of setup and hold.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Budget at 741 ps
   * - Hash compare (read, 17-bit compare of 8 slots, select)
     - 741 - 240 - 50 (flip-flop setup and clock-to-output) - 22 = about
       430 ps of logic
   * - Memory test multiplexer at a macro input
     - A register next to the wrapper, one 2:1 multiplexer, 50 ps of macro
       setup
   * - Weight fan-out (128 bits to 16 lanes of a group)
     - Registered at the macro, then one multiply a cycle
   * - Partition port legs
     - 60% of the period outside the partition and 40% inside, less the
       uncertainty; the reset input 40% outside
   * - Output stream
     - 741 - 370 - 22 ps from the mean arrival of ``clk``

The top's sign-off times each partition through its timing view. To time
the paths between the levels through the partitions' own cells and wires,
run ``make razorbill-flat-timing``. It links the top's and the partition's
final netlists into one design, reads the top's parasitics for the top and
the partition's for each of its four copies, and times one mode at one
corner a session. The constraints are the top's, with the partition's own
exceptions applied to each copy (the false paths of its scan ports outside
shift and the case analysis of the memory test mode).

Test
----

Scan is inserted by the flow: flip-flops are swapped for scan flip-flops
after the floorplan, and the chains are stitched by placement after global
placement. Each partition has 12 chains and the top 8, each within 2% of the
longest at its level. A lockup latch goes wherever a chain changes clock
(``clk`` and ``link_clk`` at the top) and at the entry and exit of every
partition chain, inside the partition, so all four instances have them.
Partition chains start and end on top ports. The TAP's registers, the reset
synchronizers' asynchronous flip-flops and the first stages of
synchronizers stay off the chains. Every scan output is gated by
``test_mode``, so it is constant in functional mode. ``scan_en`` reaches its
loads through a buffer tree, without a register, because a registered scan
enable would shift or capture one pulse late.

The macros' contents survive a scan load, because the wrappers hold the
macro enable low while ``scan_en`` is 1. The logic that reads a macro (the
hash compare among it) can then be tested by RAM-sequential patterns, which
write a word with the chains loaded, reload the chains and read the word at
speed. The project has no ATPG tool, so such patterns are not generated
here.

Verification
------------

A reference model in SystemVerilog computes every observable result from
the accepted beats, with no notion of cycles. The top-level testbench
drives the ports, compares every output beat with the model and measures
the throughput figures. The partition has a testbench of its own. The
runs, the review cases that each covers, and the open misses are listed in
the design review and in the README.
