Design review
=============

The plan was reviewed against the requirements before design work, by
reading and arithmetic: ordinary operation, limits, errors and mode
changes, and budgets. A second review of the plan added the cases C1 to C5.
Each row gives the failing case, its severity (S serious, M minor), the fix
in the design, and the test or run that covers it. A test named here is a
run of the top-level testbench (``+test=NAME``) unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 37 5 31 22

   * - ID
     - Failing case
     - Sev
     - Fix
     - Covered by
   * - R1
     - The ingress FIFO is split across two resets. After a memory test
       with 16 beats waiting, a core reset alone clears only the read
       pointer, so the core reads five beats twice and out of order and the
       write side overwrites an unread slot.
     - S
     - Either reset empties both sides of the FIFO, each reset reaches the
       other domain through its own synchronizer, and ``ev_ready`` stays low
       until both domains are out of reset and the start-up clear is done.
     - ``resets`` (each reset alone, together, swept over a beat's
       crossing), ``mbist`` (core reset after a run with the link still
       offering)
   * - R2
     - SRAM contents are never cleared after power-up or a memory test, so
       the first event reads unknown keys and phantom sites appear at the
       close.
     - S
     - After every core reset the hash and voxel banks are cleared in 256
       cycles before the first beat is read.
     - Four-state reset check with unknown macro contents; ``mbist`` (a
       frame after a run and a core reset)
   * - R3
     - At a pass boundary the first gather of the next pass reads a bank
       address that the last result of the pass before has not yet
       written.
     - S
     - The first gather of a pass and the voxel copy of the next close wait
       for the last result write of the pass before.
     - ``review_conv`` (adjacent sites at 2 and 4 passes, clusters at 1 to
       3 passes); one-access assertion in the feature store
   * - R4
     - A weight load queued behind events is written between passes, so a
       pass runs on mixed weights.
     - S
     - Weight beats, ``PASSES``, ``REQUANT`` and frame ends wait at the
       FIFO head from a close until the frame's last result is in the
       output FIFO.
     - ``review_conv`` (frames before and after held weight, scale and
       ``PASSES`` writes)
   * - R5
     - A partition that registers ``scan_en`` shifts or captures one pulse
       late in launch-off-capture.
     - S
     - ``scan_en`` reaches the partition's loads through a buffer tree with
       no register.
     - Scan shift simulation through every chain of the placed netlists
       (``make LEVEL-scan-shift``); launch-off-capture pattern not yet
       simulated
   * - R6
     - Partition chains cross the partition boundary with no lockup latch.
     - S
     - A lockup latch at the entry and exit of every partition chain,
       inside the partition.
     - Floorplan check (chains and latches); scan shift simulation
   * - R7
     - ``trst_n`` with ``tck`` parked does not reset the TAP, and a
       synchronizer swallows the first ``tms`` edges after release.
     - S
     - The TAP's state, instruction and memory test request are cleared
       asynchronously by ``trst_n``.
     - ``mbist`` (``trst_n`` with ``tck`` stopped, then Shift-IR)
   * - R8
     - The lane sizing rule can pick a lane count that breaks the pair
       target (48 lanes give 22 x 48 = 1,056 cycles).
     - S
     - ``MAC_LANES`` is 32 or 64, checked at elaboration.
     - Elaboration assertion (48 lanes stop elaboration); ``workload``
       prints ``pair_cycles`` and ``mac_lanes``
   * - R9
     - A Gray pointer bounded by the destination period can be seen two
       values ahead, so a full writer overwrites an unread slot.
     - S
     - Every crossing with the core is bounded by 741 ps.
     - Constraints of every mode; early sign-off (``constrained``,
       ``exceptions``, ``sdc``) on the placed top. The random pointer-delay
       bench model is not built, because the bench may not reach inside the
       design.
   * - R10
     - A beat is accepted at the edge where a reset asserts and then
       dropped by the logic in reset.
     - M
     - The handshake is lowered from its own clock's flip-flop first, and
       the logic behind the port enters reset one cycle later, so no port
       takes a transfer while that logic is in reset (C3 replaced the
       asynchronous forcing of the first plan).
     - ``resets``
   * - R11
     - The 1,025th site stalls at the FIFO head in front of the frame end
       that would free it.
     - M
     - Events on new sites are dropped and counted once 1,024 sites are
       allocated.
     - ``workload`` (76 sites beyond the table, dropped and counted with no
       stall)
   * - R12
     - A voxel channel that reaches 128 reads as -128 in the lanes.
     - M
     - Channels saturate at 127.
     - ``review_ingest`` (hot pixel), ``review_conv`` (hot block)
   * - R13
     - The pair figure counted start-up and missed 1,024.
     - M
     - The figure is the steady spacing of pair starts in a sustained pass.
     - ``workload``
   * - R14
     - The TAP lacks the mandatory boundary-scan instructions.
     - M
     - ``EXTEST`` and ``SAMPLE`` select the bypass register; the boundary
       register belongs to the chip.
     - ``mbist`` (every opcode's register length on ``tdo``)
   * - R15
     - Output beats carried no site, and an empty frame no ``tlast``.
     - M
     - ``m_axis_tuser`` carries x, y and slice, ``tlast`` ends every frame,
       an empty frame gives one beat flagged empty.
     - ``workload``, ``review_ingest`` (empty frames, drop count at
       4,095)
   * - R16
     - Starting a memory test could withdraw a presented output beat.
     - M
     - A presented beat stays until it is accepted.
     - ``mbist`` (memory test started under back-pressure); the bench's
       held-beat check
   * - R17
     - Hold buffers at macro inputs were missing from the area budget.
     - M
     - The partition outline is sized at 62% from the cell count with
       them.
     - Sign-off hold at FF: partition +6.0 ps at 62.0% utilization,
       top +9.9 ps (R16)
   * - R18
     - A memory test draws three times the workload's SRAM power.
     - M
     - The drop is also analyzed on a memory test activity and reported
       beside the limit.
     - Sign-off drop analysis over the March C- run alone: partition
       0.52% (VDD) and 0.48% (VSS) against 0.8%, top 1.25% and 1.20%
       against 1.6% (R16)
   * - R19
     - Asynchronous clocks in shift would leave the lockup-latch paths
       untimed.
     - M
     - ``clk`` and ``link_clk`` are timed together in shift.
     - Shift-mode constraints; placed shift timing in run R03
   * - R20
     - Not a fault: the output budget was worked from the clock port.
     - 
     - Port budgets count from the mean arrival, so port registers must sit
       within 30 ps of it.
     - Port registers within 17.2 ps of the mean arrival in the
       partition (sign-off, R08) and 25.7 ps at the top (flow, R09)
   * - R21
     - A weight load stalls ingest for the rest of a convolution, up to
       about 175,000 link cycles at 64 lanes and 343,000 at 32 lanes.
     - M
     - Accepted, and stated in the interface specification.
     - ``review_conv`` prints the stall
   * - C1
     - An asynchronously asserted reset reaches synchronous reset logic, so
       a link reset near a core clock edge clears some FIFO read-pointer
       bits and not others, and an old beat is read twice.
     - S
     - Every reset synchronizer's output passes two plain flip-flops of the
       receiving domain before it drives a synchronous reset.
     - ``resets`` (reset phase swept against the clocks)
   * - C2
     - In shift the macros are clocked with scan data on their inputs, so
       contents are overwritten and the hash compare cannot be tested.
     - S
     - The wrapper holds the macro enable low while ``scan_en`` is 1.
       RAM-sequential patterns are the test method. They are not
       generated: one stuck-at try on the partition's final netlist gave
       random patterns only, and most of them unload unknown values from
       macro-fed flip-flops.
     - Open: R14
   * - C3
     - A core reset alone lowered ``ev_ready`` asynchronously to the live
       link-clock sender.
     - S
     - ``ev_ready`` and ``m_axis_tvalid`` are flip-flop outputs of their own
       clocks, lowered before the logic behind them enters reset.
     - ``resets`` and every run (``ev_ready`` and ``m_axis_tvalid`` change
       only after an edge of their own clock)
   * - C4
     - Saturating accumulators give results that depend on the pair and
       channel order.
     - S
     - Sums are exact in 25 bits and clamped once at the end of the site.
     - ``review_conv`` (probes whose running sum passes the clamp before
       the exact sum); partition testbench ``saturate``
   * - C5
     - The core reset after a memory test restarts it, because the request
       in the ``tck`` domain is still 1.
     - S
     - The controller starts only on a 0 to 1 change of the request after
       it has seen 0 since its last reset.
     - ``mbist`` (core reset with the request left at 1)
