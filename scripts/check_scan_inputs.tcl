# ============================================================================
# check_scan_inputs.tcl  Scan inputs reach only scan data pins
# ============================================================================

foreach name {CHECK_ODB CHECK_NAME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CHECK scan_inputs FAIL cannot run: $name is not set"
    exit 1
  }
}
set check $::env(CHECK_NAME)
if {![file exists $::env(CHECK_ODB)]} {
  puts "CHECK $check FAIL cannot run: no database $::env(CHECK_ODB)"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Buffers and the hold passes' delay cells pass a scan input on unchanged
proc is_repeater {cell} {
  return [regexp {^(BUF|HB[1-4]xp67_)} $cell]
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# ----------------------------------------------------------------------------
# Enables
# ----------------------------------------------------------------------------
# A scan flop's SE pin, or a lane's scan_en pin, must be driven from the
# scan_en port through repeaters alone
proc enable_source {iterm} {
  set net [$iterm getNet]
  set seen {}
  while {![dict exists $seen $net]} {
    dict set seen $net 1
    if {$net eq "NULL"} {
      return "unconnected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set pin [driver_pin $net]
    if {$pin eq "NULL"} {
      return "undriven net [$net getName]"
    }
    set inst [$pin getInst]
    set cell [[$inst getMaster] getName]
    if {![is_repeater $cell]} {
      return "[$inst getName] ($cell)"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "a loop of repeaters"
}

# ----------------------------------------------------------------------------
# Fan-out of each scan input
# ----------------------------------------------------------------------------
set faults {}
set inputs 0
set flops {}
set block_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![string match {scan_in*} [$bterm getName]]} {
    continue
  }
  incr inputs
  set port [$bterm getName]
  set queue [list [$bterm getNet]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      lappend faults "$port: unconnected net"
      continue
    }
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach other [$net getBTerms] {
      if {[$other getIoType] ne "INPUT"} {
        lappend faults "$port: reaches port [$other getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      set pin [[$iterm getMTerm] getName]
      set lockup [string match {scan_lockup_*} [lindex [split [$inst getName] /] end]]
      if {[is_repeater $cell] && $pin eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {$lockup && [string match {DLLx1_*} $cell] && $pin eq "D"} {
        lappend queue [[$inst findITerm Q] getNet]
      } elseif {[string match {SDF*} $cell] && $pin eq "SI"} {
        dict set flops [$inst getName] [$inst findITerm SE]
      } elseif {[$master getType] eq "BLOCK" && [string match {scan_in*} $pin]} {
        dict set block_pins "[$inst getName]/$pin" [$inst findITerm scan_en]
      } else {
        lappend faults "$port: reaches [$inst getName]/$pin ($cell)"
      }
    }
  }
}

if {$inputs == 0} {
  puts "CHECK $check FAIL cannot run: [$block getName] has no scan input"
  exit 1
}

dict for {name enable} [dict merge $flops $block_pins] {
  if {$enable eq "NULL"} {
    lappend faults "$name: no enable pin"
    continue
  }
  set source [enable_source $enable]
  if {$source ne "scan_en"} {
    lappend faults "$name: enable driven by $source"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach fault [lrange $faults 0 19] {
  puts "FAIL  $fault"
}
set summary "[$block getName]: $inputs scan inputs reach [dict size $flops] scan flops and [dict size $block_pins] partition scan pins"
if {[llength $faults]} {
  puts "CHECK $check FAIL $summary, [llength $faults] other loads or enables"
  exit 1
}
puts "CHECK $check PASS $summary, each enabled by scan_en alone"
