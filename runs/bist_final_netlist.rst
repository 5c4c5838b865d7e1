Memory test of all 64 macros on the final netlists
==================================================

On the final netlists of the top and the partitions together
------------------------------------------------------------

The final-netlist bench of ``make signoff`` in release run R21, at commit
c7a881d (``razorbill-netlist-sim`` at 12 threads, seven runs, 1 min 12 s
of simulation), ran on the final layouts of release 1.1: the top's final
netlist, laid out in R20 from the files of commit 0c09769, with the
partition's final netlist, laid out in R16 at commit b456777, in all four
partition instances. The mbist run as the bench printed it:

.. code-block:: text

   mbist: seed 1, core clock 0.741 ns
   mbist: model self-check done
   mbist: out of reset at core cycle 421
   mbist: every opcode's register length checked
   mbist: memory test done between 20445 and 20607 core cycles after its start
   FIGURE mbist_cycles 20607
   FIGURE mbist_start_ns 10740.000
   FIGURE mbist_end_ns 25890.000
   mbist: core reset with the request left at 1
   mbist: memory test started under back-pressure
   mbist: test reset with tck stopped during the run
   mbist: core reset after the run with the link still offering
   mbist: 3985 beats taken, 281 output beats in 2 frames checked, 0 errors
   BENCH PASS

The memory test was done between 20,445 and 20,607 core cycles after the
Update-DR that started it, which is 69% of the specification's limit of
30,000. The bench also bounds the run at 20,500 core cycles (10 operations
a word over 256 words and 8 backgrounds, and 20 of its own). The last
status read that still gave done 0, less three TCK cycles for the crossing
of done, came within that bound. After done the bench shifted out
``MBIST_STATUS`` and compared all 64 fail bits with 0 in four states, so an
X would have failed as well. The log does not print the bits. Any
difference counts as an error, and the run ended with 0 errors, so every
fail bit read 0 on the good macros.

The mbist_repeat run requests three memory tests with no core reset
between them:

.. code-block:: text

   mbist_repeat: seed 1, core clock 0.741 ns
   mbist_repeat: model self-check done
   mbist_repeat: out of reset at core cycle 421
   mbist_repeat: first run
   mbist_repeat: first run: memory test done between 20446 and 20608 core cycles after its start
   mbist_repeat: second run with no core reset in between
   mbist_repeat: status read 1147 core cycles into the second run, done 0
   mbist_repeat: second run: memory test done between 20473 and 20634 core cycles after its start
   mbist_repeat: third run aborted in background 1
   mbist_repeat: abort written 3212 core cycles after the request
   mbist_repeat: core reset, then lone sites with no weight load
   mbist_repeat: 4 beats taken, 12 output beats in 1 frames checked, 0 errors
   BENCH PASS

The second run read done 0 and no fail bit 1,147 core cycles after its
Update-DR, and done 1 with every fail bit 0 only after a whole run. The
third run was aborted while the weight words of the center kernel position
held the inverted background 1, and a frame of three lone sites after a
core reset then gave the saturated outputs that those words give, so the
run had written the macros.

The mbist_fault run, with a fault in one macro model:

.. code-block:: text

   mbist_fault: seed 1, core clock 0.741 ns
   mbist_fault: model self-check done
   razorbill_tb.dut.u_partition2.u_weights.g_macro[1].u_sram.u_macro: data bit 77 reads stuck at 1
   mbist_fault: out of reset at core cycle 421
   mbist_fault: expecting fail bit 41 alone
   mbist_fault: memory test done between 20419 and 20581 core cycles after its start
   mbist_fault: 0 beats taken, 0 output beats in 0 frames checked, 0 errors
   BENCH PASS

Data bit 77 of weight macro 1 of partition 2 read stuck at 1. That macro
has fail bit 41 (16 + 12 x 2 + 1), as the fail bit table in Scan chains,
test access port and memory test (Memory test fail bits) gives it. A status
read 3,000 core cycles into the run gave done 0 and every fail bit 0. After
done the bench compared all 64 bits with 1 at bit 41 and 0 elsewhere, and
the run passed, so the fault was found at its own bit alone.

The other four runs ended as follows, and the step ended with
``netlist simulation: 7 passed, 0 failed``.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - Last line before the pass
     - Simulated
   * - workload
     - ``23074 beats taken, 4336 output beats in 2 frames checked, 0 errors``
     - 81.3 us in 24 s
   * - resets
     - ``1477 beats taken, 629 output beats in 31 frames checked, 0 errors``
     - 42.7 us in 7 s
   * - review_ingest
     - ``5624 beats taken, 155 output beats in 6 frames checked, 0 errors``
     - 22.0 us in 5 s
   * - review_conv
     - ``12398 beats taken, 556 output beats in 11 frames checked, 0 errors``
     - 53.5 us in 14 s

Each of the seven runs printed ``BENCH PASS``. Against the earlier layouts,
the figures of the memory test runs are unchanged:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - R09 layout, at 0dc58f6
     - Layouts of 897a914 (earlier top grid)
     - Release 1.0 (b456777, R16)
     - Release 1.1 (top 0c09769, R21)
   * - mbist, done after its start (core cycles)
     - 20,445 to 20,607
     - 20,445 to 20,607
     - 20,445 to 20,607
     - 20,445 to 20,607
   * - mbist_fault, done after its start (core cycles)
     - 20,419 to 20,581
     - 20,419 to 20,581
     - 20,419 to 20,581
     - 20,419 to 20,581
   * - Fail bits of the good macros
     - all 0
     - all 0
     - all 0
     - all 0
   * - Fault in weight macro 1 of partition 2
     - bit 41 alone
     - bit 41 alone
     - bit 41 alone
     - bit 41 alone
   * - Runs passed
     - 6 of 6
     - 6 of 6
     - 6 of 6
     - 7 of 7
   * - Time of the runs
     - 3 min 55 s at 2 threads
     - 1 min 7 s at 10 threads
     - 1 min 9 s at 12 threads
     - 1 min 12 s at 12 threads

What the simulation leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cell delays are left out. Every register switches at its clock edge with
no other delay, and the cells' timing arcs are off, so the runs check
function and cycle counts and leave timing to the sign-off's timing checks.
Start states are covered by an all-X start only. No run started from random
or all-one register values on these netlists. The macros are the bench's
behavioral models, and the stuck bit is forced in such a model, not in the
layout.

On the final netlist of the top, partitions as RTL
--------------------------------------------------

From the gate-level check (gatesim) of the top's whole sign-off run in
R21, on the final netlist of the top laid out in R20, with each partition
simulated as its RTL (as the sign-off command simulates a hardened block).
The check ran the seven bench runs from random starts 1 to 3 and from all
ones on the synthesized and on the final netlist (28 runs on each) and
passed its 14 items. The runs of the mbist,
mbist_repeat and mbist_fault tests from random start number 1, and of the
first two from all ones, as the simulator printed them; the lines that the
sign-off command adds for itself (SIGNOFF ...) and blank lines are left
out.

mbist, random start 1
~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   mbist: seed 1, core clock 0.741 ns
   mbist: model self-check done
   mbist: out of reset at core cycle 421
   mbist: every opcode's register length checked
   mbist: memory test done between 20445 and 20607 core cycles after its start
   FIGURE mbist_cycles 20607
   FIGURE mbist_start_ns 10740.000
   FIGURE mbist_end_ns 25890.000
   mbist: core reset with the request left at 1
   mbist: memory test started under back-pressure
   mbist: test reset with tck stopped during the run
   mbist: core reset after the run with the link still offering
   mbist: 3985 beats taken, 281 output beats in 2 frames checked, 0 errors
   BENCH PASS
   - /work/release/tb/razorbill_tb.sv:1921: Verilog $finish
   - S i m u l a t i o n   R e p o r t: Verilator 5.046 2026-02-28
   - Verilator: $finish at 61us; walltime 9.619 s; speed 6.353 us/s
   - Verilator: cpu 9.615 s on 1 threads; allocated 12 MB

mbist, all ones
~~~~~~~~~~~~~~~

.. code-block:: text

   mbist: seed 1, core clock 0.741 ns
   mbist: model self-check done
   mbist: out of reset at core cycle 421
   mbist: every opcode's register length checked
   mbist: memory test done between 20445 and 20607 core cycles after its start
   FIGURE mbist_cycles 20607
   FIGURE mbist_start_ns 10740.000
   FIGURE mbist_end_ns 25890.000
   mbist: core reset with the request left at 1
   mbist: memory test started under back-pressure
   mbist: test reset with tck stopped during the run
   mbist: core reset after the run with the link still offering
   mbist: 3985 beats taken, 281 output beats in 2 frames checked, 0 errors
   BENCH PASS
   - /work/release/tb/razorbill_tb.sv:1921: Verilog $finish
   - S i m u l a t i o n   R e p o r t: Verilator 5.046 2026-02-28
   - Verilator: $finish at 61us; walltime 9.879 s; speed 6.185 us/s
   - Verilator: cpu 9.876 s on 1 threads; allocated 12 MB

mbist_repeat, random start 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   mbist_repeat: seed 1, core clock 0.741 ns
   mbist_repeat: model self-check done
   mbist_repeat: out of reset at core cycle 421
   mbist_repeat: first run
   mbist_repeat: first run: memory test done between 20446 and 20608 core cycles after its start
   mbist_repeat: second run with no core reset in between
   mbist_repeat: status read 1147 core cycles into the second run, done 0
   mbist_repeat: second run: memory test done between 20473 and 20634 core cycles after its start
   mbist_repeat: third run aborted in background 1
   mbist_repeat: abort written 3212 core cycles after the request
   mbist_repeat: core reset, then lone sites with no weight load
   mbist_repeat: 4 beats taken, 12 output beats in 1 frames checked, 0 errors
   BENCH PASS
   - /work/release/tb/razorbill_tb.sv:1921: Verilog $finish
   - S i m u l a t i o n   R e p o r t: Verilator 5.046 2026-02-28
   - Verilator: $finish at 41us; walltime 7.232 s; speed 5.741 us/s
   - Verilator: cpu 7.226 s on 1 threads; allocated 12 MB

mbist_repeat, all ones
~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   mbist_repeat: seed 1, core clock 0.741 ns
   mbist_repeat: model self-check done
   mbist_repeat: out of reset at core cycle 421
   mbist_repeat: first run
   mbist_repeat: first run: memory test done between 20446 and 20608 core cycles after its start
   mbist_repeat: second run with no core reset in between
   mbist_repeat: status read 1147 core cycles into the second run, done 0
   mbist_repeat: second run: memory test done between 20473 and 20634 core cycles after its start
   mbist_repeat: third run aborted in background 1
   mbist_repeat: abort written 3212 core cycles after the request
   mbist_repeat: core reset, then lone sites with no weight load
   mbist_repeat: 4 beats taken, 12 output beats in 1 frames checked, 0 errors
   BENCH PASS
   - /work/release/tb/razorbill_tb.sv:1921: Verilog $finish
   - S i m u l a t i o n   R e p o r t: Verilator 5.046 2026-02-28
   - Verilator: $finish at 41us; walltime 6.921 s; speed 5.999 us/s
   - Verilator: cpu 6.917 s on 1 threads; allocated 12 MB

mbist_fault, random start 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   mbist_fault: seed 1, core clock 0.741 ns
   mbist_fault: model self-check done
   razorbill_tb.dut.u_u_partition2.u_weights.g_macro[1].u_sram.u_macro: data bit 77 reads stuck at 1
   mbist_fault: out of reset at core cycle 421
   mbist_fault: expecting fail bit 41 alone
   mbist_fault: memory test done between 20419 and 20581 core cycles after its start
   mbist_fault: 0 beats taken, 0 output beats in 0 frames checked, 0 errors
   BENCH PASS
   - /work/release/tb/razorbill_tb.sv:1921: Verilog $finish
   - S i m u l a t i o n   R e p o r t: Verilator 5.046 2026-02-28
   - Verilator: $finish at 18us; walltime 3.692 s; speed 4.867 us/s
   - Verilator: cpu 3.692 s on 1 threads; allocated 12 MB
