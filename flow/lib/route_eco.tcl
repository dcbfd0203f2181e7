# ============================================================================
# route_eco.tcl  Far clock pins and port hold on the routed top
# ============================================================================

# Two repairs of run S10 on the routed database, after which only the
# touched nets are routed again:
# * The tree builder clusters a few registers with a leaf buffer up to 82 um
#   away, and the longest leaf wire broke the clock slew limit at the
#   typical corner (64.2 ps against 60 ps). A clock pin farther than the
#   limit below from its leaf driver gets a buffer halfway along the wire.
# * Flat timing takes the port budgets from the mean arrival over the lanes'
#   registers as well, which is 17 ps earlier at the fast corner, and three
#   request inputs then missed hold by up to 6.2 ps. Input paths with less
#   than the hold margin below, timed on the extracted top, get delay
#   buffers at their register.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_ROOT)/flow/lib/clock.tcl

read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}

# A new cell and its net never share a name, because the parasitics of such
# a net were lost (run S01)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set limit  [expr {60.0 * $dbu}]

# ----------------------------------------------------------------------------
# Port hold on the extracted top
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the database of its session,
# and the router then met 267,000 markers (run T05), so the first session
# (ROUTE_ECO_STEP = times) only writes the input paths short of the margin,
# and the second one makes the changes.
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hold_margin 20.0
set hold_step   12.0
set hold_file   $::env(RESULTS_DIR)/route_eco_hold.txt

if {$::env(ROUTE_ECO_STEP) eq "times"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/route_eco.spef
  read_spef $::env(RESULTS_DIR)/route_eco.spef
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)/func.sdc
  set_propagated_clock [all_clocks]

  set channel [open $hold_file w]
  foreach path [find_timing_paths -path_delay min -corner fast -from [all_inputs] \
                  -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
    puts $channel [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  close $channel
  exit
}

set hold_pins {}
set channel [open $hold_file]
foreach line [split [string trim [read $channel]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name slack
  set pin [sta::sta_to_db_pin [get_pins $name]]
  set count [expr {int(ceil(($hold_margin - $slack) / $hold_step))}]
  lappend hold_pins [list $pin $count $slack]
}
close $channel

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
if {![llength $far] && ![llength $hold_pins]} {
  utl::info FLW 970 "No clock pin is farther than [expr {$limit / $dbu}] um from its leaf driver,\
    and no input path has less than $hold_margin ps of hold"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  utl::info FLW 974 "Route ECO written with no change"
  exit
}

# ----------------------------------------------------------------------------
# Buffers, placed with every other cell held
# ----------------------------------------------------------------------------
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

global_route -start_incremental
set touched {}
foreach entry $far {
  lassign $entry pin driver x y
  set source [$pin getNet]
  set name [string map [list . _ / _ "\[" _ "\]" _ "\\" "" "\$" _] [[$pin getInst] getName]]
  set buffer [odb::dbInst_create $block $master "${name}_clock_eco"]
  set net [odb::dbNet_create $block "${name}_clock_eco_net"]
  $net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend touched $source $net
  utl::info FLW 971 [format "%s: clock pin %.1f um from %s, buffered halfway" \
    [[$pin getInst] getName] [expr {(abs([lindex [$pin getAvgXY] 1] - [lindex [$driver getAvgXY] 1]) \
    + abs([lindex [$pin getAvgXY] 2] - [lindex [$driver getAvgXY] 2])) / double($dbu)}] \
    [[$driver getInst] getName]]
}
foreach entry $hold_pins {
  lassign $entry pin count slack
  set name [string map [list . _ / _ "\[" _ "\]" _ "\\" "" "\$" _] [[$pin getInst] getName]]
  lassign [$pin getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set source [$pin getNet]
    set buffer [odb::dbInst_create $block $hold_master "${name}_hold_eco_$index"]
    set net [odb::dbNet_create $block "${name}_hold_eco_net_$index"]
    $pin disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend touched $source $net
  }
  utl::info FLW 973 [format "%s: hold %.1f ps, %d delay buffers" [$pin getName] $slack $count]
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/clock_eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/clock_eco_route_drc.rpt -verbose 1
if {![design_is_routed]} {
  utl::error FLW 972 "The top has unrouted nets after the clock ECO"
}

# ----------------------------------------------------------------------------
# Fillers and result
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
utl::info FLW 974 "Route ECO written"
