# ============================================================================
# hold_cells.tcl  Delay cells freed for hold repair alone
# ============================================================================

# The platform's *xp* dont-use pattern also bars ASAP7's HB1xp67 to HB4xp67
# delay cells, one of which gives about 40 ps of hold at the fast corner for
# the area of 2.7 hold buffers. Timing repair is split so that only its hold
# pass may use them: synthesis, setup repair and the clock tree keep the
# pattern. The flow's global route step calls the same procedure, so this
# file replaces it for that step as well.
set ::hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

if {[info procs ::stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::stock_repair_timing_helper
}

proc ::repair_timing_helper {args} {
  if {"-setup" in $args || "-hold" in $args} {
    ::stock_repair_timing_helper {*}$args
    return
  }
  ::stock_repair_timing_helper -setup {*}$args
  unset_dont_use $::hold_cells
  ::stock_repair_timing_helper -hold {*}$args
  set_dont_use $::hold_cells
}
