Memory test of all 64 macros on the final netlists
==================================================

On the final netlists of the top and the partitions together
------------------------------------------------------------

The final-netlist bench of ``make signoff`` at commit b456777 (run R16,
``razorbill-netlist-sim`` at 12 threads, from 15:38:29 to 15:39:38 UTC)
ran on the final layouts of commit b456777: the top's final netlist with
the partition's final netlist in all four partition instances, written
from the final layouts (the partition's of 13:29 UTC, the top's of 14:52
UTC) at 15:37 UTC. The mbist run as the bench printed
it:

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
``netlist simulation: 6 passed, 0 failed``.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - Last line before the pass
     - Simulated
   * - workload
     - ``23074 beats taken, 4336 output beats in 2 frames checked, 0 errors``
     - 81.3 us in 31 s
   * - resets
     - ``1477 beats taken, 629 output beats in 31 frames checked, 0 errors``
     - 42.7 us in 12 s
   * - review_ingest
     - ``5624 beats taken, 155 output beats in 6 frames checked, 0 errors``
     - 22.0 us in 7 s
   * - review_conv
     - ``12398 beats taken, 556 output beats in 11 frames checked, 0 errors``
     - 53.5 us in 17 s

Each of the six runs printed ``BENCH PASS``. Against the earlier layouts,
the figures are unchanged:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - R09 layout, at 0dc58f6
     - Layouts of 897a914 (earlier top grid)
     - Final layouts of b456777 (R16)
   * - mbist, done after its start (core cycles)
     - 20,445 to 20,607
     - 20,445 to 20,607
     - 20,445 to 20,607
   * - mbist_fault, done after its start (core cycles)
     - 20,419 to 20,581
     - 20,419 to 20,581
     - 20,419 to 20,581
   * - Fail bits of the good macros
     - all 0
     - all 0
     - all 0
   * - Fault in weight macro 1 of partition 2
     - bit 41 alone
     - bit 41 alone
     - bit 41 alone
   * - Runs passed
     - 6 of 6
     - 6 of 6
     - 6 of 6
   * - Time of the six runs
     - 3 min 55 s at 2 threads
     - 1 min 7 s at 10 threads
     - 1 min 9 s at 12 threads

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
R16, on the final netlist of the top at commit b456777, with each
partition simulated as its RTL (as the sign-off command simulates a
hardened block). The check ran the six bench runs from random starts 1 to
3 and from all ones (24 runs) and passed its 12 items. The runs of the mbist and
mbist_fault tests from random start number 1 and from all ones, as the
simulator printed them; the lines that the sign-off command adds for itself
(SIGNOFF ...) and blank lines are left out.

run.test=mbist.seed1.log
~~~~~~~~~~~~~~~~~~~~~~~~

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
   - tb/razorbill_tb.sv:1819: Verilog $finish
   - S i m u l a t i o n   R e p o r t: Verilator 5.046 2026-02-28
   - Verilator: $finish at 61us; walltime 14.856 s; speed 4.117 us/s
   - Verilator: cpu 14.836 s on 1 threads; allocated 12 MB

run.test=mbist.ones.log
~~~~~~~~~~~~~~~~~~~~~~~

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
   - tb/razorbill_tb.sv:1819: Verilog $finish
   - S i m u l a t i o n   R e p o r t: Verilator 5.046 2026-02-28
   - Verilator: $finish at 61us; walltime 14.048 s; speed 4.353 us/s
   - Verilator: cpu 14.032 s on 1 threads; allocated 12 MB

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
   - tb/razorbill_tb.sv:1819: Verilog $finish
   - S i m u l a t i o n   R e p o r t: Verilator 5.046 2026-02-28
   - Verilator: $finish at 18us; walltime 4.405 s; speed 4.084 us/s
   - Verilator: cpu 4.400 s on 1 threads; allocated 12 MB
