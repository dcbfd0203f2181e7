# ============================================================================
# flat_timing.tcl  Flat timing of lashio_srp with its four lanes
# ============================================================================

set check "flat_timing"
proc finish {passed detail} {
  puts "CHECK $::check [expr {$passed ? "PASS" : "FAIL"}] $detail"
  exit [expr {$passed ? 0 : 1}]
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_DIR FLAT_LIBS PROJECT_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    finish 0 "cannot run: $name is not set"
  }
}

# One mode and one corner a session, the slow one for setup and the fast
# one for hold, because several corners in one session mix their latencies
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check "flat_timing_${mode}_$corner"
set folder $::env(FLAT_DIR)
array set side {slow max fast min}
array set kind {slow setup fast hold}
if {![info exists side($corner)]} {
  finish 0 "cannot run: unknown corner $corner"
}

set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
foreach file {srp_lane.v lashio_srp.v srp_lane.spef lashio_srp.spef srp_lane.chains lashio_srp.chains} {
  if {![file exists $folder/$file]} {
    finish 0 "cannot run: $folder/$file is missing"
  }
}

# Parasitics source of each level, from its chain file header
set sources {}
foreach level {srp_lane lashio_srp} {
  set handle [open $folder/$level.chains]
  set header [read $handle 400]
  close $handle
  if {![regexp -line {^parasitics (.+)$} $header -> source]} {
    finish 0 "cannot run: $level.chains has no parasitics line"
  }
  dict set sources $level $source
}
set estimate [expr {"placement estimate" in [dict values $sources]}]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $folder/srp_lane.v
read_verilog $folder/lashio_srp.v
link_design lashio_srp
foreach lane $lanes {
  if {[get_cells -quiet $lane] eq ""} {
    finish 0 "cannot run: $lane is not in the top netlist"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A routed layout has its tree, so the SDC propagates the clocks and takes
# the port budgets from the mean arrival. A placed one is timed with ideal
# clocks.
if {!$estimate} {
  set ::clock_tree_built 1
}
set sdc $::env(PROJECT_ROOT)/constraints/lashio_srp/$mode.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set sdc $::env(FLAT_SDC)
}
if {![file exists $sdc]} {
  finish 0 "cannot run: no $sdc"
}
read_sdc $sdc
if {!$estimate} {
  set_propagated_clock [all_clocks]
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# leaves the registers behind the clock gates untimed in shift mode. The
# constant is moved from the scan_en port to the SE pins of the scan flops,
# so the chains still shift and the gates pass the clock.
set scan_flops [get_cells -hierarchical -filter "ref_name=~SDF*"]
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name==SE"]
}

# The lanes' SRAMs have a typical view only and take the doubled derate that
# the lane's own SDC gives them, which the top's SDC does not name
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The SPEF is read after the SDC, because OpenSTA times a port load set after
# the SPEF wrongly, and each file is read once, because a second read with
# -path adds to the first. The mean clock arrival of a routed layout is then
# taken without wires, which can move the reference register of the port
# budgets but not the paths inside.
read_spef $folder/lashio_srp.spef
foreach lane $lanes {
  read_spef -path $lane $folder/srp_lane.spef
}

# Outputs that drive nothing need no parasitics. The spare ties' nets share
# the tie cell's name, which the SPEF reader takes for a pin, so spares are
# left out too.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $annotation "\n"] {
  set pin [string trim $line]
  if {![regexp {^\S+/\S+$} $pin] || [string match {*spare*} $pin]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
    lappend unannotated $pin
  }
}
if {[llength $unannotated]} {
  finish 0 "cannot run: [llength $unannotated] driver pins without parasitics, first [lindex $unannotated 0]"
}

# ----------------------------------------------------------------------------
# Slack by level
# ----------------------------------------------------------------------------
set delay $side($corner)
set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
set summary {}
foreach level {top lane} {
  dict set summary $level [dict create worst "" total 0.0 failing 0 endpoints 0 first ""]
}
# Failing endpoints with their start points, for sorting by class
set failing_handle [open $folder/${mode}_$corner.failing w]
set untimed {}
foreach flop $scan_flops {
  dict set untimed [get_full_name $flop] 1
}
foreach path $paths {
  set endpoint [get_full_name [$path pin]]
  dict unset untimed [regsub {/[^/]+$} $endpoint {}]
  set level [expr {[regexp {^u_lane[0-3]/} $endpoint] ? "lane" : "top"}]
  set slack [sta::time_sta_ui [$path slack]]
  dict with summary $level {
    incr endpoints
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set first $endpoint
    }
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
      puts $failing_handle [format "%.1f\t%s\t%s" $slack $endpoint \
        [get_full_name [get_property $path startpoint]]]
    }
  }
}
close $failing_handle

set passed 1
set parts {}
if {[dict size $untimed]} {
  set passed 0
  lappend parts "[dict size $untimed] scan flops untimed, first [lindex [dict keys $untimed] 0]"
}
foreach level {top lane} {
  dict with summary $level {
    if {$endpoints == 0} {
      set passed 0
      lappend parts "$level: no timed endpoint"
      continue
    }
    if {$worst < 0} {
      set passed 0
    }
    lappend parts [format "%s WNS %.1f ps TNS %.1f ps %d of %d failing (worst at %s)" \
      $level $worst $total $failing $endpoints $first]
  }
}
report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded > $folder/${mode}_$corner.paths
set label [expr {$estimate ? "placed estimate with ideal clocks and estimated wires" : "final layout, extracted, propagated clocks"}]
finish $passed "$kind($corner): [join $parts {; }]; $label"
