Memory test of all 64 macros on the final netlists
==================================================

On the final netlists of the top and the partitions together
------------------------------------------------------------

From ``make BUILD=build/p6 THREADS=2 razorbill-netlist-sim`` at commit
0dc58f6, on the R09 build: the final netlists of the top (808592e) and of
the partition (bfbcffc), all four copies, with the cell models' registers
switching at their clock edge and no other delay, from an all-X start.
The mbist run as the simulator printed it (the simulator's own lines are
left out):

.. code-block:: text

   mbist: seed 1, core clock 0.741 ns
   mbist: model self-check done
   mbist: out of reset at core cycle 421
   mbist: every opcode's register length checked
   mbist: memory test done between 20445 and 20607 core cycles after its start
   FIGURE mbist_cycles 20607
   mbist: core reset with the request left at 1
   mbist: memory test started under back-pressure
   mbist: test reset with tck stopped during the run
   mbist: core reset after the run with the link still offering
   mbist: 3985 beats taken, 281 output beats in 2 frames checked, 0 errors
   BENCH PASS

The mbist_fault run, with the stuck bit forced in the third partition's
final netlist:

.. code-block:: text

   mbist_fault: seed 1, core clock 0.741 ns
   mbist_fault: model self-check done
   razorbill_tb.dut.u_partition2.u_weights.g_macro[1].u_sram.u_macro: data bit 77 reads stuck at 1
   mbist_fault: out of reset at core cycle 421
   mbist_fault: expecting fail bit 41 alone
   mbist_fault: memory test done between 20419 and 20581 core cycles after its start
   mbist_fault: 0 beats taken, 0 output beats in 0 frames checked, 0 errors
   BENCH PASS

All six runs of the bench passed on these netlists, in 3 min 55 s at two
threads, and each printed the same lines and figures as on the RTL.

On the final netlist of the top, partitions as RTL
--------------------------------------------------

From the gate-level check (gatesim) of the sign-off run of R09, on the
final netlist of the top at commit 808592e, with each partition simulated as
its RTL (as the sign-off command simulates a hardened block). The runs of
the bench's mbist and mbist_fault tests from random start number 1 and from
all ones, as the simulator printed them; the lines that the sign-off command
adds for itself (SIGNOFF ...) and blank lines are left out.

run.test=mbist.seed1.log
~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   mbist: seed 1, core clock 0.741 ns
   mbist: model self-check done
   mbist: out of reset at core cycle 421
   mbist: every opcode's register length checked
   mbist: memory test done between 20445 and 20607 core cycles after its start
   FIGURE mbist_cycles 20607
   mbist: core reset with the request left at 1
   mbist: memory test started under back-pressure
   mbist: test reset with tck stopped during the run
   mbist: core reset after the run with the link still offering
   mbist: 3985 beats taken, 281 output beats in 2 frames checked, 0 errors
   BENCH PASS
   - tb/razorbill_tb.sv:1765: Verilog $finish
   - S i m u l a t i o n   R e p o r t: Verilator 5.046 2026-02-28
   - Verilator: $finish at 61us; walltime 39.140 s; speed 1.713 us/s
   - Verilator: cpu 35.652 s on 1 threads; allocated 13 MB

run.test=mbist.ones.log
~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   mbist: seed 1, core clock 0.741 ns
   mbist: model self-check done
   mbist: out of reset at core cycle 421
   mbist: every opcode's register length checked
   mbist: memory test done between 20445 and 20607 core cycles after its start
   FIGURE mbist_cycles 20607
   mbist: core reset with the request left at 1
   mbist: memory test started under back-pressure
   mbist: test reset with tck stopped during the run
   mbist: core reset after the run with the link still offering
   mbist: 3985 beats taken, 281 output beats in 2 frames checked, 0 errors
   BENCH PASS
   - tb/razorbill_tb.sv:1765: Verilog $finish
   - S i m u l a t i o n   R e p o r t: Verilator 5.046 2026-02-28
   - Verilator: $finish at 61us; walltime 38.225 s; speed 1.711 us/s
   - Verilator: cpu 35.700 s on 1 threads; allocated 13 MB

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
   - tb/razorbill_tb.sv:1765: Verilog $finish
   - S i m u l a t i o n   R e p o r t: Verilator 5.046 2026-02-28
   - Verilator: $finish at 18us; walltime 10.661 s; speed 1.868 us/s
   - Verilator: cpu 9.620 s on 1 threads; allocated 12 MB
