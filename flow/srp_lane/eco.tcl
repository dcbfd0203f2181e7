# ============================================================================
# eco.tcl  Adjacency label change on the lane database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_START_ODB)
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}

set block [ord::get_db_block]

# ============================================================================
# Lookups
# ============================================================================
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc instance {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 950 "No instance $name in the lane database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 951 "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc master_is {inst pattern} {
  return [string match $pattern [[$inst getMaster] getName]]
}

# Hold repair can place HB delay cells where it placed buffers before
proc is_buffer {inst} {
  return [expr {[master_is $inst BUF*] || [master_is $inst {HB[1-4]xp67_*}]}]
}

# Net behind a chain of buffers
proc buffer_root {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set inst [driver $net]
    if {$inst eq "NULL" || ![is_buffer $inst]} {
      return $net
    }
    set net [pin_net $inst A]
  }
  return $net
}

# An inverter already fed by the net, directly or through one buffer
proc existing_inverse {net} {
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[master_is $inst INV*]} {
      return [pin_net $inst Y]
    }
  }
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach buffered [input_loads [pin_net $inst Y]] {
        if {[master_is [$buffered getInst] INV*]} {
          return [pin_net [$buffered getInst] Y]
        }
      }
    }
  }
  return "NULL"
}

# Setup slack of the changed output bits, on placement parasitics so that
# the figures before and after the change compare
proc report_changed {when} {
  estimate_parasitics -placement
  foreach {group first last} {label 16 35 next_hop 0 15 status 39 41} {
    set worst ""
    for {set bit $first} {$bit <= $last} {incr bit} {
      set pin [get_pins "out_data\\\[$bit\\\]\$_SDFF_PP0_/D"]
      set slack [get_property $pin slack_max]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    utl::info FLW 967 [format "%-6s %-9s worst setup slack %7.1f ps" $when $group $worst]
  }
}

# ============================================================================
# Incremental routing
# ============================================================================
# Global routing records the edits from here on, so that only the touched
# nets are routed again
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  global_route -start_incremental
} else {
  utl::warn FLW 962 "The start database is not routed, so only the netlist is changed"
}

# Clocks are propagated once the tree is built
if {[llength [get_cells -quiet clkbuf_*]]} {
  set_propagated_clock [all_clocks]
}

report_changed before

# ============================================================================
# Spares
# ============================================================================
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+$} [$inst getName]]} {
    lappend spares $inst
  }
}
set used_spares {}
set touched_nets {}
set released_ties {}

proc touch {net} {
  global touched_nets
  if {[lsearch -exact $touched_nets $net] < 0} {
    lappend touched_nets $net
  }
}

proc free_spares {master_name} {
  global spares used_spares
  set count 0
  foreach inst $spares {
    if {[lsearch -exact $used_spares $inst] < 0 && [master_is $inst $master_name]} {
      incr count
    }
  }
  return $count
}

# Nearest free spare of a master, with the inputs it needs released from the
# tie net; the other inputs stay tied low
proc take_spare {master_name target_inst pins} {
  global spares used_spares released_ties
  lassign [$target_inst getLocation] target_x target_y
  set best "NULL"
  set best_distance 0
  foreach inst $spares {
    if {[lsearch -exact $used_spares $inst] >= 0 || ![master_is $inst $master_name]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 952 "No free spare $master_name is left"
  }
  lappend used_spares $best
  $best setDoNotTouch 0
  foreach {pin net} $pins {
    set iterm [$best findITerm $pin]
    set tie_net [$iterm getNet]
    if {$tie_net ne "NULL"} {
      if {[$tie_net isDoNotTouch] && [lsearch -exact $released_ties $tie_net] < 0} {
        lappend released_ties $tie_net
      }
      $tie_net setDoNotTouch 0
      touch $tie_net
      $iterm disconnect
    }
  }
  return $best
}

# One gate on a spare cell: pins are {PIN NET ...}, the output drives a new net
proc build {master_name target_inst output_name pins} {
  set inst [take_spare $master_name $target_inst $pins]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set output [odb::dbNet_create [ord::get_db_block] $output_name]
  [$inst findITerm Y] connect $output
  touch $output
  $inst setDoNotTouch 1
  utl::info FLW 953 "[$inst getName] ([[$inst getMaster] getName]) drives $output_name"
  return $output
}

# Inverters from INV spares first, then from NAND2 and NOR2 spares with both
# inputs on the net
set inverter_masters {INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L}

proc free_inverters {} {
  global inverter_masters
  set count 0
  foreach master_name $inverter_masters {
    incr count [free_spares $master_name]
  }
  return $count
}

proc build_inverter {target_inst output_name net} {
  global inverter_masters
  foreach master_name $inverter_masters {
    if {[free_spares $master_name]} {
      if {[string match INV* $master_name]} {
        return [build $master_name $target_inst $output_name [list A $net]]
      }
      return [build $master_name $target_inst $output_name [list A $net B $net]]
    }
  }
  utl::error FLW 963 "No spare is left for the inverse of [$net getName]"
}

# ============================================================================
# Patch points
# ============================================================================
# Registers of the last stage keep their synthesis names. Their flops have QN
# only, so each register net carries the inverse of the register.
set sid_type_0 [instance {u_label.correct_sid_type[0]$_DFF_P_}]
set sid_type_1 [instance {u_label.correct_sid_type[1]$_DFF_P_}]
set neighbor_valid [instance {u_label.correct_neighbor_valid$_DFF_P_}]
set next_hop_0 [instance {u_label.correct_next_hop[0]$_DFF_P_}]
set next_hop_out [instance {out_data[0]$_SDFF_PP0_}]

# Punt net: the next-hop output gate clears bit 0 with it, so it is low
# exactly when a valid result is resolved
set next_hop_gate [driver [buffer_root [pin_net $next_hop_out D]]]
if {![master_is $next_hop_gate NOR2*]} {
  utl::error FLW 957 "The next-hop output bit 0 is not driven by a NOR2"
}
set next_hop_register_net [pin_net $next_hop_0 QN]
set punt_net "NULL"
foreach pin {A B} {
  set net [pin_net $next_hop_gate $pin]
  if {[buffer_root $net] ne $next_hop_register_net} {
    set punt_net [buffer_root $net]
  }
}
if {$punt_net eq "NULL" || ![master_is [driver $punt_net] NAND*]} {
  utl::error FLW 958 "The punt net of the next hop is not a NAND output"
}

# The punt gate joins the neighbor and range check with the terms that hold
# every other condition of a resolved SID: valid result, no reset, type 0 or
# 1, no earlier punt and no SRGB error. The range side comes from the gate
# that also reads the neighbor valid register. Synthesis gives the other
# conditions one input or two; two are joined in a spare AO21 with its B
# input left tied low.
set neighbor_valid_inverse [pin_net $neighbor_valid QN]
set neighbor_valid_true [existing_inverse $neighbor_valid_inverse]
if {$neighbor_valid_true eq "NULL"} {
  utl::error FLW 954 "The neighbor valid register drives no inverter"
}
set punt_gate [driver $punt_net]
set enable_terms {}
set range_inputs 0
foreach iterm [$punt_gate getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set net [buffer_root [$iterm getNet]]
  set source [driver $net]
  set reads_neighbor 0
  foreach source_pin [$source getITerms] {
    if {[$source_pin isInputSignal] && [$source_pin getNet] eq $neighbor_valid_true} {
      set reads_neighbor 1
    }
  }
  if {$reads_neighbor} {
    incr range_inputs
  } else {
    lappend enable_terms [$iterm getNet]
  }
}
if {![llength $enable_terms] || [llength $enable_terms] > 2 || $range_inputs != 1} {
  utl::error FLW 955 "The punt gate has no input apart from the neighbor and range check"
}
if {[llength $enable_terms] == 1} {
  set resolve_enable [lindex $enable_terms 0]
} else {
  set resolve_enable [build AO21x1_ASAP7_75t_L $punt_gate eco_resolve_enable \
    [list A1 [lindex $enable_terms 0] A2 [lindex $enable_terms 1]]]
}
utl::info FLW 959 "Punt net [$punt_net getName], resolve enable [$resolve_enable getName]"

# Status bits 2:0 are 7 for a range punt and 0 when resolved
set status_registers {}
foreach bit {39 40 41} {
  lappend status_registers [instance "out_data\[$bit\]\$_SDFF_PP0_"]
}

# ============================================================================
# Adjacency decode
# ============================================================================
set sid_type_0_true [existing_inverse [pin_net $sid_type_0 QN]]
if {$sid_type_0_true eq "NULL"} {
  set sid_type_0_true [build_inverter $sid_type_0 eco_sid_type_0 [pin_net $sid_type_0 QN]]
}
set adjacency [build AND2x2_ASAP7_75t_L $punt_gate eco_adjacency \
  [list A $sid_type_0_true B [pin_net $sid_type_1 QN]]]
set adjacency_blocked [build NAND2x1_ASAP7_75t_L $punt_gate eco_adjacency_blocked \
  [list A $adjacency B $resolve_enable]]

# Resolved adjacency SID, and its inverse for the muxes and the punt
set label_out [instance {out_data[25]$_SDFF_PP0_}]
set adjacency_resolved [build NOR2x1_ASAP7_75t_L $label_out eco_adjacency_resolved \
  [list A $neighbor_valid_inverse B $adjacency_blocked]]
set adjacency_unresolved_0 [build OR2x2_ASAP7_75t_L $punt_gate eco_adjacency_unresolved_0 \
  [list A $neighbor_valid_inverse B $adjacency_blocked]]
set adjacency_unresolved_1 [build OR2x2_ASAP7_75t_L $label_out eco_adjacency_unresolved_1 \
  [list A $neighbor_valid_inverse B $adjacency_blocked]]

# ============================================================================
# Next hop and status
# ============================================================================
# A resolved adjacency SID clears the punt for the next-hop bits, which then
# pass, and clears the range code. The label bits keep the old punt, because
# their muxes override it.
set punt_0 [build AND2x2_ASAP7_75t_L $punt_gate eco_punt_0 \
  [list A $punt_net B $adjacency_unresolved_0]]
set punt_1 [build AND2x2_ASAP7_75t_L $punt_gate eco_punt_1 \
  [list A $punt_net B $adjacency_unresolved_0]]
for {set bit 0} {$bit < 16} {incr bit} {
  set register [instance "out_data\[$bit\]\$_SDFF_PP0_"]
  set gate [driver [buffer_root [pin_net $register D]]]
  set punt_pins {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [buffer_root [$iterm getNet]] eq $punt_net} {
      lappend punt_pins $iterm
    }
  }
  if {[llength $punt_pins] != 1} {
    utl::error FLW 966 "The next-hop output bit $bit does not read the punt net once"
  }
  set iterm [lindex $punt_pins 0]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [lindex [list $punt_0 $punt_1] [expr {$bit / 8}]]
}

set status_bit 0
foreach register $status_registers {
  set data_pin [$register findITerm D]
  set status [$data_pin getNet]
  $data_pin disconnect
  if {[free_spares AND2x2_ASAP7_75t_L]} {
    set master_name AND2x2_ASAP7_75t_L
    set pins [list A $status B $adjacency_unresolved_0]
  } else {
    set master_name AO21x1_ASAP7_75t_L
    set pins [list A1 $status A2 $adjacency_unresolved_0]
  }
  set new_status [build $master_name $register eco_status_$status_bit $pins]
  $data_pin connect $new_status
  touch $status
  incr status_bit
}

# ============================================================================
# Label muxes
# ============================================================================
# Index bits need their true value. Spare inverters serve as many bits as
# they can, and the rest read the inverter that the adder already has, taken
# where the adder has the most setup slack.
set index_registers {}
set label_registers {}
for {set bit 0} {$bit < 20} {incr bit} {
  lappend index_registers [instance "u_label.correct_index\[$bit\]\$_DFF_P_"]
  lappend label_registers [instance "out_data\[[expr {16 + $bit}]\]\$_SDFF_PP0_"]
}

set shared {}
foreach register $index_registers {
  set existing [existing_inverse [pin_net $register QN]]
  if {$existing ne "NULL"} {
    set pin [get_pins -of_objects [get_nets [$existing getName]] -filter "direction == output"]
    lappend shared [list $register $existing [get_property $pin slack_max]]
  }
}
set shared [lsort -real -decreasing -index 2 $shared]
set shared_count [expr {max(0, 20 - [free_inverters])}]
if {$shared_count > [llength $shared]} {
  utl::error FLW 964 "Spares and existing inverters do not cover the 20 index bits"
}
set index_true [dict create]
foreach entry [lrange $shared 0 [expr {$shared_count - 1}]] {
  lassign $entry register existing slack
  dict set index_true $register $existing
  utl::info FLW 965 "[$register getName] is read through [$existing getName], slack [format %.1f $slack] ps"
}

for {set bit 0} {$bit < 20} {incr bit} {
  set index_register [lindex $index_registers $bit]
  set label_register [lindex $label_registers $bit]
  if {[dict exists $index_true $index_register]} {
    set index [dict get $index_true $index_register]
  } else {
    set index [build_inverter $index_register eco_index_$bit [pin_net $index_register QN]]
  }

  set data_pin [$label_register findITerm D]
  set sum [$data_pin getNet]
  $data_pin disconnect
  set label [build AO22x1_ASAP7_75t_L $label_register eco_label_$bit \
    [list A1 $sum A2 $adjacency_unresolved_1 B1 $index B2 $adjacency_resolved]]
  $data_pin connect $label
  touch $sum
  touch $index
}

# Released tie nets keep their dont_touch
foreach net $released_ties {
  $net setDoNotTouch 1
}

set spare_summary {}
foreach inst $used_spares {
  dict incr spare_summary [[$inst getMaster] getName]
}
utl::info FLW 960 "Spares used: [llength $used_spares] of [llength $spares] ($spare_summary),\
  $shared_count index bits read through adder inverters, [llength $touched_nets] nets touched"

# ============================================================================
# Routing of the touched nets
# ============================================================================
# Only the touched nets lose their wires and get new guides. The detailed
# router still reads the whole lane: it keeps every other signal wire but a
# few neighbors, and writes the clock nets again without their tapers. Other
# nets are left regular, because holding them as special wiring left corner
# spacing errors against the held shapes, which the router does not check.
if {$routed} {
  foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

  # The router can stop on a pin of an untouched net that has lost its
  # access point (DRT-1231). That net loses its wire too, and the route is
  # run again.
  set log_file [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  set released {}
  while {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
                   -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1} message]} {
    set pin_name ""
    if {[file exists $log_file]} {
      set channel [open $log_file]
      foreach line [split [read $channel] "\n"] {
        regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
      }
      close $channel
    }
    set iterm [expr {$pin_name eq "" ? "NULL" : [$block findITerm $pin_name]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [llength $released] >= 8 ||
        [lsearch -exact $released [[$iterm getNet] getName]] >= 0} {
      error $message
    }
    set net [$iterm getNet]
    lappend released [$net getName]
    utl::warn FLW 963 "[$net getName] loses its wire: $pin_name has no access point"
    global_route -start_incremental
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  if {![design_is_routed]} {
    utl::error FLW 961 "The lane has unrouted nets after the ECO"
  }
}

# ============================================================================
# Timing of the changed endpoints
# ============================================================================
report_changed after

# ============================================================================
# Results
# ============================================================================
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
file copy -force $::env(BLOCK_SDC) $::env(RESULTS_DIR)/6_final.sdc
