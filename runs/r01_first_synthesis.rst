R01: first synthesis and the lane count
=======================================

The partition was synthesized at full size at the slow corner (LVT and SLVT
cells, the macros' view last) with both lane counts that the lane layout
allows. ``MAC_LANES`` is set to the count whose partition comes nearer
65,000 cells, which is 64.

.. list-table::
   :header-rows: 1

   * - ``MAC_LANES``
     - Cells (with 12 macros)
     - Flip-flops
     - Standard-cell area (um2)
     - Area with macros (um2)
   * - 64
     - 35,719
     - 4,761
     - about 4,600
     - 21,452
   * - 32
     - 30,809
     - 4,252
     - about 3,860
     - 20,717

Both counts are far below the planned 65,000, because the plan's estimate
assumed 0.22 um2 a cell and more logic around the lanes than the design
needs. Nothing was added to reach the plan's size. The top's own logic
synthesized to 18,455 cells, with the four partitions as hardened blocks,
against 35,000 planned.

The outline of the partition is therefore derived from the synthesized
area: 4,940 um2 of cells, 347 um2 for the scan flip-flops, 604 um2 for hold
buffers (five for each of the 1,656 macro inputs) and 494 um2 for repair
and the clock tree give 6,385 um2, which with 16,854 um2 of macros and the
taps at 62% and 1.5:1 gives a core of 238.2 x 158.8 um. The plan's first
estimate was 275 x 184 um.

The synthesis estimate met 741 ps at both lane counts (+8 ps at 64 lanes,
+5 ps at 32). Not checked in this run: equivalence of the netlist.
