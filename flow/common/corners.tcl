# Layout session with several corners

# Name the corners before any library is read. CORNERS narrows the set, as
# for the timing views, which are written with one corner loaded.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss tt ff"}]
define_corners {*}$corners
set corner_liberty [dict create ss $::env(LIBERTY) tt $::env(LIBERTY_TT) ff $::env(LIBERTY_FF)]
foreach corner $corners {
  foreach file [dict get $corner_liberty $corner] {
    read_liberty -corner $corner $file
  }
}

# The shared set-up then reads the LEF alone
set ::env(LIBERTY) {}
source flow/common/session.tcl

# Read the constraints of every repair mode, the flow mode first, into
# scenes of their own. The flow mode's scenes are the corners, and each
# further mode is timed at the slow and the fast corner, where its setup and
# hold bind.
proc read_repair_constraints {} {
  set ::clock_tree_built 1
  set ::scenes $::corners
  foreach mode $::env(REPAIR_MODES) {
    read_sdc -mode $mode constraints/$::level/$mode.sdc
    if {"constraints/$::level/$mode.sdc" eq $::env(FLOW_SDC)} continue
    foreach corner {ss ff} {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_liberty $corner]
      lappend ::scenes ${mode}_$corner
    }
  }
  source $::platform/setRC.tcl
  set_dont_use $::env(DONT_USE)
}
