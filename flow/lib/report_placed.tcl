# ============================================================================
# report_placed.tcl  Placed timing, size and threshold mix of a block
# ============================================================================

# Timing is reported in the functional mode at the slow corner, with scan
# flops, clock gates, derates and uncertainty as sign-off reads them
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

source $::env(BLOCK_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/$::env(PLACED_STAGE).odb
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set cells 0
set cell_area 0.0
set macro_area 0.0
set flavors {L 0 R 0 SL 0}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match {TAPCELL*} $name] || [string match {FILL*} $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    dict incr flavors $flavor
  }
  if {[string match {SDF*} $name]} {
    incr scan_flops
  } elseif {[string match {DFF*} $name]} {
    incr plain_flops
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

puts "placed stage        $::env(PLACED_STAGE)"
puts [format "cells               %d" $cells]
puts [format "cell area           %.1f um2" $cell_area]
puts [format "macro area          %.1f um2" $macro_area]
puts [format "core area           %.1f um2" $core_area]
puts [format "utilization         %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "scan flops          %d" $scan_flops]
puts [format "plain flops         %d" $plain_flops]
dict for {flavor count} $flavors {
  puts [format "%-19s %d (%.1f %%)" "cells $flavor" $count [expr {100.0 * $count / max($cells, 1)}]]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# An unconstrained endpoint, an unclocked register or a loop fails the run
set setup_report $::env(REPORTS_DIR)/3_check_setup.txt
check_setup -verbose > $setup_report
set channel [open $setup_report]
set problems [string trim [read $channel]]
close $channel
if {$problems ne ""} {
  puts $problems
}

# ----------------------------------------------------------------------------
# Setup at the slow corner
# ----------------------------------------------------------------------------
set slow [sta::find_scene slow]
puts [format "setup WNS slow      %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
puts [format "setup TNS slow      %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay max -scenes slow -from [all_registers] -to [all_registers] \
  -group_path_count 10 -sort_by_slack -format end -digits 1

# Stages of interest
foreach pattern $::design::timing_focus {
  puts "Worst path into $pattern"
  report_checks -path_delay max -scenes slow -to [get_cells $pattern] -fields {slew cap fanout} -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {$problems ne ""} {
  utl::error FLW 950 "check_setup found problems, listed in $setup_report"
}
