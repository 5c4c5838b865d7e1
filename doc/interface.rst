Razorbill-SCE interface
=======================

Razorbill-SCE takes sensor events on a 64-bit valid/ready link, bins them
into a voxel grid of up to 1,024 active sites, and runs a 3x3 sparse
convolution with 64 input and 64 output channels over those sites at the end
of each frame. Results leave on a 128-bit AXI4-Stream. This page gives what
you see at the ports of the top level ``razorbill`` and of the hardened
partition ``conv_partition``, the beat formats, the registers and the
outcome wherever two requests meet on one address or resource.

All multi-bit fields are little-endian: bit 0 is the least significant bit.
A cycle is a rising edge of the clock named for the port.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 741 ps in function, capture and memory test, 10 ns in shift
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``link_clk``
     - in
     - 
     - Link clock, 2.5 ns, asynchronous to ``clk``
   * - ``link_rst_n``
     - in
     - async
     - Link reset, active low
   * - ``ev_valid``
     - in
     - ``link_clk``
     - Event beat valid
   * - ``ev_ready``
     - out
     - ``link_clk``
     - Event beat ready; a beat moves when both are high at a rising edge
   * - ``ev_data[63:0]``
     - in
     - ``link_clk``
     - Event beat, see `Event beats`_
   * - ``m_axis_tvalid``
     - out
     - ``clk``
     - Output beat valid
   * - ``m_axis_tready``
     - in
     - ``clk``
     - Output beat ready from the detection head
   * - ``m_axis_tdata[127:0]``
     - out
     - ``clk``
     - 16 output channels of one site, one byte each
   * - ``m_axis_tlast``
     - out
     - ``clk``
     - Last beat of a frame
   * - ``m_axis_tuser[31:0]``
     - out
     - ``clk``
     - Site, slice and frame status, see `Output beats`_
   * - ``tck``
     - in
     - 
     - Test clock, 20 ns
   * - ``trst_n``
     - in
     - async
     - Test reset, active low
   * - ``tms``, ``tdi``
     - in
     - ``tck``
     - IEEE 1149.1 mode select and data in, sampled on the rising edge
   * - ``tdo``
     - out
     - ``tck``
     - IEEE 1149.1 data out, changes on the falling edge
   * - ``test_mode``
     - in
     - static
     - 1 in scan shift and capture, 0 in function and memory test
   * - ``scan_en``
     - in
     - ``clk``
     - Scan shift enable
   * - ``scan_in[55:0]``
     - in
     - ``clk``
     - Scan chain inputs
   * - ``scan_out[55:0]``
     - out
     - ``clk``
     - Scan chain outputs, 0 while ``test_mode`` is 0

Scan chain ``c`` is top chain ``c`` for ``c`` below 8, and chain ``k`` of
partition ``p`` for ``c = 8 + 12p + k``. Chains 0 to 7 hold both ``clk`` and
``link_clk`` registers, joined by lockup latches.

Event beats
-----------

Bits 63 and 62 give the beat's kind. Reserved bits must be 0 and are
ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Kind
     - ``ev_data[63:62]``
     - Fields
   * - Event
     - 0
     - ``[8:0]`` x (0 to 319), ``[16:9]`` y (0 to 239), ``[17]`` polarity,
       ``[41:18]`` timestamp
   * - Register write
     - 1
     - ``[55:48]`` register address, ``[31:0]`` data
   * - Weight write
     - 2
     - ``[47:46]`` partition, ``[45:44]`` weight macro, ``[43:36]`` word
       address, ``[35:34]`` quarter, ``[31:0]`` data
   * - Frame end
     - 3
     - ``[41:18]`` timestamp, which becomes the next frame's start time

Events
~~~~~~

An event on the site ``(x, y)`` adds to two adjacent time bins of its
polarity in that site's voxel word. The bin position is

``q = min(56, ((timestamp - FRAME_START) mod 2^24) >> BIN_SHIFT)``

in eighths of a bin, so the bin is ``b = q[5:3]`` and the fraction
``f = q[2:0]``. Channel ``8 * polarity + b`` gains ``8 - f`` and channel
``8 * polarity + b + 1`` gains ``f`` (when ``f`` is 0 only the first
changes). Each channel is an unsigned byte that saturates at 127, because
the MAC lanes read it as a signed INT8.

The first event on a site allocates it the next free site index, from 0 up.
Site indices give the order of the frame's results. Once 1,024 sites are
allocated, an event on a new site is dropped. An event with x above 319 or
y above 239 is dropped too, in one cycle. A new site that arrives once 1,024
sites are allocated still probes its buckets before it is dropped. Dropped
events are counted for the frame (see `Output beats`_).

Ingest takes three core cycles for every event, so it keeps up with one beat
every link cycle (3.375 core cycles). Each event completes its hash read,
its allocation and its voxel write before the next event's hash read, so
back-to-back events on one site or in one hash bucket always see each other.
A hash bucket that is full makes its event probe the next bucket, at three
core cycles for each probe.

Register writes
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Address
     - Name
     - Reset
     - Fields
   * - 0x00
     - ``PASSES``
     - 0
     - ``[1:0]`` passes of the convolution less one (1 to 4 passes)
   * - 0x01
     - ``BIN_SHIFT``
     - 0
     - ``[4:0]`` right shift from timestamp ticks to eighths of a bin
   * - 0x02
     - ``FRAME_START``
     - 0
     - ``[23:0]`` start time of the frame being ingested
   * - 0x40 to 0x7F
     - ``REQUANT``
     - 0x0001
     - Partition ``addr[5:4]``, output channel ``addr[3:0]``: ``[7:0]``
       scale (unsigned), ``[12:8]`` shift

Writes to other addresses are read and discarded at once, even during a
convolution. Data bits outside a register's fields are ignored. No register
can be read back.

``BIN_SHIFT`` and ``FRAME_START`` take effect for the next event behind the
write, and never for an event ahead of it. ``PASSES``, ``REQUANT`` and weight writes are read by the
convolution, so they are held (see `Ordering and stalls`_).

Weight writes
~~~~~~~~~~~~~

Each partition holds the weights of its 16 output channels in four weight
macros of 256 words of 128 bits. Byte ``o`` of word ``16k + s`` of weight
macro ``i`` in partition ``p`` is the signed INT8 weight from input channel
``16i + s`` to output channel ``16p + o`` at kernel position ``k``. The
kernel position of the neighbor at ``(x + dx, y + dy)`` is
``k = 3 (dy + 1) + (dx + 1)``, so the center is 4. Words 144 to 255 are
unused.

A weight beat carries one quarter of a word: bytes ``4q`` to ``4q + 3``,
with ``data[7:0]`` as byte ``4q``. The partition keeps the last quarters 0,
1 and 2 that it received, and writes the whole word when quarter 3 arrives.
Send the four quarters of a word in order 0, 1, 2, 3.

Frame end
~~~~~~~~~

A frame-end beat closes the frame: see `Frame close and convolution`_.

Output beats
------------

Each site gives four beats, slice 0 to 3 in order, and slice ``p`` carries
output channels ``16p`` to ``16p + 15`` with channel ``16p + j`` in
``tdata[8j+7:8j]``. Sites follow their site index. A frame with no site
gives one beat with ``tdata`` 0, x, y and slice 0, the empty flag set and
``tlast`` set.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ``m_axis_tuser`` bits
     - Meaning
   * - ``[8:0]``
     - Site x
   * - ``[16:9]``
     - Site y
   * - ``[18:17]``
     - Slice
   * - ``[19]``
     - Empty frame
   * - ``[31:20]``
     - On the ``tlast`` beat, the events dropped in the frame, saturating
       at 4,095; 0 on other beats

``m_axis_tlast`` is set on the last beat of each frame. Once
``m_axis_tvalid`` is high, the beat and its sideband stay unchanged until
``m_axis_tready`` is high at a rising edge, in function and through a
memory test. Only a core reset withdraws a beat (see `Resets`_).

Frame close and convolution
---------------------------

At a frame-end beat the block stops reading the ingress FIFO, so
``ev_ready`` falls once the FIFO is full. It then

1. scans the hash table and writes, for every site, the site indices of its
   eight neighbors and its own x and y into the rulebook,
2. copies every voxel word into bank A of partition 0,
3. clears the hash table and the voxel store (256 cycles), and
4. resumes ingest with ``FRAME_START`` set from the frame-end beat, while
   the convolution runs.

``PASSES``, the number of sites and the frame's drop count are sampled when
the close starts. A close takes at most 1,290 + 25 N core cycles for N sites,
plus 3 cycles for each extra hash probe. A neighbor lookup makes one extra
probe for each full bucket row that it passes, and at most N / 8 rows can
be full.

The convolution applies the resident 3x3 layer ``PASSES + 1`` times, with
``PASSES`` sampled at the close. For each input channel ``c`` of site ``s``
in pass ``n``, the input is the voxel channel ``c`` for ``n = 1`` and
``c < 16``, 0 for ``n = 1`` and ``c >= 16``, and the result of pass
``n - 1`` otherwise. Output channel ``o`` of site ``s`` is

``acc = sat24( sum over k, c of in[nb(s, k)][c] * W[k][o][c] )``

``out = min(127, max(0, (acc * scale[o] + r) >>> shift[o]))``

where the sum runs over the center (``k = 4``) and each neighbor that is an
active site, inputs and weights are signed INT8, ``sat24`` clamps to
-8,388,608 and 8,388,607, ``>>>`` is an arithmetic shift and ``r`` is
``2^(shift-1)`` for a shift above 0 and 0 otherwise. The sum is exact before
the clamp, so the order of pairs and of channels does not change the
result; the largest possible sum, 9 x 64 x 128 x 128, fits the 25-bit
accumulator. The results of the last pass leave on the output stream.

A pair (one neighbor of one site) takes ``1024 / MAC_LANES`` core cycles in
every partition, 16 at 64 lanes. A site is issued only when the output FIFO
has room for its result, so the partitions never stall.

Ordering and stalls
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - Back-to-back events on one site or one hash bucket
     - Each sees the one before. The site is allocated once and both events
       add to its voxel word.
   * - An event on a new site when 1,024 sites are allocated
     - Dropped and counted. The event does not stall.
   * - A weight write, a ``PASSES`` or ``REQUANT`` write or a frame end
       from a close until the last result of that frame is in the output
       FIFO
     - Waits at the head of the ingress FIFO. Events behind it wait too,
       so ``ev_ready`` falls once the FIFO is full. The longest wait comes
       with four passes over a dense block of 32 x 32 sites, which has the
       most pairs (8,836): about 175,000 link cycles at 64 lanes and
       343,000 at 32 lanes, with ``m_axis_tready`` high. Each extra hash
       probe of the close adds 3 core cycles.
   * - ``BIN_SHIFT`` or ``FRAME_START`` write in a convolution
     - Takes effect at once, for the next event.
   * - Gather read and result write on one feature bank
     - Never in one cycle: a pass reads one bank and writes the other, and
       the first gather of a pass waits until the last result of the pass
       before is written.
   * - Voxel copy of a close and the convolution of the frame before
     - The close waits until the convolution has finished.
   * - Memory test started while beats are waiting or presented
     - Ingest stops with beats left in the FIFO, no new output beat starts,
       and a presented beat stays until it is accepted.

Resets
------

Each clock has its own active-low reset, asserted asynchronously. ``rst_n``
and ``link_rst_n`` are released through a reset synchronizer of each domain
that they reach, and inside the domain the assertion is taken through two
more flip-flops, so that every synchronous reset asserts and releases on a
clock edge. The release of ``trst_n`` is not synchronized.

Only the rated periods of ``clk`` (741 ps) and ``link_clk`` (2.5 ns) are
supported in function and memory test. The two sides of the ingress FIFO
enter and leave reset on their own clocks, so the minimum low times below
hold at those periods alone.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n``
     - 8 ``link_clk`` cycles (20 ns)
     - Lowers ``m_axis_tvalid`` and, through the link domain, ``ev_ready``,
       then resets the core logic, empties the ingress FIFO on both sides
       and the output FIFO, and cancels a memory test. Macro contents and
       fail flags are kept. After release the hash table and voxel store
       are cleared (256 core cycles) before ``ev_ready`` rises.
   * - ``link_rst_n``
     - 8 ``link_clk`` cycles (20 ns)
     - Lowers ``ev_ready`` and empties the ingress FIFO on both sides. The
       core keeps its state and goes on with the beats that it had
       already read from the FIFO. A frame end whose close has started is
       kept: the close ends and sets ``FRAME_START``.
   * - ``trst_n``
     - 2 ns
     - Puts the TAP in Test-Logic-Reset with IDCODE selected, clears the
       memory test request at once (no ``tck`` edge is needed), and so
       aborts a running memory test within 8 core cycles. Its release is
       not synchronized, so hold ``tms`` at 1 while it rises.

A port never takes a transfer while the logic behind it is in reset.
``ev_ready`` and ``m_axis_tvalid`` are flip-flop outputs of their own
clocks. A reset lowers them at the third edge of their clock after its
assertion, and the logic behind them enters reset one cycle later, so a
beat that moves at that edge is whole on both sides. Beats accepted before
a reset and not yet read are dropped. After a reset of either domain, write
the registers again and start each weight word at quarter 0. ``ev_ready``
stays low until both domains are out of reset and the start-up clear is
done, which is at most 270 core cycles plus 8 link cycles after the later
release. A beat presented in the first cycle in which ``ev_ready`` is high
is taken.

Memory test and TAP
-------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures ``0101``. IDCODE is selected in Test-Logic-Reset.

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 50

   * - Opcode
     - Instruction
     - DR bits
     - Data register
   * - 0000
     - ``EXTEST``
     - 1
     - Bypass; the boundary register belongs to the chip
   * - 0001
     - ``SAMPLE``
     - 1
     - Bypass, as ``EXTEST``
   * - 0010
     - ``IDCODE``
     - 32
     - 0x15CE0001
   * - 1000
     - ``MBIST_CTRL``
     - 1
     - Memory test request, captured as the current value
   * - 1001
     - ``MBIST_STATUS``
     - 65
     - ``[0]`` done, ``[64:1]`` fail flag of each macro; fail flags read 0
       until done, and done reads 0 after an aborted run
   * - others
     - ``BYPASS``
     - 1
     - Bypass

A memory test runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1
w0; r0) over eight data backgrounds on all 64 macros at once. Background 0
is all zeros, and background ``g`` (1 to 7) sets bit ``j`` of a word to
``(j >> (g - 1)) & 1``. A run takes 20,492 core cycles in the controller.
At the TAP, done reads 0 at every Capture-DR within 20,517 core cycles of
the Update-DR that requests the run, and 1 at every Capture-DR from 20,601
core cycles after it, counted from the ``tck`` edge that leaves Update-DR
at the rated periods.

To run a test, write 0 and then 1 to ``MBIST_CTRL`` through Update-DR, then
read ``MBIST_STATUS`` until done is 1. The core starts a run on a 0 to 1
change of the request, and only after it has seen the request at 0 since
its last reset, so a request left at 1 never restarts a run after a core
reset. A finished run does not block the next one. Writing 0 during a run
aborts it. Test-Logic-Reset, reached by ``trst_n`` or by ``tms``, clears
the memory test request and so aborts a run. A run destroys the contents
of every macro, stops ingest, starts no output beat, and must be followed
by a core reset before functional use. From the start of a run until that
reset no beat is read, no close or pair starts and ``core_ready`` is low, so
``ev_ready`` falls. It is low at most 5 core cycles plus 4 link cycles after
the ``tck`` edge that leaves Update-DR (13.7 ns at the rated periods).
When ``trst_n`` or ``rst_n`` meets a request that is still crossing to the
core, the run may or may not start, so reset the core before functional
use after any request.

``tdo`` is 0 outside Shift-IR and Shift-DR. The chip gives its TDO pin the
inactive state there, from its own TAP, which follows the same ``tck``,
``tms`` and ``trst_n``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Fail bit
     - Macro
   * - 0 to 7
     - Hash banks 0 to 7 (256x32)
   * - 8 to 11
     - Voxel banks 0 to 3 (256x128)
   * - 12 to 15
     - Rulebook banks 0 to 3 (256x128)
   * - ``16 + 12p + j``
     - Partition ``p``: weight macros for ``j`` 0 to 3, feature bank A
       macros 0 to 3 for ``j`` 4 to 7, bank B macros 0 to 3 for ``j`` 8
       to 11

Partition ports
---------------

``conv_partition`` is clocked by ``clk`` alone, and its ``rst_n`` is
synchronous to ``clk``. Every functional input is captured by a flip-flop
next to its pin, and every functional output comes from one, so each port
timing budget is a flip-flop to flip-flop path split between the levels.
``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out`` are not
registered. The partition has no ``test_mode``: the top gates every scan
output with its own. The top drives ``cfg_valid`` and
``row_copy`` to each partition separately and every other input to all four
alike.

.. list-table::
   :header-rows: 1
   :widths: 28 6 66

   * - Port
     - Dir
     - Function
   * - ``gather_req_valid``, ``gather_req_site[9:0]``, ``gather_req_bank``
     - in
     - Read the site's 128-bit slice from bank A (0) or B (1)
   * - ``gather_slice_valid``, ``gather_slice_data[127:0]``
     - out
     - The slice, three cycles after the request is at the pin
   * - ``row_valid``, ``row_data[511:0]``, ``row_kpos[3:0]``,
       ``row_first``, ``row_last``, ``row_site[9:0]``, ``row_out_bank``
     - in
     - One pair: the joined input row of 64 channels (channel ``c`` in
       ``row_data[8c+7:8c]``), its kernel position, the first and last pair
       of the site, the site and the bank that takes its result
   * - ``row_copy``
     - in
     - With ``row_valid`` low: write ``row_data[127:0]`` to bank
       ``row_out_bank`` at ``row_site``
   * - ``feat_valid``, ``feat_data[127:0]``
     - out
     - One pulse for each site result written to its bank, in every pass,
       with the 16 requantized channels
   * - ``cfg_valid``, ``cfg_weight``, ``cfg_addr[11:0]``, ``cfg_data[31:0]``
     - in
     - A weight quarter (``cfg_weight`` 1, ``cfg_addr`` is macro ``[11:10]``,
       word ``[9:2]``, quarter ``[1:0]``) or a ``REQUANT`` register
       (``cfg_weight`` 0, channel ``cfg_addr[3:0]``)
   * - ``bist_sel``, ``bist_en``, ``bist_we``, ``bist_addr[7:0]``,
       ``bist_pattern[3:0]``, ``bist_cmp``, ``bist_clear``
     - in
     - Memory test command, see `Memory test command`_
   * - ``bist_fail[11:0]``
     - out
     - Sticky fail flag of each macro
   * - ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - 
     - Scan

Rows of MAC pairs are at least ``1024 / MAC_LANES`` cycles apart. A
partition starts a pair in the cycle after it captures the row, and needs no
handshake. A row that comes sooner restarts the pair, and the rest of the
earlier pair is lost. Only ``row_first`` clears the accumulators, and every
pair with ``row_last`` ends its site with exactly one ``feat_valid`` pulse,
``1024 / MAC_LANES + 6`` cycles after the edge that captured the row at the
pin (22 at 64 lanes). A core reset in the middle of a site drops the site
with no pulse and no write, and keeps the macro contents.

A copy has its own data register, so it can come in any cycle, even during a
pair. If ``row_copy`` and ``row_valid`` are both 1, the row is taken and no
copy is made. A gather, a result write and a copy that address different
macros in one cycle are all carried out. Row, copy, gather and result
traffic never address one macro in one cycle, because the top keeps a
pass's reads and writes on different banks. A ``REQUANT`` write applies to
every site whose requantize starts after the write. Bit 7 of every
``feat_data`` byte is 0.

Memory test command
~~~~~~~~~~~~~~~~~~~

The command reaches every macro wrapper through the same number of
registers. While ``bist_sel`` is 1 the wrapper's macro takes its address,
write enable and data from the command and its functional inputs are
ignored.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Signal
     - Meaning
   * - ``bist_sel``
     - Static select of the test path, 1 for the whole run
   * - ``bist_en``
     - Access the macro in this cycle
   * - ``bist_we``
     - Write (1) or read (0)
   * - ``bist_addr[7:0]``
     - Word address
   * - ``bist_pattern[3:0]``
     - ``[2:0]`` background, ``[3]`` inverted: the data written, or
       expected by a read
   * - ``bist_cmp``
     - Compare the data of this read with the pattern, one cycle later
   * - ``bist_clear``
     - Clear the fail flag

Every macro's enable is held inactive while ``scan_en`` is 1, so scan shift
leaves its contents as they were.
