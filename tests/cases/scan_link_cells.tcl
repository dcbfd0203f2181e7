# ============================================================================
# scan_link_cells.tcl  Scan link with delay, lockup or foreign cells
# ============================================================================

foreach name {LINK_ODB LINK_OUT LINK_CASE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}

# The last link of the chain ending at LINK_PORT is changed
set port_name "scan_out\[0\]"
if {[info exists ::env(LINK_PORT)]} {
  set port_name $::env(LINK_PORT)
}

read_db $::env(LINK_ODB)
set block [ord::get_db_block]

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Scan flop behind a net, through buffers, delay cells and a lockup latch
# that the flow may already have put there
proc flop_behind {net} {
  set name [$net getName]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set pin [driver_pin $net]
    if {$pin eq "NULL"} {
      break
    }
    set inst [$pin getInst]
    set cell [[$inst getMaster] getName]
    if {[string match {SDF*} $cell]} {
      return $inst
    }
    if {[string match {DLLx1_*} $cell]} {
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|HB[1-4]xp67_)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  puts "ERROR: no scan flop behind $name"
  exit 1
}

# New cell on the supply nets, placed over the flop it serves
proc add_cell {master_name inst_name near} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || [$::block findInst $inst_name] ne "NULL"} {
    puts "ERROR: no master $master_name, or $inst_name exists already"
    exit 1
  }
  set inst [odb::dbInst_create $::block $master $inst_name]
  $inst setOrient [$near getOrient]
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    switch [$iterm getSigType] {
      POWER  { $iterm connect [$::block findNet VDD] }
      GROUND { $iterm connect [$::block findNet VSS] }
    }
  }
  return $inst
}

# Input pin on a net, output pin on a new net
proc stage {inst input output net} {
  [$inst findITerm $input] connect $net
  set next [odb::dbNet_create $::block "[$inst getName]_out"]
  [$inst findITerm $output] connect $next
  return $next
}

# ----------------------------------------------------------------------------
# Last link of the chain
# ----------------------------------------------------------------------------
set port [$block findBTerm $port_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "ERROR: no connected port $port_name"
  exit 1
}
set capture [flop_behind [$port getNet]]
set launch [flop_behind [[$capture findITerm SI] getNet]]
regexp {_ASAP7_75t_(\w+)$} [[$capture getMaster] getName] -> flavor

set capture_pin [$capture findITerm SI]
$capture_pin disconnect
set net [[$launch findITerm QN] getNet]

# ----------------------------------------------------------------------------
# Cells on the link
# ----------------------------------------------------------------------------
switch $::env(LINK_CASE) {
  good {
    # Delay cell and lockup latch on the link, delay cell on the port
    set net [stage [add_cell HB1xp67_ASAP7_75t_$flavor link_hold $capture] A Y $net]
    set latch [add_cell DLLx1_ASAP7_75t_$flavor scan_lockup_link $capture]
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    set net [stage $latch D Q $net]

    set port_net [$port getNet]
    $port disconnect
    $port connect [stage [add_cell HB2xp67_ASAP7_75t_$flavor port_hold $capture] A Y $port_net]
  }
  gate {
    # AND2x2 that passes the link with its B input tied high
    set tie [add_cell TIEHIx1_ASAP7_75t_$flavor link_tie $capture]
    set tie_net [odb::dbNet_create $block link_tie_high]
    [$tie findITerm H] connect $tie_net
    set gate [add_cell AND2x2_ASAP7_75t_$flavor link_gate $capture]
    [$gate findITerm B] connect $tie_net
    set net [stage $gate A Y $net]
  }
  misnamed - high_latch {
    # Latch without the lockup name, or lockup name on the wrong latch
    if {$::env(LINK_CASE) eq "misnamed"} {
      set latch [add_cell DLLx1_ASAP7_75t_$flavor link_latch_0 $capture]
    } else {
      set latch [add_cell DHLx1_ASAP7_75t_$flavor scan_lockup_link $capture]
    }
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    set net [stage $latch D Q $net]
  }
  default {
    puts "ERROR: unknown LINK_CASE $::env(LINK_CASE)"
    exit 1
  }
}
$capture_pin connect $net

write_db $::env(LINK_OUT)
puts "$::env(LINK_CASE) link on $port_name: [$launch getName] to [$capture getName]"
