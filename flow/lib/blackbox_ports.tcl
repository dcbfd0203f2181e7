# ============================================================================
# blackbox_ports.tcl  Parameters taken off black-box instances
# ============================================================================

# A black box keeps its RTL parameters on each instance, and OpenROAD's
# netlist reader stops at an instance with parameter values. The hardened
# block is built from its RTL defaults, so the values carry nothing.
foreach module $::env(SYNTH_BLACKBOXES) {
  set text [tee -q -s result.string dump t:$module]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+) } $text] {
    if {$name ni $names} {
      lappend names $name
    }
  }
  foreach name $names {
    setparam -unset $name t:$module
  }
  puts "Black box $module: parameters $names taken off its instances"
}
