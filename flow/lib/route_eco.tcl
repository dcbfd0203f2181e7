# ============================================================================
# route_eco.tcl  Hold and far clock pins on the routed level
# ============================================================================

# Repairs on the routed database, after which only the touched nets are
# routed again:
# * Hold, timed on the extracted level at both corners and in both modes.
#   The repair before routing keeps a small margin, and the endpoints that
#   extraction takes below the guard get delay cells at their pin. Paths
#   from the ports that match ROUTE_ECO_PORTS keep the larger
#   ROUTE_ECO_PORT_MARGIN, because flat timing takes the top's port budgets
#   from the mean arrival over the lanes' registers as well and reads the
#   request inputs about 17 ps worse (runs S10, T09).
# * Setup, where hold repair before routing left more delay than hold needs
#   once the level is extracted. On each endpoint below the setup target in
#   functional mode, the delay cells of its worst path are made smaller, one
#   at a time and the smallest first, where hold through the cell stays at
#   its threshold or above in that mode. Only a level that sets
#   ROUTE_ECO_SETUP_TARGET does this.
# * Slew, where placement estimates read a long run on M2 as short. A lane
#   output crossing 97 um of M2 was estimated at 173 ps and extracted at
#   321 ps against 320 ps (run K10). Loads above ROUTE_ECO_MAX_SLEW at the
#   slow corner move to a buffer halfway from their driver. Only a level
#   that sets it does this.
# * The tree builder clusters a few registers with a leaf buffer up to 82 um
#   away, and the longest leaf wire broke the clock slew limit at the
#   typical corner (64.2 ps against 60 ps, run S10). A clock pin farther than
#   the limit below from its leaf driver gets a buffer halfway along the wire.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_ROOT)/flow/lib/clock.tcl

read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set limit [expr {60.0 * $dbu}]

set hold_guard  $::env(ROUTE_ECO_HOLD_GUARD)
set port_margin $::env(ROUTE_ECO_PORT_MARGIN)
set port_names  $::env(ROUTE_ECO_PORTS)
set spef_file   $::env(RESULTS_DIR)/route_eco.spef
set trim_file   $::env(RESULTS_DIR)/route_eco_trim.txt
set setup_target [env_var_or_empty ROUTE_ECO_SETUP_TARGET]
set max_slew     [env_var_or_empty ROUTE_ECO_MAX_SLEW]
set slew_file    $::env(RESULTS_DIR)/route_eco_slew.txt

# ----------------------------------------------------------------------------
# Hold on the extracted level, one mode a session
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the database of its session,
# and the router then met 267,000 markers (run T05), so the timing sessions
# (ROUTE_ECO_STEP = times) only write the endpoints short of their
# threshold, and a last session makes the changes. The first timing session
# extracts and the second reads its parasitics.
proc threshold_of {path} {
  set start [get_property $path startpoint]
  if {[$start is_top_level_port]} {
    foreach pattern $::port_names {
      if {[string match $pattern [get_full_name $start]]} {
        return $::port_margin
      }
    }
  }
  return $::hold_guard
}

# Delay cells from the largest to the smallest
set delay_sizes {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}

proc worst_hold_through {pin} {
  set path [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1]
  if {$path eq ""} {
    return 1000.0
  }
  return [expr {[get_property $path slack] - [threshold_of $path]}]
}

proc setup_slack_at {endpoint} {
  return [get_property [lindex [find_timing_paths -path_delay max -to $endpoint] 0] slack]
}

# A search's paths go stale once a cell changes, so the endpoints are taken
# first and each path is searched again after every change
proc trim_delay_cells {} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $::setup_target] {
    lappend endpoints [get_property $path endpoint]
  }

  set trims {}
  foreach endpoint $endpoints {
    set cells {}
    set path [lindex [find_timing_paths -path_delay max -to $endpoint] 0]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$pin instance]
      if {[lsearch $::delay_sizes [get_property $inst ref_name]] >= 0} {
        lappend cells [get_full_name $inst]
      }
    }

    foreach name $cells {
      if {[setup_slack_at $endpoint] >= $::setup_target} {
        break
      }
      set original [get_property [get_cells $name] ref_name]
      set start [expr {[lsearch $::delay_sizes $original] + 1}]
      foreach smaller [lreverse [lrange $::delay_sizes $start end]] {
        set before [setup_slack_at $endpoint]
        replace_cell [get_cells $name] [lindex [get_lib_cells */$smaller] 0]
        set output [get_pins -of_objects [get_cells $name] -filter "direction==output"]
        if {[setup_slack_at $endpoint] > $before && [worst_hold_through $output] >= 0} {
          dict set trims $name $smaller
          break
        }
        replace_cell [get_cells $name] [lindex [get_lib_cells */$original] 0]
      }
    }
  }
  return $trims
}

if {$::env(ROUTE_ECO_STEP) eq "times"} {
  set mode $::env(ROUTE_ECO_MODE)
  if {[file exists $spef_file]} {
    read_spef $spef_file
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef_file
    read_spef $spef_file
  }
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)/$mode.sdc
  set_propagated_clock [all_clocks]

  # OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
  # so in shift mode the constant sits on the scan flops' SE pins instead
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name=~SDF*" *] -filter "lib_pin_name==SE"]
  }

  # Delay cells made smaller, decided in functional mode and taken over by
  # the shift mode's session
  if {$mode eq "func"} {
    set trims [expr {$setup_target eq "" ? {} : [trim_delay_cells]}]
    set channel [open $trim_file w]
    foreach {name cell} $trims {
      puts $channel [list $name $cell]
    }
    close $channel
    utl::info FLW 981 "[expr {[llength $trims] / 2}] delay cells made smaller for setup"
  } else {
    set channel [open $trim_file]
    foreach line [split [string trim [read $channel]] "\n"] {
      if {$line ne ""} {
        replace_cell [get_cells [lindex $line 0]] [lindex [get_lib_cells */[lindex $line 1]] 0]
      }
    }
    close $channel
  }

  # Loads over the slew target, by their names in the database
  if {$mode eq "func" && $max_slew ne ""} {
    set channel [open $slew_file w]
    set count 0
    foreach pin [get_pins -hierarchical * -filter "direction==input"] {
      set slew [get_property $pin slew_max]
      if {$slew > $max_slew} {
        set iterm [sta::sta_to_db_pin $pin]
        puts $channel [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew]
        incr count
      }
    }
    close $channel
    utl::info FLW 985 "$count loads over $max_slew ps of slew"
  }

  # A later search frees the paths of the one before, so the endpoints are
  # taken first and their setup slack after
  set short {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max [expr {max($hold_guard, $port_margin)}]] {
    set slack [get_property $path slack]
    set threshold [threshold_of $path]
    if {$slack < $threshold} {
      set endpoint [get_property $path endpoint]
      lappend short [list [get_full_name $endpoint] $slack $threshold $endpoint]
    }
  }

  # The endpoint is searched by its object, since a name with a bus index
  # reads as a pattern and matched no pin
  set channel [open $::env(RESULTS_DIR)/route_eco_hold_$mode.txt w]
  foreach entry $short {
    lassign $entry name slack threshold endpoint
    set setup_slack 1000.0
    foreach setup [find_timing_paths -path_delay max -to $endpoint -group_path_count 1 -endpoint_path_count 1] {
      set setup_slack [expr {min($setup_slack, [get_property $setup slack])}]
    }
    puts $channel [list $name $slack $threshold $setup_slack]
  }
  close $channel
  utl::info FLW 975 "[llength $short] endpoints under their hold threshold in $mode mode"
  exit
}

# Far clock pins are buffered in a session of their own (ROUTE_ECO_STEP =
# clock) ahead of the timing sessions, because a buffer adds latency to its
# register. Buffered after them, four pins at the 1.4 GHz grade's top took
# hold to -8.0 ps (run K09). The last session (apply) makes the hold and
# setup changes.
set clock_step [expr {$::env(ROUTE_ECO_STEP) eq "clock"}]

# Endpoints short of their threshold in either mode, with the worst need
set needs {}
foreach mode [expr {$clock_step ? {} : {func shift}}] {
  set channel [open $::env(RESULTS_DIR)/route_eco_hold_$mode.txt]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line name slack threshold setup_slack
    set need [expr {$threshold - $slack}]
    if {![dict exists $needs $name] || $need > [lindex [dict get $needs $name] 0]} {
      dict set needs $name [list $need $slack $setup_slack]
    }
  }
  close $channel
}

# Delay cells for each need: the shortest that covers it, or else the
# longest that the setup slack allows, again until the need is met. The
# delays are the fast corner's into a single pin, the setup costs the slow
# corner's.
set delay_cells {
  HB4xp67_ASAP7_75t_R 36.0 75.0
  HB3xp67_ASAP7_75t_R 28.0 58.0
  HB2xp67_ASAP7_75t_R 20.0 42.0
  HB1xp67_ASAP7_75t_R 13.0 28.0
}
set setup_guard 10.0
proc cells_for {need setup_slack} {
  set cells {}
  set budget [expr {$setup_slack - $::setup_guard}]
  while {$need > 0} {
    set chosen ""
    foreach {cell delay slow} $::delay_cells {
      if {$slow > $budget} {
        continue
      }
      if {$chosen eq "" || $delay >= $need} {
        set chosen [list $cell $delay $slow]
      }
    }
    if {$chosen eq ""} {
      break
    }
    lassign $chosen cell delay slow
    lappend cells $cell
    set budget [expr {$budget - $slow}]
    set need [expr {$need - $delay}]
  }
  return $cells
}

# An endpoint is a cell pin or an output port. A pin is found from its
# instance in the database, because a name with a bus index reads as a
# pattern in get_pins, and the database escapes the brackets of a
# register's name.
set hold_pins {}
dict for {name entry} $needs {
  lassign $entry need slack setup_slack
  set cells [cells_for $need $setup_slack]
  set pin [$block findBTerm $name]
  if {$pin eq "NULL"} {
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $inst_name]]
    }
    if {$inst ne "NULL"} {
      set pin [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    }
  }
  if {$pin eq "NULL"} {
    utl::error FLW 984 "Hold endpoint $name is not in the database"
  }
  lappend hold_pins [list $pin $cells $slack $need $setup_slack]
}

# ----------------------------------------------------------------------------
# Far clock pins
# ----------------------------------------------------------------------------
set far {}
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {![$cell isSequential] || [$cell getType] eq "BLOCK"} {
    continue
  }
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set driver [::clock::driver_of [$pin getNet]]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [$driver getAvgXY] found driver_x driver_y
  if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) > $limit} {
    lappend far [list $pin $driver [expr {($pin_x + $driver_x) / 2}] [expr {($pin_y + $driver_y) / 2}]]
  }
}
set trims {}
if {!$clock_step && [file exists $trim_file]} {
  set channel [open $trim_file]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {$line ne ""} {
      lappend trims $line
    }
  }
  close $channel
}
# Loads over the slew target, grouped by net
set slew_nets {}
if {!$clock_step && [file exists $slew_file]} {
  set channel [open $slew_file]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line inst_name term_name slew
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL"} {
      utl::error FLW 986 "Load $inst_name/$term_name of the slew list is not in the database"
    }
    set load [$inst findITerm $term_name]
    dict lappend slew_nets [[$load getNet] getName] $load
  }
  close $channel
}

if {$clock_step && ![llength $far]} {
  utl::info FLW 970 "No clock pin is farther than [expr {$limit / $dbu}] um from its leaf driver"
  exit
}
if {![llength $far] && ![llength $hold_pins] && ![llength $trims] && ![dict size $slew_nets]} {
  utl::info FLW 970 "No clock pin is farther than [expr {$limit / $dbu}] um from its leaf driver,\
    and no endpoint is short of its hold threshold"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  utl::info FLW 974 "Route ECO written with no change"
  exit
}

# ----------------------------------------------------------------------------
# Cells, placed with every other cell held
# ----------------------------------------------------------------------------
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# A new cell and its net never share a name, because the parasitics of such
# a net were lost (run S01)
global_route -start_incremental
set touched {}
set new_cells {}
set clock_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach entry $far {
  lassign $entry pin driver x y
  set source [$pin getNet]
  set name [string map [list . _ / _ "\[" _ "\]" _ "\\" "" "\$" _] [[$pin getInst] getName]]
  set buffer [odb::dbInst_create $block $clock_master "${name}_clock_eco"]
  set net [odb::dbNet_create $block "${name}_clock_eco_net"]
  $net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend touched $source $net
  lappend new_cells $buffer
  utl::info FLW 971 [format "%s: clock pin %.1f um from %s, buffered halfway" \
    [[$pin getInst] getName] [expr {(abs([lindex [$pin getAvgXY] 1] - [lindex [$driver getAvgXY] 1]) \
    + abs([lindex [$pin getAvgXY] 2] - [lindex [$driver getAvgXY] 2])) / double($dbu)}] \
    [[$driver getInst] getName]]
}

# A slew buffer goes halfway between the driver and the middle of its loads
set slew_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
dict for {net_name loads} $slew_nets {
  set source [[lindex $loads 0] getNet]
  set driver ""
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne ""} {
    lassign [$driver getAvgXY] found driver_x driver_y
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  } elseif {[llength [$source getBTerms]] == 1} {
    set box [[$source getBTerms] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set driver_name [[$source getBTerms] getName]
  } else {
    utl::error FLW 987 "Net $net_name of the slew list has no single driver"
  }
  set load_x 0
  set load_y 0
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    set load_x [expr {$load_x + $x / double([llength $loads])}]
    set load_y [expr {$load_y + $y / double([llength $loads])}]
  }
  set name [string map [list . _ / _ "\[" _ "\]" _ "\\" "" "\$" _] $net_name]
  set buffer [odb::dbInst_create $block $slew_master "${name}_slew_eco"]
  set net [odb::dbNet_create $block "${name}_slew_eco_net"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  $buffer setLocation [expr {round(($driver_x + $load_x) / 2)}] [expr {round(($driver_y + $load_y) / 2)}]
  $buffer setPlacementStatus PLACED
  lappend touched $source $net
  lappend new_cells $buffer
  utl::info FLW 988 [format "%s: %d loads %.1f um from %s, buffered halfway" $net_name [llength $loads] \
    [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double($dbu)}] \
    $driver_name]
}

# Smaller delay cells keep their place, and their nets are routed again
foreach line $trims {
  lassign $line name cell
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 982 "Delay cell $name of the trim list is not in the database"
  }
  set original [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster $cell]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched [$iterm getNet]
    }
  }
  lappend new_cells $inst
  utl::info FLW 983 "$name: $original made $cell for setup"
}

# Delay cells go beside their endpoint: a cell pin, or the core edge next
# to a port
set core [$block getCoreArea]
proc endpoint_place {pin} {
  if {[$pin getObjectType] eq "dbBTerm"} {
    set box [$pin getBBox]
    set x [expr {max([$::core xMin], min([$box xMin], [$::core xMax] - 1000))}]
    set y [expr {max([$::core yMin], min([$box yMin], [$::core yMax] - 1000))}]
    return [list [$pin getName] $x $y]
  }
  lassign [$pin getAvgXY] found x y
  return [list "[[$pin getInst] getName]/[[$pin getMTerm] getName]" $x $y]
}

set added 0
set short 0
foreach entry $hold_pins {
  lassign $entry pin cells slack need setup_slack
  lassign [endpoint_place $pin] label x y
  set name [string map [list . _ / _ "\[" _ "\]" _ "\\" "" "\$" _] $label]
  set index 0
  foreach cell $cells {
    set source [$pin getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "${name}_hold_eco_$index"]
    set net [odb::dbNet_create $block "${name}_hold_eco_net_$index"]
    $pin disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend touched $source $net
    lappend new_cells $buffer
    incr index
  }
  incr added $index
  set covered 0.0
  foreach cell $cells {
    set covered [expr {$covered + [lindex $delay_cells [expr {[lsearch $delay_cells $cell] + 1}]]}]
  }
  if {$covered < $need} {
    incr short
    utl::warn FLW 976 [format "%s: hold %.1f ps, %.1f ps short, setup %.1f ps leaves room for %s" \
      $label $slack $need $setup_slack \
      [expr {[llength $cells] ? [join $cells " "] : "no delay cell"}]]
  } else {
    utl::info FLW 973 [format "%s: hold %.1f ps, %.1f ps short, %s" $label $slack $need [join $cells " "]]
  }
}
utl::info FLW 977 "[llength $hold_pins] hold endpoints, $added delay cells, $short not fully met for want of setup slack"

# A delay cell that abutted a scan flop left its SE pin without an access
# point (DRT-1231 in the 1.4 GHz lane), so each new cell keeps a site free
# on either side
if {[llength $new_cells]} {
  set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left 1 -right 1
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
# Nets of the cells beside a new cell in its row, up to a fanout of 16, are
# routed again as well, so that the router can reach their pins anew.
proc neighbor_nets {cells reach types} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set rows {}
  foreach inst $cells {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [expr {[$box xMin] - $reach * $dbu}] [expr {[$box xMax] + $reach * $dbu}]]
  }
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] ne "CORE" || ![dict exists $rows [$box yMin]]} {
      continue
    }
    foreach span [dict get $rows [$box yMin]] {
      lassign $span left right
      if {[$box xMax] > $left && [$box xMin] < $right} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] in $types && [llength [$net getITerms]] <= 16} {
            dict set nets [$net getName] $net
          }
        }
        break
      }
    }
  }
  return [dict values $nets]
}

proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

set neighbors [neighbor_nets $new_cells 2.0 SIGNAL]
utl::info FLW 978 "[llength $touched] touched nets and [llength $neighbors] nets beside the new cells routed again"
destroy_wires [concat $touched $neighbors]

# The router can still stop on a pin of a net that was not touched (DRT-1231,
# the scan enable of a flop 14 um from the nearest new cell in the 1.4 GHz
# lane). The flow then lists those pins and runs this step again, which
# routes their nets anew as well.
set access_file $::env(RESULTS_DIR)/route_eco_access.txt
if {[file exists $access_file]} {
  set channel [open $access_file]
  foreach name [split [string trim [read $channel]] "\n"] {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [$inst findITerm [string range $name [expr {$slash + 1}] end]] eq "NULL"} {
      utl::error FLW 979 "Pin $name of the access list is not in the database"
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    utl::info FLW 980 "$name: net [$net getName] routed again for pin access"
    destroy_wires [list $net]
  }
  close $channel
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/route_eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/route_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  utl::error FLW 972 "Unrouted nets after the route ECO"
}

# ----------------------------------------------------------------------------
# Fillers and result
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
utl::info FLW 974 "Route ECO written"
