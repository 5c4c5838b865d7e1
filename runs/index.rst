Runs
====

Each row is a run that decided something. Slack is the worst at the slow
corner (SS, 0.63 V, 100 C) over the four modes, with ideal clocks at
placement. Area is the standard-cell area that the placer reports, without
macros and partitions. Overflow and DRC count are blank until a run reaches
global and detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 12 9 7 8 9 7 16

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - R01
     - conv_partition
     - 2d017ab
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 4,940
   * - R02
     - conv_partition
     - f832d48
     - placement
     - +31.6
     - 0
     - -7.7
     - 
     - 
     - 5,533
   * - R03
     - razorbill
     - f832d48
     - placement
     - +57.2
     - 0
     - +33.0
     - 
     - 
     - 5,354

   * - R04
     - both
     - fc1409c
     - placement
     - +31.6 / +57.2
     - 0
     - -7.7 / +33.0
     - 
     - 
     - 5,533 / 5,354

   * - R05
     - conv_partition
     - 4d9b159
     - global route (refused)
     - +12.4
     - 0
     - +8.0
     - 68 edges
     - 
     - 22,949 with macros

   * - R06
     - conv_partition
     - b31d166
     - final (GDS, views)
     - +13.9
     - 0
     - +9.7
     - 3 / 0
     - 0
     - 22,896.5 with macros
   * - R07
     - razorbill
     - b31d166
     - final (GDS, views)
     - +23.5
     - 0
     - +10.8
     - 3 / 0
     - 0
     - 178,590.8 with partitions and macros
   * - R08
     - both
     - bfbcffc
     - sign-off runs
     - +18.9 / +60.3
     - 0
     - +9.6 / +10.4
     - 0 / 0 (top)
     - 0
     - 
   * - R09
     - razorbill
     - 808592e
     - sign-off run
     - +10.7
     - 0
     - +11.1
     - 3 / 0
     - 0
     - 178,416.4 with partitions and macros
   * - R10
     - razorbill
     - d745eae
     - sign-off run (PASS)
     - +10.7
     - 0
     - +11.1
     - 3 / 0
     - 0
     - 178,416.4 with partitions and macros
   * - R11
     - both
     - 0d1817d
     - clean-clone CI through detailed routing
     - +18.9 / +12.0
     - 0
     - +9.6 / +11.4
     - 3 / 3 (reduced capacity)
     - 0 / 0
     - 22,896.5 / 178,416.4
   * - R12
     - both
     - b0dce16
     - sign-off runs on the R11 build (PASS)
     - +18.9 / +10.7
     - 0
     - +9.6 / +11.1
     - 3 / 3 (reduced capacity)
     - 0 / 0
     - 22,896.5 / 178,416.4
   * - R16
     - razorbill
     - 43881f3
     - sign-off run at the 62% outline, first grid (FAIL: drop, VSS 1.64%)
     - +31.8 (flow)
     - 0
     - +10.9 (flow)
     - 1 (reduced capacity)
     - 0
     - (62,154 cells; area not read)
   * - R16
     - both
     - b456777
     - make signoff at the 62% outline (PASS)
     - +32.2 / +41.7
     - 0
     - +6.0 / +9.9
     - 0 / 1 (reduced capacity)
     - 0 / 0
     - 22,886.1 / 174,822.0
   * - R17
     - both
     - b906e1b
     - clean-clone CI in three lanes
     - +27.8 / +40.3 (flow)
     - 0
     - +6.3 / +10.1 (flow)
     - 0 / 1 (reduced capacity)
     - 0 / 0
     - 22,886.1 / 174,822.0
   * - R18
     - both
     - 2eb12e1
     - make signoff with the release bars, release 1.0 (PASS)
     - +32.2 / +41.7
     - 0
     - +6.0 / +9.9
     - 0 / 1 (reduced capacity)
     - 0 / 0
     - 22,886.1 / 174,822.0
   * - R19
     - both
     - 2eb12e1
     - clean-clone CI of the release commit
     - +27.8 / +40.3 (flow)
     - 0
     - +6.3 / +10.1 (flow)
     - 0 / 1 (reduced capacity)
     - 0 / 0
     - 22,886.1 / 174,822.0
   * - R20
     - razorbill
     - 0c09769
     - top laid out again, project checks, recorded sign-off checks
     - +31.2 (flow +22.9)
     - 0
     - +5.9 (flow +5.4)
     - 3 / 0
     - 0
     - 174,757.0
   * - R21
     - both
     - c7a881d
     - make signoff with the release bars, release 1.1 (PASS)
     - +32.2 / +31.2
     - 0
     - +6.0 / +5.9
     - 0 / 3 (reduced capacity)
     - 0 / 0
     - 22,886.1 / 174,757.0
   * - R22
     - both
     - c7a881d
     - clean-clone CI of the release 1.1 commit
     - +27.8 / +22.9 (flow)
     - 0
     - +6.3 / +5.4 (flow)
     - 0 / 3 (reduced capacity)
     - 0 / 0
     - 22,886.1 / 174,757.0

From R06 on, slack is on extracted wires after routing, hold at FF, and
overflow counts gcell edges over the reduced and over the full capacity.

Records:

- `R01: first synthesis and the lane count <r01_first_synthesis.rst>`_
- `R02 and R03: placement of both levels <r02_placement.rst>`_
- `R04: the CI run from a clean clone <r04_ci_clone.rst>`_
- `R05: the partition's clock tree and global route <r05_partition_back_end.rst>`_
- `R06: both levels routed <r06_routed_levels.rst>`_
- `R07: the top's back end <r07_top_back_end.rst>`_
- `R08: the sign-off runs, flat timing and the final-netlist checks <r08_signoff.rst>`_
- `R09: the top's supply grid and its drop <r09_top_grid.rst>`_
- `R10: the top signed off, and its bench on the final netlists <r10_top_signoff.rst>`_
- `R11: the CI run from a clean clone on a new machine <r11_ci_new_machine.rst>`_
- `R12: both levels' whole sign-off runs on the clean-clone build <r12_whole_signoff_clean_build.rst>`_
- `R13: timing views for the shift mode, checked against flat timing <r13_shift_views.rst>`_
- `R14: one try of stuck-at pattern generation on the partition <r14_atpg.rst>`_
- `R15: unit sizes at synthesis from the repository <r15_unit_sizes.rst>`_
- `R16: the outline at 62%, power on the densest window, the top's M7 pairs, and make signoff <r16_outline_closure.rst>`_
- `R17: the CI run in three lanes from a clean clone <r17_ci_lanes.rst>`_
- `R18: release 1.0, make signoff with the release bars <r18_release.rst>`_
- `R19: the CI run from a clean clone of the release commit <r19_ci_release.rst>`_
- `R20: the top laid out again with the mended memory test controller <r20_top_relaid.rst>`_
- `R21: release 1.1, make signoff with the release bars <r21_release.rst>`_
- `R22: the CI run from a clean clone of the release 1.1 commit <r22_ci_release.rst>`_
- `Sign-off report excerpts <signoff_excerpts.rst>`_
