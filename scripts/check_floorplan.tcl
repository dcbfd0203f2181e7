# ============================================================================
# check_floorplan.tcl  Placed floorplan and scan held to the plan
# ============================================================================

set failures {}
set passes 0

proc fail {message} {
  lappend ::failures $message
  puts "FAIL  $message"
}

proc pass {message} {
  incr ::passes
  puts "pass  $message"
}

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

proc finish {} {
  puts "[llength $::failures] failed, $::passes passed"
  if {[llength $::failures]} {
    puts "CHECK floorplan FAIL [llength $::failures] failed, first: [lindex $::failures 0]"
    exit 1
  }
  puts "CHECK floorplan PASS $::passes passed"
  exit 0
}

proc must_exist {path what} {
  if {$path eq "" || ![file exists $path]} {
    fail "cannot run: $what is missing ($path)"
    finish
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# CHECK_ODB names the placed database. The synthesized one is taken from
# beside it unless CHECK_SYNTH_ODB names it, and the block's flow settings
# from flow/ under the database's top name unless CHECK_LEVEL names it.
set root [file normalize [file join [file dirname [info script]] ..]]
must_exist [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}] "placed database"
set placed_path $::env(CHECK_ODB)
set synth_path [file join [file dirname $placed_path] 1_synth.odb]
if {[info exists ::env(CHECK_SYNTH_ODB)]} {
  set synth_path $::env(CHECK_SYNTH_ODB)
}
must_exist $synth_path "synthesized database"

read_db $placed_path
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set level [$block getName]
if {[info exists ::env(CHECK_LEVEL)]} {
  set level $::env(CHECK_LEVEL)
}
set config_path [file join $root flow $level config.mk]
set setup_path [file join $root flow $level setup.tcl]
must_exist $config_path "flow configuration"
must_exist $setup_path "flow setup"
source $setup_path

# Flow settings as written in config.mk
set settings {}
set config [open $config_path]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {DIE_AREA CORE_AREA MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    fail "cannot run: $name is not set in $config_path"
    finish
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]

proc layer_level {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

proc macros_matching {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set die_setting [lmap value [dict get $settings DIE_AREA] {expr {round($value * $dbu)}}]
expect {$die_setting eq [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} \
  "die matches DIE_AREA [dict get $settings DIE_AREA]"

set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_path
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($synth_area + $macro_area) / $core_area}]
if {[info exists ::design::start_utilization]} {
  expect {abs($utilization - $::design::start_utilization) <= 2.0} \
    [format "starting utilization %.1f%% within 2 points of %.0f%%" $utilization $::design::start_utilization]
} else {
  puts [format "note  starting utilization %.1f%%, no target at this level" $utilization]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set planned {}
foreach {pattern orientation} $::design::macro_plan {
  set found [macros_matching $pattern]
  if {[llength $found] != 1} {
    fail "$pattern matches [llength $found] macros"
    continue
  }
  set inst [lindex $found 0]
  lappend planned $inst
  expect {[$inst getOrient] eq $orientation} "[$inst getName] is $orientation"
}
expect {[llength $planned] == [llength $macros]} \
  "[llength $macros] macros placed, [llength $planned] in the plan"

foreach inst $macros {
  set box [$inst getBBox]
  expect {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
          [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
    "[$inst getName] inside the core"
  expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "[$inst getName] is fixed"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# Pin channels: a macro with its pins on the east edge and its nearest
# neighbour to the east, when that one has its pins on the west edge
proc pin_side {inst} {
  return [expr {[$inst getOrient] in {MY R180} ? "east" : "west"}]
}
foreach a $macros {
  set box_a [$a getBBox]
  if {[pin_side $a] ne "east"} {
    continue
  }
  set nearest ""
  foreach b $macros {
    set box_b [$b getBBox]
    if {$a eq $b || [$box_b xMin] < [$box_a xMax] ||
        [$box_a yMin] >= [$box_b yMax] || [$box_b yMin] >= [$box_a yMax]} {
      continue
    }
    if {$nearest eq "" || [$box_b xMin] < [[$nearest getBBox] xMin]} {
      set nearest $b
    }
  }
  if {$nearest ne "" && [pin_side $nearest] eq "west"} {
    set gap [microns [expr {[[$nearest getBBox] xMin] - [$box_a xMax]}]]
    expect {$gap >= $::design::pin_channel_min} \
      [format "pin channel %.2f um between %s and %s, at least %.1f" $gap [$a getName] [$nearest getName] $::design::pin_channel_min]
  }
}

# ----------------------------------------------------------------------------
# Plain channels of the top
# ----------------------------------------------------------------------------
if {[info exists ::design::band_width]} {
  set band_left [expr {([$die xMin] + [$die xMax]) / 2 - round($::design::band_width * $dbu / 2)}]
  set band_right [expr {([$die xMin] + [$die xMax]) / 2 + round($::design::band_width * $dbu / 2)}]
  foreach {name side} {u_lane0 west u_lane1 east u_lane2 west u_lane3 east} {
    set box [[$block findInst $name] getBBox]
    if {$side eq "west"} {
      set gap [microns [expr {$band_left - [$box xMax]}]]
    } else {
      set gap [microns [expr {[$box xMin] - $band_right}]]
    }
    expect {$gap >= 0 && $gap <= $::design::plain_channel_max} \
      [format "channel %.2f um between %s and the band, at most %.0f" $gap $name $::design::plain_channel_max]
  }
  foreach {north south} {u_lane0 u_lane2 u_lane1 u_lane3} {
    set gap [microns [expr {[[[$block findInst $north] getBBox] yMin] - [[[$block findInst $south] getBBox] yMax]}]]
    expect {$gap >= 0 && $gap <= $::design::plain_channel_max} \
      [format "channel %.2f um between %s and %s, at most %.0f" $gap $north $south $::design::plain_channel_max]
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Named spans of the top: the central channel between the lanes, and the band
set named_spans {}
if {[info exists ::design::band_width]} {
  dict set named_spans central west [list [microns [[[$block findInst u_lane2] getBBox] yMax]] [microns [[[$block findInst u_lane0] getBBox] yMin]]]
  dict set named_spans central east [list [microns [[[$block findInst u_lane3] getBBox] yMax]] [microns [[[$block findInst u_lane1] getBBox] yMin]]]
  dict set named_spans band south [list [microns $band_left] [microns $band_right]]
}

set max_level [layer_level [dict get $settings MAX_ROUTING_LAYER]]
set misplaced {}
set too_high {}
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        dict set supply_pin_layers [[$box getTechLayer] getName] 1
      }
    }
    continue
  }
  if {![llength $pins]} {
    lappend misplaced "$name (unplaced)"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getRoutingLevel]
  if {$layer > $max_level} {
    lappend too_high $name
  }
  set edge ""
  if {[$box xMin] <= [$die xMin]} { set edge west }
  if {[$box xMax] >= [$die xMax]} { set edge east }
  if {[$box yMin] <= [$die yMin]} { set edge south }
  if {[$box yMax] >= [$die yMax]} { set edge north }
  set expected ""
  foreach {pattern side low high} $::design::pin_plan {
    if {[string match $pattern $name]} {
      set expected $side
      if {[dict exists $named_spans $low $side]} {
        lassign [dict get $named_spans $low $side] low high
      }
      break
    }
  }
  if {$expected eq ""} {
    lappend misplaced "$name (not in the pin plan)"
    continue
  }
  set along [expr {$edge in {east west} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  set along [expr {[microns $along] - ($edge in {east west} ? [microns [$die yMin]] : [microns [$die xMin]])}]
  if {$edge ne $expected || $along < $low || $along > $high} {
    lappend misplaced [format "%s (%s at %.2f um)" $name $edge $along]
  }
}
expect {![llength $misplaced]} "pins on their planned edges and spans: [lrange $misplaced 0 5]"
expect {![llength $too_high]} "pins at or below [dict get $settings MAX_ROUTING_LAYER]: [lrange $too_high 0 5]"
expect {[dict keys $supply_pin_layers] eq [list $::design::supply_top_layer]} \
  "supply pins on [dict keys $supply_pin_layers], planned $::design::supply_top_layer"

# ----------------------------------------------------------------------------
# Scan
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

# First flop or port upstream of a net, through buffers, delay cells,
# inverters and lockup latches, with the number of latches passed. Any other
# cell ends the walk as a fault. A latch is a lockup only as a DLLx1 under
# the reserved name, and the name is reserved for that latch.
proc source_of {net} {
  set latches 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return [list unconnected "" $latches]
    }
    lassign [driver_of $net] kind object
    if {$kind ne "pin"} {
      return [list $kind $object $latches]
    }
    set inst [$object getInst]
    set cell [[$inst getMaster] getName]
    set lockup [string match {scan_lockup_*} [lindex [split [$inst getName] /] end]]
    if {$lockup != [string match {DLLx1_*} $cell]} {
      return [list fault "unknown cell [$inst getName] ($cell) on the chain"]
    } elseif {$lockup} {
      incr latches
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|HB[1-4]xp67_|INV|CKINV)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match {SDF*} $cell]} {
      return [list pin $object $latches]
    } else {
      return [list fault "unknown cell [$inst getName] ($cell) on the chain"]
    }
  }
  return [list fault "no flop or port within $depth cells"]
}

set plain {}
set scan_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match {SDF*} $master]} {
    incr scan_count
  } elseif {[string match {DFF*} $master] && ![string match $::design::synchronizer_pattern [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
expect {![llength $plain]} "every flop but the synchronizers is a scan flop: [llength $plain] plain [lrange $plain 0 3]"

set chained 0
set complete 0
foreach chain $::design::scan_chains {
  lassign $chain clock input output
  set port [$block findBTerm $output]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan output $output is missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set lockups 0
  set reached ""
  set fault ""
  while {$length <= $scan_count} {
    lassign [source_of $net] kind object latches
    if {$kind eq "fault"} {
      set fault $object
      break
    }
    incr lockups $latches
    if {$kind eq "port"} {
      set reached [$object getName]
      break
    }
    if {$kind ne "pin" || [$object getMTerm] eq "NULL" || [[$object getMTerm] getName] ne "QN"} {
      break
    }
    incr length
    set net [[[$object getInst] findITerm SI] getNet]
  }
  incr chained $length
  if {$fault ne ""} {
    fail "chain ending at $output stops after $length flops: $fault"
  } elseif {$reached eq $input && $length > 0} {
    incr complete
    set through [expr {$lockups == 1 ? ", 1 lockup latch" : $lockups ? ", $lockups lockup latches" : ""}]
    pass "chain $input to $output: $length flops$through"
  } else {
    fail "chain ending at $output does not reach $input after $length flops"
  }
}
expect {$complete == [llength $::design::scan_chains]} "$complete of [llength $::design::scan_chains] chains complete"
expect {$chained == $scan_count} "$chained of $scan_count scan flops on a chain"

# ----------------------------------------------------------------------------
# Routing and supply layers
# ----------------------------------------------------------------------------
expect {[dict get $settings MAX_ROUTING_LAYER] eq $::design::signal_top_layer} \
  "signal routing up to [dict get $settings MAX_ROUTING_LAYER], planned $::design::signal_top_layer"

set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        dict set supply_layers [$layer getName] 1
      }
    }
  }
}
set supply_layers [lsort -dictionary [dict keys $supply_layers]]

set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
expect {![llength $floating]} "every supply pin on a net: [llength $floating] floating [lrange $floating 0 3]"
foreach net_name {VDD VSS} {
  expect {![catch {check_power_grid -net $net_name}]} "$net_name grid reaches every cell and macro"
}
set supply_top [lindex $supply_layers end]
expect {$supply_top eq $::design::supply_top_layer} \
  "supply grid on $supply_layers, topmost $::design::supply_top_layer"

# ----------------------------------------------------------------------------
# Reserved M7 tracks of the top
# ----------------------------------------------------------------------------
if {[info exists ::design::reserved_layer]} {
  set layer [$tech findLayer $::design::reserved_layer]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set half [expr {[$layer getWidth] / 2}]

  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      dict set covered [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box xMin] [$box xMax]]
    }
  }
  set reserved 0
  set missing 0
  for {set index $::design::reserved_phase} {$index < [llength $tracks]} {incr index 3} {
    set x [lindex $tracks $index]
    incr reserved
    if {![dict exists $covered $x]} {
      incr missing
      continue
    }
    lassign [dict get $covered $x] low high
    if {$low > $x - $half || $high < $x + $half} {
      incr missing
    }
  }
  expect {$reserved > 0 && $missing == 0} \
    "$::design::reserved_layer: [expr {$reserved - $missing}] of $reserved reserved tracks blocked over the die height"

  set straps 0
  set on_reserved 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
          continue
        }
        incr straps
        set first [expr {int(ceil(double([$wire xMin] - $half - $origin) / $pitch))}]
        set last [expr {int(floor(double([$wire xMax] + $half - $origin) / $pitch))}]
        for {set index $first} {$index <= $last} {incr index} {
          if {$index % 3 == $::design::reserved_phase} {
            incr on_reserved
            break
          }
        }
      }
    }
  }
  expect {$straps > 0 && $on_reserved == 0} \
    "$straps supply straps on $::design::reserved_layer, $on_reserved of them on a reserved track"
}

finish
