# ============================================================================
# report_stage.tcl  Timing, clock tree and size of a built stage
# ============================================================================

# REPORT_STAGE names the database. Parasitics follow the stage: placement
# estimates after the tree, global routes after global routing, and
# extraction once the block is routed, read once for each corner.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

switch -glob $stage {
  4_* {
    set parasitics placement
    estimate_parasitics -placement
  }
  5_1_* {
    set parasitics "global routes"
    estimate_parasitics -global_routing
  }
  default {
    set parasitics extracted
    set spef $::env(RESULTS_DIR)/${stage}_report.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach scene {slow fast} {
      read_spef -corner $scene $spef
    }
  }
}

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------
set cells 0
set cell_area 0.0
set macro_area 0.0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match {BUF*} $name]} {
    incr buffers
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

puts "stage               $stage"
puts "parasitics          $parasitics"
puts [format "cells               %d" $cells]
puts [format "buffers             %d" $buffers]
puts [format "cell area           %.1f um2" $cell_area]
puts [format "macro area          %.1f um2" $macro_area]
puts [format "utilization         %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------
foreach scene {slow fast} {
  set handle [sta::find_scene $scene]
  foreach {side label} {max setup min hold} {
    puts [format "%-5s WNS %-9s %.1f ps" $label $scene \
      [sta::time_sta_ui [sta::worst_slack_scene $handle $side]]]
    puts [format "%-5s TNS %-9s %.1f ps" $label $scene \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle $side]]]
  }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Insertion delay at each register clock pin, midway between early and late,
# as the port budgets count it. Macro clock pins are listed apart.
set macro_masters [::clock_arrival::macros]
set register_pins [::clock_arrival::latencies $macro_masters]
set all_pins [::clock_arrival::latencies]

dict for {clock pins} $all_pins {
  foreach scene {slow fast} {
    set registers {}
    set macros {}
    dict for {pin corners} $pins {
      if {![dict exists $corners $scene]} {
        continue
      }
      set value [sta::time_sta_ui [dict get $corners $scene]]
      if {[dict exists $register_pins $clock $pin]} {
        lappend registers $value
      } else {
        lappend macros $value
      }
    }
    if {![llength $registers]} {
      continue
    }
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts [format "clock %-7s %-4s  insertion %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps, %d registers" \
      $clock $scene $low $mean $high [expr {$high - $low}] [llength $registers]]
    if {[llength $macros]} {
      puts [format "clock %-7s %-4s  macro clock pins %.1f to %.1f ps, %d pins" \
        $clock $scene [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros] [llength $macros]]
    }
  }
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
report_checks -path_delay max -scenes slow -group_path_count 3 -sort_by_slack \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -sort_by_slack -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
