# ============================================================================
# hold_shift.tcl  Hold slack of every endpoint at one stage and corner
# ============================================================================

proc stop {message} {
  puts "ERROR: $message"
  exit 1
}

proc file_text {path} {
  set channel [open $path]
  set text [string trim [read $channel]]
  close $channel
  return $text
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {FLOW_HOME HOLD_ODB HOLD_LIBS HOLD_OUT HOLD_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set odb_file $::env(HOLD_ODB)
if {![file exists $odb_file]} {
  stop "no database $odb_file"
}
set corner $::env(HOLD_CORNER)
if {$corner ni {fast slow}} {
  stop "HOLD_CORNER must be fast or slow, not $corner"
}

# Libraries of another corner would be timed in this one's place, because
# the session has a single corner
set other [dict get {fast {_SS_ _TT_ _slow _typ} slow {_FF_ _TT_ _fast _typ}} $corner]
foreach library $::env(HOLD_LIBS) {
  if {![file exists $library]} {
    stop "no library $library"
  }
  foreach tag $other {
    if {[string first $tag [file tail $library]] >= 0} {
      stop "library $library is not of the $corner corner"
    }
  }
}

set base [file dirname [file normalize $odb_file]]
set stage [file rootname [file tail $odb_file]]
switch -glob $stage {
  4_* {set parasitics placement}
  5_1_* {set parasitics global_route}
  6_* {set parasitics spef}
  default {stop "no parasitics known for stage $stage"}
}
if {$parasitics eq "spef"} {
  set spef_file $base/6_final.spef
  if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    set spef_file $::env(HOLD_SPEF)
  }
  if {![file exists $spef_file]} {
    stop "no parasitics $spef_file"
  }
}

# The grade's period is taken from the build when the caller gives none. A
# period that disagrees with the build would time the wrong grade.
set period_file $base/clock_period.txt
if {![info exists ::env(CORE_PERIOD)] || $::env(CORE_PERIOD) eq ""} {
  if {![file exists $period_file]} {
    stop "CORE_PERIOD is not set and $period_file is missing"
  }
  set ::env(CORE_PERIOD) [file_text $period_file]
}
if {[file exists $period_file]} {
  set built [file_text $period_file]
  if {$built != $::env(CORE_PERIOD)} {
    stop "CORE_PERIOD $::env(CORE_PERIOD) differs from the build's $built ps"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach library $::env(HOLD_LIBS) {
  read_liberty $library
}
read_db $odb_file
set block [ord::get_db_block]
set design [$block getName]

set sdc_file ""
if {[info exists ::env(HOLD_SDC)] && $::env(HOLD_SDC) ne ""} {
  set sdc_file $::env(HOLD_SDC)
} elseif {[info exists ::env(PROJECT_ROOT)]} {
  set sdc_file $::env(PROJECT_ROOT)/constraints/$design/flow.sdc
}
if {$sdc_file eq "" || ![file exists $sdc_file]} {
  stop "no constraints file for $design (set HOLD_SDC or PROJECT_ROOT)"
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# Parasitics come before the SDC, as in sign-off, because the port budgets
# take their reference register from the clock arrivals at read time. The
# placement estimate is made again once the SDC has named the clock nets,
# which take the M5 figures of the clock tree stage.
set started [clock milliseconds]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    # The global routes are stored in the database as guides, which the
    # estimate reads without routing again
    estimate_parasitics -global_routing
  }
  spef {
    read_spef $spef_file
  }
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Endpoint classes
# ----------------------------------------------------------------------------
proc endpoint_class {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  set name [[$iterm getMTerm] getName]
  if {[$master getType] eq "BLOCK"} {
    if {[string match fakeram* [$master getName]]} {
      return sram
    }
    return lane
  }
  if {[$master isSequential]} {
    if {$name eq "SI" && [string match SDF* [$master getName]]} {
      return scan
    }
    if {$name eq "D"} {
      return data
    }
  }
  return other
}

# ----------------------------------------------------------------------------
# Route ECO cells
# ----------------------------------------------------------------------------
# A path through a delay buffer of the route ECO, or clocked through one of
# its clock buffers, changed in the netlist as well as in its parasitics. It
# is marked, so that its shift can be kept apart.
set eco_cells {}
foreach inst [$block getInsts] {
  if {[regexp {_(clock_eco|hold_eco_[0-9]+)$} [$inst getName]]} {
    dict set eco_cells [$inst getName] 1
  }
}

proc clock_driver {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin]] {
    if {![get_property $clock_pin is_clock]} {
      continue
    }
    set net [[sta::sta_to_db_pin $clock_pin] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [[$iterm getInst] getName]
      }
    }
  }
  return ""
}

proc eco_path {end} {
  if {![dict size $::eco_cells]} {
    return 0
  }
  foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
    if {[dict exists $::eco_cells [clock_driver $pin]]} {
      return 1
    }
  }
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port]
        && [dict exists $::eco_cells [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Worst hold path of every endpoint
# ----------------------------------------------------------------------------
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set ends [find_timing_paths -path_delay min -group_path_count 100000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30]

set records {}
foreach end $ends {
  set pin [get_property $end endpoint]
  set name [get_full_name $pin]
  set slack [get_property $end slack]
  if {[dict exists $records $name]} {
    if {$slack >= [lindex [dict get $records $name] 1]} {
      continue
    }
  }
  dict set records $name [list [endpoint_class $pin] $slack [eco_path $end]]
}

# Every endpoint with a finite hold slack must have its path, or the search
# was cut short
set timed 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || !(abs($slack) < 1e20)} {
    continue
  }
  incr timed
  if {![dict exists $records [get_full_name $pin]]} {
    stop "no hold path found to [get_full_name $pin]"
  }
}
if {$timed != [dict size $records]} {
  stop "$timed endpoints have a hold slack, but [dict size $records] paths were found"
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
# The closing line carries the count, so that a cut file is caught
set out [open $::env(HOLD_OUT) w]
puts $out [join [list design $design [file normalize $odb_file] $stage $corner $parasitics] "\t"]
puts $out [join [list constraints [file normalize $sdc_file] $::env(CORE_PERIOD)] "\t"]
puts $out [format "setup\t%.2f" $setup_slack]
puts $out [format "hold\t%.2f" $hold_slack]
dict for {name entry} $records {
  lassign $entry class slack eco
  puts $out [format "endpoint\t%s\t%s\t%.3f\t%d" $class $name $slack $eco]
}
puts $out [join [list end [dict size $records]] "\t"]
close $out
puts [format "Recorded %d hold endpoints of %s %s at the %s corner in %.0f s, setup %.2f ps, hold %.2f ps,\
  %d route ECO cells" [dict size $records] $design $stage $corner $seconds $setup_slack $hold_slack \
  [dict size $eco_cells]]
