# ============================================================================
# pre_global_route.tcl  Global route hook of lashio_srp
# ============================================================================

source $::env(PROJECT_ROOT)/flow/lib/hold_cells.tcl

# The request inputs cross the central channel, and the repairs before
# routing can leave a buffer tree that runs past a load and back. At the
# 1.4 GHz grade req_valid ran from its port 109 um east and 50 um back west
# to the request clock gate. The repair at this step then gave up on it. So
# before that setup repair, the repeaters on each failing path from an input
# port are taken out, and the repair buffers those nets again on their
# global routes. The port's own input buffer and the hold buffers stay.
proc ::unbuffer_port_paths {} {
  set names {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max 0] {
    if {![[get_property $path_end startpoint] is_top_level_port]} {
      continue
    }
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {[string match {BUF*} [get_property $inst ref_name]] && ![regexp {^(input|hold)} $name]} {
        lappend names $name
      }
    }
  }

  # An empty list would strip every buffer, the clock tree too
  set names [lsort -unique $names]
  utl::info FLW 947 "[llength $names] repeaters taken off failing input port paths"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
}

if {[info procs ::hold_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::hold_repair_timing_helper
}

# A net that loses its repeaters can exceed the slew limit, which the
# setup repair does not mend, so the design repair runs again first
proc ::repair_timing_helper {args} {
  if {"-hold" ni $args} {
    ::unbuffer_port_paths
    repair_design_helper
  }
  ::hold_repair_timing_helper {*}$args
}
