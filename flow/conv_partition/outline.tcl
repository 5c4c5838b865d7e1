# Partition outline
#
# The partition is a 1.5:1 rectangle, long edge to the spine, at 62%
# utilization (standard cells, taps and macros over the core). The cell
# area is what synthesis gave plus what the later stages are known to add:
#   scan       every flip-flop grows to its scan twin (SDFH over DFFHQN)
#   hold       about five buffers on every macro input, which needs 50 ps of
#              hold at every corner
#   repair     10% of the logic for placement repair and the clock tree
# Taps are counted from the rows that the outline gives.
#
# The outline was frozen with the RTL, at what this estimate gave then, so
# that a small change in synthesis does not move every macro channel that
# routing was closed on. The estimate is still made and reported, and an
# estimate over 2% larger than the frozen core stops the floorplan.
set frozen_core {238.194 158.760}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.270
set utilization 0.62
set aspect 1.5
set margin 2.16

# Area of a master in square um
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDefUnits]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Cells of the netlist
set cell_area 0.0
set macro_area 0.0
set flops 0
set macro_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area [$master getName]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr macro_inputs
      }
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQN* [$master getName]]} {
      incr flops
    }
  }
}

# Growth of the later stages
set scan_growth [expr {$flops * ([master_area SDFHx1_ASAP7_75t_L] - [master_area DFFHQNx1_ASAP7_75t_L])}]
set hold_growth [expr {$macro_inputs * 5 * [master_area BUFx2_ASAP7_75t_L]}]
set repair_growth [expr {0.10 * $cell_area}]
set final_cells [expr {$cell_area + $scan_growth + $hold_growth + $repair_growth}]

# Core at the target utilization, less the taps' share, which the taps of a
# first estimate of the outline give
set tap_area [master_area TAPCELL_ASAP7_75t_L]
set core_area [expr {($final_cells + $macro_area) / $utilization}]
set height [expr {sqrt($core_area / $aspect)}]
set width [expr {$aspect * $height}]
set taps [expr {($height / $row_height) * (2 + $width / 25.0)}]
set core_area [expr {($final_cells + $macro_area + $taps * $tap_area) / $utilization}]

# Snap to whole rows and sites
set rows [expr {int(ceil(sqrt($core_area / $aspect) / $row_height))}]
set height [expr {$rows * $row_height}]
set sites [expr {int(ceil($aspect * $height / $site_width))}]
set width [expr {$sites * $site_width}]

# The frozen outline, checked against the estimate
lassign $frozen_core frozen_width frozen_height
if {$width * $height > 1.02 * $frozen_width * $frozen_height} {
  error [format "outline: the estimate of %.3f x %.3f um is over 2%% larger than the frozen core of %.3f x %.3f um" \
    $width $height $frozen_width $frozen_height]
}
set estimate [format "%.3f x %.3f" $width $height]
set width $frozen_width
set height $frozen_height

set report [open $reports/2_floorplan_outline.txt w]
foreach {name value} [list \
    "synthesized cells (um2)" [format %.1f $cell_area] \
    "flip-flops" $flops \
    "scan growth (um2)" [format %.1f $scan_growth] \
    "macro inputs" $macro_inputs \
    "hold buffers (um2)" [format %.1f $hold_growth] \
    "repair and tree (um2)" [format %.1f $repair_growth] \
    "expected cells (um2)" [format %.1f $final_cells] \
    "macros (um2)" [format %.1f $macro_area] \
    "taps (estimate)" [format %.0f $taps] \
    "core estimate (um)" $estimate \
    "core, frozen (um)" [format "%.3f x %.3f" $width $height] \
    "die (um)" [format "%.3f x %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]] {
  puts $report [format "%-26s %s" $name $value]
  puts [format "outline: %-26s %s" $name $value]
}
close $report

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
