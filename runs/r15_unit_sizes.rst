R15: unit sizes at synthesis from the repository
================================================

The table "Unit sizes at synthesis" in the Razorbill-SCE specification
(section Levels and units) was first made by scratch scripts outside the
repository. The make target ``unit-sizes`` now makes it from the repository
alone. For each unit of the two levels it reads the unit's ports from the
RTL with Yosys, writes the unit's constraints with ``scripts/unit_sdc.py``
and synthesizes the unit with the level's synthesis command line, script,
slow-corner libraries, excluded cells and macros. The constraints give the
unit a clock of its own (741 ps on ``clk``, 2.5 ns on ``link_clk``, 20 ns
on ``tck``) and the whole period at every port, with the levels'
uncertainty and derates. The cells and flip-flops are counted in the unit's
netlist, so the table leaves out the macros and shows them in a column of
their own.

The run read the RTL of commit ``bfbcffc`` (the last commit that touched
``rtl/``), in a checkout at ``d24c9e2``. Other work in that checkout was
not yet committed, but none of it changed the RTL lists, defines, macros,
libraries or excluded cells that the target reads, nor the synthesis
script.

Result
------

Every count repeats the specification exactly.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 12 34

   * - Module
     - Cells
     - Flip-flops
     - Macros
     - Specification (cells, flip-flops)
   * - ``weight_store``
     - 3,030
     - 636
     - 4
     - 3,030, 636
   * - ``mac_array``
     - 15,428
     - 2,320
     - 0
     - 15,428, 2,320
   * - ``requantize``
     - 10,477
     - 624
     - 0
     - 10,477, 624
   * - ``feature_store``
     - 4,885
     - 51
     - 8
     - 4,885, 51
   * - ``partition_control``
     - 2,379
     - 1,130
     - 0
     - 2,379, 1,130
   * - Partition units, sum
     - 36,199
     - 4,761
     - 12
     - 36,199, 4,761
   * - ``event_ingress``
     - 3,717
     - 1,067
     - 0
     - 3,717, 1,067
   * - ``config_regs``
     - 792
     - 192
     - 0
     - 792, 192
   * - ``coordinate_hash``
     - 1,481
     - 109
     - 8
     - 1,481, 109
   * - ``voxel_accumulator``
     - 2,855
     - 238
     - 4
     - 2,855, 238
   * - ``rulebook_builder``
     - 3,308
     - 548
     - 4
     - 3,308, 548
   * - ``feature_gather``
     - 1,710
     - 564
     - 0
     - 1,710, 564
   * - ``conv_sequencer``
     - 599
     - 90
     - 0
     - 599, 90
   * - ``output_stream``
     - 3,823
     - 2,089
     - 0
     - 3,823, 2,089
   * - ``jtag_tap``
     - 344
     - 81
     - 0
     - 344, 81
   * - ``mbist_controller``
     - 181
     - 32
     - 0
     - 181, 32
   * - Top units, sum
     - 18,810
     - 5,010
     - 16
     - 18,810, 5,010

The generated constraints of every unit are line for line those of the
scratch scripts, apart from their two title lines. In each unit, the cells
and macros of the netlist add up to the cell count that synthesis reports,
and the flip-flops equal its register count. The cells include the clock
gates that the RTL instantiates (50 over all units), and the netlists hold
no latch.

Command and run time
--------------------

.. code-block:: sh

   make unit-sizes BUILD=/var/cache/razorbill/h6/build THREADS=2

From an empty ``units/`` folder the target took 32.9 s of wall time
(09:05:00 to 09:05:33 UTC), one unit after another, beside other runs on
the machine (load average about 10.5 on 15 cores). Synthesis took 0 to 3 s
a unit and 11 s in all. Most of the rest is the port read, in which Yosys
loads the slow-corner Liberty for about a second a unit. A second call
redid nothing and took 0.7 s. It printed:

.. code-block:: text

   Unit sizes at synthesis, each unit alone (cells without macros)
   unit                    cells flip-flops  macros
   weight_store             3030        636       4
   mac_array               15428       2320       0
   requantize              10477        624       0
   feature_store            4885         51       8
   partition_control        2379       1130       0
   event_ingress            3717       1067       0
   config_regs               792        192       0
   coordinate_hash          1481        109       8
   voxel_accumulator        2855        238       4
   rulebook_builder         3308        548       4
   feature_gather           1710        564       0
   conv_sequencer            599         90       0
   output_stream            3823       2089       0
   jtag_tap                  344         81       0
   mbist_controller          181         32       0

Four runs from an empty folder, made while the target was written, gave
the same table.

Failures seen
-------------

Each bad input below was tried in a copy of the build folder, and each
stopped make with exit 2.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Result
   * - The netlist of ``jtag_tap`` in place of ``mbist_controller``'s
     - ``[mbist_controller] netlist holds module "jtag_tap"``
   * - A netlist of ``mbist_controller`` with a port and no cell
     - ``[mbist_controller] netlist holds no cell``
   * - The target ``units/no_such_unit/size.txt``
     - ``[no_such_unit] no level holds this unit``
   * - Every cell excluded (``DONT_USE='*'``)
     - Synthesis of ``weight_store`` stopped with no cell to map to, and
       the tail of its log was printed
   * - A port list of ``jtag_tap`` without ``tck``, given to
       ``unit_sdc.py``
     - ``unit_sdc: jtag_tap has none of the clock ports clk, link_clk, tck``
       (exit 1)
   * - A missing port list, and a unit that the port list lacks
     - ``unit_sdc`` stops with the file's or the module's name (exit 1)

What the figures leave out
--------------------------

The figures count cells and flip-flops alone. The slack and area of the
unit runs were neither recorded nor judged. The whole period at every port
is generous for a unit whose ports face logic on the other side, and the
sums differ from the levels' counts because a level also optimizes across
the unit borders and adds its own logic. The specification's figures for a
half period outside every port (19,096 cells in ``mac_array`` and 13,856 in
``requantize``) have no setting in the target and were not repeated here.

The port read skips the RTL's assertions and reads the cells and macros
that the RTL instantiates as black boxes, since only the unit's ports are
used. A new module that several units share must be added to
``UNIT_SHARED`` in ``flow/units.mk``, or it would be synthesized as a unit
of its own.

The synthesis script was not changed, so the levels' own synthesis was not
run again. ``make -n`` of ``conv_partition-synth``, ``razorbill-synth`` and
``all`` printed the same commands with and without ``flow/units.mk``.
