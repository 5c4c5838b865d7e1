# Partition outline

# Frozen core, checked below against the estimate
set frozen_core {237.924 155.250}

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

# Cells and macros of the netlist
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area [$master getName]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {[$master getWidth] / double($dbu)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Grow the synthesized cells by what scan, the clock tree, repair, hold
# buffers and taps added to the frozen design in R06: 6,042.7 um2 of final
# cells and taps over 4,959.1 um2 from synthesis
set growth 1.2185
set final_cells [expr {$growth * $cell_area}]
set core_area [expr {($final_cells + $macro_area) / $utilization}]

# The macro row needs the twelve macros and the six channels of macros.tcl
# (317 steps of 0.432 um among them), so the core is at least that wide
set grid 0.432
set row_width [expr {(5 * ceil($macro_width / $grid - 1e-6) + 317) * $grid + $macro_width}]
set width [expr {max(sqrt($aspect * $core_area), $row_width)}]

# Snap to whole sites and rows
set sites [expr {int(ceil($width / $site_width - 1e-6))}]
set width [expr {$sites * $site_width}]
set rows [expr {int(round($core_area / $width / $row_height))}]
set height [expr {$rows * $row_height}]
if {abs($width / $height - $aspect) > 0.05} {
  error [format "outline: a core of %.3f x %.3f um is %.3f:1, more than 0.05 from %.1f:1" $width $height [expr {$width / $height}] $aspect]
}

# Keep the frozen outline unless the estimate has moved by over 1%
lassign $frozen_core frozen_width frozen_height
set change [expr {$width * $height / ($frozen_width * $frozen_height) - 1.0}]
if {abs($change) > 0.01} {
  error [format "outline: the estimate of %.3f x %.3f um is %+.1f%% from the frozen core of %.3f x %.3f um" \
    $width $height [expr {100 * $change}] $frozen_width $frozen_height]
}
set estimate [format "%.3f x %.3f" $width $height]
set width $frozen_width
set height $frozen_height

set report [open $reports/2_floorplan_outline.txt w]
foreach {name value} [list \
    "synthesized cells (um2)" [format %.1f $cell_area] \
    "growth" $growth \
    "expected cells (um2)" [format %.1f $final_cells] \
    "macros (um2)" [format %.1f $macro_area] \
    "macro row (um)" [format %.3f $row_width] \
    "core estimate (um)" $estimate \
    "core, frozen (um)" [format "%.3f x %.3f" $width $height] \
    "aspect" [format %.3f [expr {$width / $height}]] \
    "expected utilization" [format %.1f%% [expr {100 * ($final_cells + $macro_area) / ($width * $height)}]] \
    "die (um)" [format "%.3f x %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]] {
  puts $report [format "%-26s %s" $name $value]
  puts [format "outline: %-26s %s" $name $value]
}
close $report

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
