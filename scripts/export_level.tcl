# ============================================================================
# export_level.tcl  Netlist, parasitics and scan chains of a level
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {EXPORT_ODB EXPORT_DIR EXPORT_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
if {![file exists $::env(EXPORT_ODB)]} {
  puts "ERROR: no database $::env(EXPORT_ODB)"
  exit 1
}
set out_dir $::env(EXPORT_DIR)
file mkdir $out_dir

foreach library $::env(EXPORT_LIBS) {
  read_liberty $library
}
read_db $::env(EXPORT_ODB)
set block [ord::get_db_block]
set level [$block getName]
set routed [string match {6_final*} [file tail $::env(EXPORT_ODB)]]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Taps, fill and decap have no signal pins and are left out
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $out_dir/$level.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A placed database gets the placement estimate, and the chain file names
# the source, so that the timing report can label its figures
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $out_dir/$level.spef
  set source extracted
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement -spef_file $out_dir/$level.spef
  set source "placement estimate"
}

# ----------------------------------------------------------------------------
# Scan chains, traced from each scan output back to its input
# ----------------------------------------------------------------------------
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {}
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match {SDF*} [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

set chains [open $out_dir/$level.chains w]
puts $chains "level $level"
puts $chains "database [file normalize $::env(EXPORT_ODB)]"
puts $chains "parasitics $source"
puts $chains "scan_flops [dict size $scan_flops]"

set outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
    lappend outputs [$bterm getName]
  }
}
set broken 0
foreach output [lsort -dictionary $outputs] {
  set bterm [$block findBTerm $output]
  set elements {}
  set net [$bterm getNet]
  set reached ""
  set fault ""
  while {$fault eq "" && $reached eq ""} {
    if {$net eq "NULL"} {
      set fault "unconnected net"
      break
    }
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      set reached [$driver getName]
      break
    }
    if {$kind eq ""} {
      set fault "undriven net [$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    set pin [[$driver getMTerm] getName]

    # A latch is a lockup only as a DLLx1 under the reserved name, and the
    # name is reserved for that latch
    set lockup [string match {scan_lockup_*} [lindex [split [$inst getName] /] end]]
    if {$lockup != [string match {DLLx1_*} $cell]} {
      set fault "unknown cell [$inst getName] ($cell) on the chain"
      break
    }
    if {$lockup} {
      lappend elements [list lockup [$inst getName]]
      set next [$inst findITerm D]
    } elseif {[$master getType] eq "BLOCK"} {
      regsub {^scan_out} $pin scan_in input_pin
      lappend elements [list block [$inst getName] $input_pin $pin]
      set next [$inst findITerm $input_pin]
    } elseif {[string match {SDF*} $cell] && $pin eq "QN"} {
      if {[dict get $scan_flops [$inst getName]]} {
        set fault "loop at [$inst getName]"
        break
      }
      dict set scan_flops [$inst getName] 1
      lappend elements [list flop [$inst getName]]
      set next [$inst findITerm SI]
    } elseif {[regexp {^(BUF|HB[1-4]xp67_)} $cell]} {
      set next [$inst findITerm A]
    } elseif {[regexp {^(INV|CKINV)} $cell]} {
      lappend elements [list inverter [$inst getName]]
      set next [$inst findITerm A]
    } elseif {[regexp {^TIE(HI|LO)} $cell]} {
      set fault "tied by [$inst getName]"
      break
    } else {
      set fault "unknown cell [$inst getName] ($cell) on the chain"
      break
    }
    if {$next eq "NULL"} {
      set fault "[$inst getName] has no scan input pin"
      break
    }
    set net [$next getNet]
  }
  if {$fault ne ""} {
    puts $chains "broken $output $fault"
    puts "Chain ending at $output is broken: $fault"
    incr broken
    continue
  }
  puts $chains "chain $reached $output"
  foreach element [lreverse $elements] {
    puts $chains [join $element " "]
  }
  puts $chains "end"
}

set unchained 0
dict for {name on_chain} $scan_flops {
  if {!$on_chain} {
    puts $chains "unchained $name"
    incr unchained
  }
}
close $chains

puts "Exported $level: netlist, parasitics ($source), [dict size $scan_flops] scan flops, $unchained off the chains,\
  [expr {$broken == 1 ? "1 chain" : "$broken chains"}] broken"
