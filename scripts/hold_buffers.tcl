# ============================================================================
# hold_buffers.tcl  Hold buffers of a database, by endpoint class
# ============================================================================

proc stop {message} {
  puts "ERROR: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {HOLD_ODB HOLD_LIBS HOLD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set odb_file $::env(HOLD_ODB)
if {![file exists $odb_file]} {
  stop "no database $odb_file"
}
foreach library $::env(HOLD_LIBS) {
  if {![file exists $library]} {
    stop "no library $library"
  }
}

# Without HOLD_MODE the database is only counted. With it, one mode and one
# corner are timed a session, because the lanes' views differ by corner.
set mode ""
if {[info exists ::env(HOLD_MODE)]} {
  set mode $::env(HOLD_MODE)
}
set corner "-"
if {$mode ne ""} {
  if {$mode ni {func shift}} {
    stop "HOLD_MODE must be func or shift, not $mode"
  }
  if {![info exists ::env(HOLD_CORNER)] || $::env(HOLD_CORNER) ni {fast slow}} {
    stop "HOLD_CORNER must be fast or slow"
  }
  set corner $::env(HOLD_CORNER)
  set sdc_file ""
  if {[info exists ::env(HOLD_SDC)] && $::env(HOLD_SDC) ne ""} {
    set sdc_file $::env(HOLD_SDC)
  } elseif {[info exists ::env(PROJECT_ROOT)]} {
    set sdc_file $::env(PROJECT_ROOT)/constraints/lashio_srp/$mode.sdc
  }
  if {$sdc_file eq "" || ![file exists $sdc_file]} {
    stop "no constraints file for $mode (set HOLD_SDC or PROJECT_ROOT)"
  }
  set spef_file [file join [file dirname $odb_file] 6_final.spef]
  if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    set spef_file $::env(HOLD_SPEF)
  }
  if {![file exists $spef_file]} {
    stop "no parasitics $spef_file"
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
set out [open $::env(HOLD_OUT) w]
puts $out [join [list design [$block getName] [file normalize $odb_file] $mode $corner] "\t"]

proc record {args} {
  puts $::out [join $args "\t"]
}

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------
# Hold buffers are the resizer's hold* cells, the route ECO's delay cells
# and the scan lockup latches. The threshold voltage is the last field of an
# ASAP7 cell name.
proc is_buffer {master} {
  return [regexp {^(BUF|HB[1-4]xp67)} [$master getName]]
}

proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    return macro
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    return fill
  }
  if {[regexp {^TAPCELL} $name]} {
    return tap
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    return hold_buffer
  }
  if {[regexp {_hold_eco_[0-9]+$} [$inst getName]]} {
    return hold_eco_buffer
  }
  if {[regexp {(^|/)scan_lockup_[0-9]+$} [$inst getName]]} {
    return lockup_latch
  }
  if {[regexp {^ICG} $name]} {
    return clock_gate
  }
  if {[$master isSequential]} {
    return flop
  }
  set output [lindex [$inst getITerms] end]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set clock [expr {[$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
  if {[is_buffer $master]} {
    return [expr {$clock ? "clock_buffer" : "buffer"}]
  }
  if {[regexp {^INV} $name]} {
    return [expr {$clock ? "clock_inverter" : "inverter"}]
  }
  if {[regexp {^TIE} $name]} {
    return tie
  }
  return logic
}

set kinds {fill 0 tap 0 macro 0}
set holds {}
foreach inst [$block getInsts] {
  set kind [cell_kind $inst]
  dict incr kinds $kind
  if {$kind in {hold_buffer hold_eco_buffer}} {
    lappend holds $inst
  }
  if {$kind ni {fill tap macro}} {
    set vt [lindex [split [[$inst getMaster] getName] _] end]
    dict incr vts [list $vt $kind]
  }
}
set total [llength [$block getInsts]]
set standard [expr {$total - [dict get $kinds fill] - [dict get $kinds tap] - [dict get $kinds macro]}]
record cells total $total
record cells standard $standard
dict for {kind count} $kinds {
  record cells $kind $count
}
dict for {key count} $vts {
  record vt {*}$key $count
}

# ----------------------------------------------------------------------------
# Endpoints behind each hold buffer
# ----------------------------------------------------------------------------
# The fanout is followed through every signal buffer, hold buffer or not,
# to the first pin that is not a buffer input
set is_hold {}
foreach inst $holds {
  dict set is_hold [$inst getName] 1
}

proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master getType] eq "BLOCK"} {
    if {[string match fakeram* [$master getName]]} {
      return sram
    }
    return lane
  }
  if {[$master isSequential]} {
    switch -- $pin {
      SI {return scan}
      D {return data}
      SE {return scan_enable}
    }
    return flop_other
  }
  return logic
}

proc fanout_endpoints {inst} {
  set found {}
  set queue [list $inst]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set net [[$current findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName] port]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_buffer [$load getMaster]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend queue $load
        continue
      }
      lappend found [list [endpoint_class $iterm] "[$load getName]/[[$iterm getMTerm] getName]" pin]
    }
  }
  return $found
}

set endpoints {}
foreach inst $holds {
  set classes {}
  foreach entry [fanout_endpoints $inst] {
    lassign $entry class name kind
    dict set classes $class 1
    dict set endpoints $name [list $class $kind]
  }
  record buffer [$inst getName] [[$inst getMaster] getName] \
    [expr {[dict size $classes] ? [join [lsort [dict keys $classes]] +] : "none"}]
}

if {$mode eq ""} {
  dict for {name info} $endpoints {
    record endpoint $name [lindex $info 0]
  }
  close $out
  puts "Counted [llength $holds] hold buffers, [dict size $endpoints] endpoints behind them"
  exit 0
}

# ----------------------------------------------------------------------------
# Timing of the mode and corner
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# shift mode the constant sits on the scan flops' SE pins instead, as in the
# flat timing check. The scan flops' hold checks carry no SE condition, so
# either mode times both SI and D.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name=~SDF*" *] -filter "lib_pin_name==SE"]
}
read_spef $spef_file

# Latency of the rising clock edge at a register's clock pin. The worst
# arrival of the pin itself would take the falling edge, half a period on.
proc clock_arrival {cell side} {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set found ""
    set paths [[lindex [$pin vertices] end] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
        continue
      }
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
      if {$found eq "" || ($side eq "min" ? $time < $found : $time > $found)} {
        set found $time
      }
    }
    $paths finish
    return $found
  }
  return ""
}

proc value {number} {
  if {$number eq ""} {
    return -
  }
  return [format %.2f $number]
}

proc timing_class {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [endpoint_class [sta::sta_to_db_pin $pin]]
}

# ----------------------------------------------------------------------------
# Worst hold path through the hold buffers, one per endpoint
# ----------------------------------------------------------------------------
# A buffer takes the path of the worst endpoint that it lies on. One search
# over every endpoint is much faster than one per buffer, which is left for the
# few buffers on no endpoint's worst path. The slack without the hold buffers
# takes off the delay of every hold buffer on the path, input to output.
set clocks {}
set outputs {}
foreach inst $holds {
  lappend outputs [get_pins -quiet "[$inst getName]/Y"]
}

proc path_record {end} {
  set endpoint [get_property $end endpoint]
  set removed 0.0
  set buffers {}
  set input_arrival ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    set name [[$db_pin getInst] getName]
    if {![dict exists $::is_hold $name]} {
      continue
    }
    set time [get_property $point arrival]
    if {[[$db_pin getMTerm] getName] eq "A"} {
      set input_arrival $time
    } elseif {$input_arrival ne ""} {
      set removed [expr {$removed + $time - $input_arrival}]
      set input_arrival ""
      lappend buffers $name
    }
  }

  set start [get_property $end startpoint]
  if {[$start is_top_level_port]} {
    set launcher [get_full_name $start]
    set master port
    set launch ""
  } else {
    set launch_cell [get_cells -of_objects $start]
    set launcher [get_full_name $launch_cell]
    set master [get_property $launch_cell ref_name]
    if {![dict exists $::clocks launch $launcher]} {
      dict set ::clocks launch $launcher [clock_arrival $launch_cell min]
    }
    set launch [dict get $::clocks launch $launcher]
  }
  set capture ""
  if {![$endpoint is_top_level_port]} {
    set capture_cell [get_cells -of_objects $endpoint]
    set capture_name [get_full_name $capture_cell]
    if {![dict exists $::clocks capture $capture_name]} {
      dict set ::clocks capture $capture_name [clock_arrival $capture_cell max]
    }
    set capture [dict get $::clocks capture $capture_name]
  }
  set fields [list [timing_class $endpoint] [get_full_name $endpoint] [value [get_property $end slack]] \
    [llength $buffers] [value $removed] $launcher $master [value $launch] [value $capture]]
  return [list [get_property $end slack] $buffers $fields]
}

set assigned {}
set ends [find_timing_paths -path_delay min -through $outputs -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach end $ends {
  lassign [path_record $end] slack buffers fields
  foreach name $buffers {
    if {![dict exists $assigned $name] || $slack < [lindex [dict get $assigned $name] 0]} {
      dict set assigned $name [list $slack $fields]
    }
  }
}
set searched [llength $ends]

set single 0
foreach inst $holds {
  set name [$inst getName]
  if {[dict exists $assigned $name]} {
    continue
  }
  incr single
  set end [find_timing_paths -path_delay min -through [get_pins -quiet "$name/Y"] \
    -group_path_count 1 -endpoint_path_count 1]
  if {$end eq ""} {
    dict set assigned $name [list "" {- - - - - - - - -}]
    continue
  }
  lassign [path_record $end] slack buffers fields
  dict set assigned $name [list $slack $fields]
}

foreach inst $holds {
  set name [$inst getName]
  record timed $name {*}[lindex [dict get $assigned $name] 1]
}
close $out
puts "Timed [llength $holds] hold buffers on $searched endpoints' worst paths and $single paths of their own,\
  $mode mode, $corner corner"
