# ============================================================================
# route_repair.tcl  Setup repair on the routed database
# ============================================================================

# Reads the detailed route (REPAIR_INPUT) and times it on the parasitics
# that flow/lib/extract_spef.tcl extracted from it (REPAIR_SPEF), read once
# for each corner. Cells on paths that miss setup by
# less than REPAIR_SETUP_MARGIN are sized up one step, a few rounds, and
# only the nets on their pins are routed again. The result replaces
# 5_2_route.odb, which the fill stage reads. repair_timing is not used here:
# on the routed top it stopped with RSZ-0074 on stale global routes, and
# crashed (signal 11) with them left out.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(REPAIR_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

set block  [ord::get_db_block]
set margin [expr {$::env(REPAIR_SETUP_MARGIN) * 1e-12}]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
foreach scene {slow fast} {
  read_spef -corner $scene $::env(REPAIR_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

proc report_worst {when} {
  utl::info FLW 970 [format "%-6s setup WNS %7.1f ps, TNS %8.1f ps, hold WNS %7.1f ps" $when \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
report_worst before

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
# Each usable master by family (name without its drive) and threshold,
# ordered by drive. Cells the flow does not use are left out.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDF* TAPCELL* FILLER* DECAP*}
set sizes {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {![regexp {^([A-Z0-9]+)x([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $name -> family drive flavor vt]} {
      continue
    }
    set skip 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {!$skip} {
      dict lappend sizes "$family$flavor $vt" [list $drive $name]
    }
  }
}

proc next_size {name} {
  if {![regexp {^([A-Z0-9]+)x([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $name -> family drive flavor vt]} {
    return ""
  }
  set key "$family$flavor $vt"
  if {![dict exists $::sizes $key]} {
    return ""
  }
  foreach entry [lsort -integer -index 0 [dict get $::sizes $key]] {
    if {[lindex $entry 0] > $drive} {
      return [lindex $entry 1]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# Incremental global routing starts before any change, so that it takes
# every net that a resized or moved cell touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
global_route -start_incremental

set resized {}
for {set round 1} {$round <= 3} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max [sta::time_sta_ui $margin]]
  if {![llength $paths]} {
    break
  }
  set this_round 0
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set pin_name [get_full_name $pin]
      if {![regsub {/[^/]+$} $pin_name {} inst_name]} {
        continue
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [dict exists $resized $inst_name]} {
        continue
      }
      set bigger [next_size [[$inst getMaster] getName]]
      if {$bigger eq ""} {
        continue
      }
      replace_cell $inst_name $bigger
      dict set resized $inst_name $bigger
      incr this_round
    }
  }
  utl::info FLW 973 "round $round: [llength $paths] paths within the margin, $this_round cells sized up"
  report_worst "round $round"
  if {!$this_round} {
    break
  }
}

if {![dict size $resized]} {
  utl::info FLW 971 "No cell sized up, the routed database is kept"
  write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

# ----------------------------------------------------------------------------
# Legalize and route the touched nets again
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose

set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $resized $name] && [dict get $before $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
utl::info FLW 971 "[dict size $resized] cells sized up, [dict size $nets] nets routed again"

dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/repair_congestion.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/repair_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/repair_maze.log -verbose 1
if {![design_is_routed]} {
  utl::error FLW 972 "Nets are left unrouted after the repair"
}
write_db $::env(RESULTS_DIR)/5_2_route.odb
