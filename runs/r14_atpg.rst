R14: stuck-at patterns for the partition's final netlist
========================================================

This run tried the open pattern generator fault (package fault-dft 0.9.4,
installed with pip into a virtual environment outside the repository) once
on the partition's final netlist of R12, and simulated the patterns it gave
through the twelve chains of that netlist with Icarus Verilog 13. The
generator gave 8 patterns and a stuck-at coverage of 78.67% in 63 minutes at
two threads. One of the 8 patterns came through the chains with every bit as
expected. The other 7 unload X from flip-flops that load from the macros,
because the generator takes the macro outputs as inputs that it can set.
Finding C2 of the Design review therefore stays open.

How the netlist was prepared
----------------------------

The generator cuts every flip-flop away and treats its output as an input and
its D pin as an output. The cut is steered by ``scripts/atpg/cells.yml``:

* The scan flip-flops (``SDFHx1`` and ``SDFHx2``, both Vt) are cut at D and
  QN, so a pattern gives the value of QN. Their SE and SI pins go with them,
  so the scan path itself carries no faults of the list.
* The 24 lockup latches are cut at D and Q as well. The generator holds the
  clock high, which would leave them closed and their outputs unknown.
* The 40 clock gates are cut at ENA and GCLK, so that a fault in an enable
  cone at least reaches an observed point.
* The twelve ``fakeram_256x128`` macros are black boxes, from a port list
  that yosys writes from the macro's Liberty. The behavioral model was
  refused by the generator's Verilog parser (``line:12: before: "WIDTH"``).
  Each macro's ``rd_out`` becomes 128 inputs of the pattern, and ``ce_in``,
  ``we_in``, ``addr_in`` and ``wd_in`` become outputs. The macro clock is
  left alone.

``clk`` is the clock, ``rst_n`` is held inactive (high) and ``scan_en`` is
held at 0, as in capture. The generator's simulations use cell models that
``tests/scan/cell_models.py`` builds from the platform's Verilog.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Figure
     - Value
   * - Fault sites (gate pins and cut ports)
     - 159,632 in 38,762 gates and 9,742 ports
   * - Stuck-at faults (both values at every site)
     - 319,264
   * - Detected by the generator's own simulation
     - 251,164 (78.67%)
   * - Patterns (8 random, none removed by compaction)
     - 8
   * - Cut
     - 41 s
   * - Generation, whole command
     - 3,782 s (simulation 2,641 s)
   * - Patterns with no mismatch through the chains
     - 1 of 8

The generator's lines from ``scripts/atpg/run_atpg.sh``:

.. code-block:: text

   Found 159632 fault sites in 38762 gates and 9742 ports.
   Hit ceiling. Settling for current coverage.
   Time elapsed: 2641.20s.
   Simulations concluded: Coverage 78.66969%
   Initial TV Count: 8. Compacted TV Count: 8.
   atpg: 159632 fault sites, coverage 78.66969%, 8 patterns, 3782 s

The coverage is that of random patterns. The package installs no
deterministic generator, and the external ones that its help names (Atalanta
and PODEM) are not on this machine. For every pattern the generator compiles
a testbench of two copies of the netlist (31 MB of Verilog, 159,632 forced
sites) and simulates it once for stuck-at 1 and once for stuck-at 0. Each
compile and run took about five minutes and up to 1.7 GB, so 16 of them took
most of the hour. The coverage metadata file (8.4 MB of YAML) took 14
minutes more to write.

Patterns through the chains
---------------------------

``scripts/atpg/scan_patterns.py`` shifts each pattern into the chains of the
final netlist with ``scan_en`` high, sets the ports, compares the outputs,
gives one capture pulse and compares the unloaded chains with the generator's
expected values. It loads the next pattern while it unloads the last one. A
scan flip-flop inverts its scan input, so each bit is inverted once for every
flip-flop that it passes. X never matches an expected value. All 8 patterns
were simulated, since the set holds fewer than ten.

.. code-block:: text

   patterns: 12 chains, 4761 flip-flops, 24 latches, 397 shift cycles
   patterns: 4589 flip-flops behind 40 clock gates
   patterns: 23 ports driven, 4761 flip-flops loaded, 5 ports compared, 4761 flip-flops unloaded
   patterns: gated flip-flops expected to hold: 2976, 1059, 2083, 1376, 1901, 2752, 2224, 3181
   patterns: pattern 0, 390 mismatches, 390 of them X
   patterns: pattern 1, 384 mismatches, 384 of them X
   patterns: pattern 2, 387 mismatches, 387 of them X
   patterns: pattern 3, 0 mismatches, 0 of them X
   patterns: pattern 4, 386 mismatches, 386 of them X
   patterns: pattern 5, 128 mismatches, 128 of them X
   patterns: pattern 6, 384 mismatches, 384 of them X
   patterns: pattern 7, 128 mismatches, 128 of them X
   patterns: 1 passed, 7 failed
   patterns: FAIL in 539 s

Every mismatch is an X, in flip-flops that capture macro read data
(``u_weights.g_macro[n].weight_q``, ``u_control.slice_q`` and the memory
test's ``fail_q``). The counts lie at or just above multiples of 128 (128,
and 384 to 390), as whole ``rd_out`` words would give. The generator set
those words freely, but in silicon they give whatever the
macro holds, and in this simulation they are unknown because nothing was
written first. Finding C2 of the Design review asks for RAM-sequential
patterns for this logic, and this generator cannot make them. No 0 or 1
mismatch was seen, so the chain order, the inversions and the capture agree
with the generator wherever its values are known.

The generator's model needed one correction. It takes every flip-flop to
capture its D input, but 4,589 of the 4,761 flip-flops sit behind a clock
gate, and one whose enable is low in capture holds its value. The check
takes the enable from the generator's expected output at the cut clock
gate, and expects the loaded value where it is 0. The generator still
counts a fault in the D cone of such a flip-flop as detected, and a fault
seen only through a macro output that it set. Its 78.67% therefore
overstates what these 8 patterns detect on silicon, by an amount that was
not measured. On the test block, a build of the check without that
correction failed 16 of 40 patterns.

Test block
----------

``tests/cases/atpg/atpg_mini.v`` is a block of 5 scan flip-flops in two
chains, with lockup latches and one clock gate, in ASAP7 cells.
``scripts/atpg/check_cases.sh`` generates its patterns (58 fault sites,
88.79%, 4 patterns in 16 s). It then checks the compacted set and 40 of the
200 raw patterns, and both must pass. The last step checks a copy whose
``u_state.f2[0]`` captures 0 (``stuck_f2.sed``), which must fail:

.. code-block:: text

   atpg case: compacted patterns on atpg_mini, expecting a pass
   patterns: 4 passed, 0 failed
   atpg case: raw patterns on atpg_mini, expecting a pass
   patterns: 40 passed, 0 failed
   atpg case: stuck D input, expecting failed patterns
   patterns: 2 passed, 2 failed
   atpg case: the stuck D input failed as expected

A chain file with ``u_state.f0`` and ``u_state.f1`` swapped also failed the
check, with 11 of the 40 raw patterns passing and 29 failing.

Commands
--------

Run these from the repository with the virtual environment active, and with
yosys and iverilog on ``PATH``. ``CHAINS.txt`` is a chain file that traces
clean against the netlist (see below), and ``--chains`` also takes the
description's chain table with ``--level conv_partition``.
``FAULT_THREADS``, which ``run_atpg.sh`` sets from ``THREADS``, limits the
generator's parallel simulations. It is not listed in the generator's help.

.. code-block:: sh

   python3 -m venv BUILD/venv && . BUILD/venv/bin/activate && pip install fault-dft
   TV_COUNT=8 INCREMENT=8 CEILING=8 ATPG_TIMEOUT=4200 THREADS=2 \
     scripts/atpg/run_atpg.sh /var/cache/razorbill/r12_build/conv_partition/final.v BUILD/try
   python3 scripts/atpg/scan_patterns.py --patterns BUILD/try/patterns.json \
     --chains CHAINS.txt --netlist /var/cache/razorbill/r12_build/conv_partition/final.v \
     --models BUILD/try/cells.v tb/models/fakeram_256x128.sv --count 10 --work BUILD/check
   scripts/atpg/check_cases.sh BUILD/cases

What failed or was left unchecked
---------------------------------

* The chain file beside R12's final netlist, and the chain table of the
  committed Scan chains and test access port page, are from another stitch.
  The copy of the R12 layout was taken while the flow of the redrawn
  partition outline was running, after its stitch had rewritten the chain
  file, and the page was regenerated from that layout the same morning.
  ``tests/scan/trace_chains.py`` stops on both at chain 0, position 1
  (``the netlist has u_features.g_macro[0].u_sram.pattern_q[2]$_DFF_P_``).
  A first check with the committed table failed every pattern, with 1,361
  to 2,492 mismatches each. In pattern 0, 2,318 of the 4,761 flip-flops
  were loaded wrong. The run above used an uncommitted version of that
  table, which was in the working tree at the time and is kept in the build
  folder. The trace found all 12 chains agree with it. Before patterns are
  applied, the chain file must be traced against the same netlist.
* ``fault atpg`` with ``-m 0`` crashed (exit 132, ``Compaction.swift:83``)
  on every netlist tried, one of three cells among them. The vectors it left
  had an empty coverage list, so it had simulated nothing. The run used
  ``--ceiling`` instead.
* Ten patterns were asked for, but the set held 8. Another batch of 8 would
  take about 45 minutes more.
* Holding ``rst_n`` high leaves the synchronous reset logic without a test.
  The faults that the cut removes (scan multiplexers, SE and SI pins,
  flip-flop and latch internals) are not in the list, and the scan shift
  check exercises only the scan path among them.
* The check compares no macro input, clock gate enable or lockup latch
  output, and lets the netlist drive the cut clock gate outputs and macro
  outputs. It reports each of these groups by count.

A make target for this would need the virtual environment with fault-dft,
yosys and iverilog, a final netlist together with a chain file that traces
clean against it, about an hour at two threads for each batch of 8 patterns,
and a rule for macro-fed flip-flops. Either those are masked, or memory
writes come first (RAM-sequential), before the check can pass.
