# ============================================================================
# eco_unknown_cell.tcl  Foreign or delay cell before a next-hop output
# ============================================================================

foreach name {ECO_CASE_ODB ECO_CASE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
set case bad
if {[info exists ::env(ECO_CASE)] && $::env(ECO_CASE) ne ""} {
  set case $::env(ECO_CASE)
}
if {$case ni {bad good}} {
  puts "ERROR: unknown ECO_CASE $case"
  exit 1
}

read_db $::env(ECO_CASE_ODB)
set block [ord::get_db_block]

# Next-hop output bit 0
set register [$block findInst {out_data\[0\]$_SDFF_PP0_}]
if {$register eq "NULL"} {
  puts "ERROR: no next-hop output register out_data\[0\]"
  exit 1
}
set data_pin [$register findITerm D]
set data_net [$data_pin getNet]
if {$data_net eq "NULL"} {
  puts "ERROR: out_data\[0\]/D is not connected"
  exit 1
}
regexp {_ASAP7_75t_(\w+)$} [[$register getMaster] getName] -> flavor

# ----------------------------------------------------------------------------
# Cells of the case
# ----------------------------------------------------------------------------
if {$case eq "bad"} {
  set cells [list AND2x2_ASAP7_75t_$flavor eco_case_gate TIEHIx1_ASAP7_75t_$flavor eco_case_tie]
} else {
  set cells [list HB2xp67_ASAP7_75t_R eco_case_hold]
}
set masters {}
set span 0
foreach {master_name inst_name} $cells {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || [$block findInst $inst_name] ne "NULL"} {
    puts "ERROR: no master $master_name, or $inst_name exists already"
    exit 1
  }
  lappend masters $master
  incr span [$master getWidth]
}

# ----------------------------------------------------------------------------
# Room in the register's row
# ----------------------------------------------------------------------------
# Filler and decap cells count as free room and are removed where the new
# cells go, so that the copy stays free of overlaps
set register_box [$register getBBox]
set row "NULL"
foreach candidate [$block getRows] {
  set box [$candidate getBBox]
  if {[$box yMin] == [$register_box yMin] && [$box xMin] <= [$register_box xMin]
      && [$box xMax] >= [$register_box xMax]} {
    set row $candidate
    break
  }
}
if {$row eq "NULL"} {
  puts "ERROR: no row holds [$register getName]"
  exit 1
}
set row_box [$row getBBox]
set site_width [[$row getSite] getWidth]

set blocked {}
set fillers {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] >= [$row_box yMax] || [$box yMax] <= [$row_box yMin]} {
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend fillers $inst
  } else {
    lappend blocked [list [$box xMin] [$box xMax]]
  }
}

proc is_free {start end} {
  foreach interval $::blocked {
    lassign $interval low high
    if {$start < $high && $end > $low} {
      return 0
    }
  }
  return 1
}

# Nearest free span on the site grid, first to the left of the register
set origin [$row_box xMin]
set left_site [expr {([$register_box xMin] - $origin) / $site_width}]
set right_site [expr {([$register_box xMax] - $origin + $site_width - 1) / $site_width}]
set span_sites [expr {($span + $site_width - 1) / $site_width}]
set row_sites [expr {([$row_box xMax] - $origin) / $site_width}]
set start_x ""
for {set step 0} {$step < 200 && $start_x eq ""} {incr step} {
  foreach site [list [expr {$left_site - $span_sites - $step}] [expr {$right_site + $step}]] {
    if {$site < 0 || $site + $span_sites > $row_sites} {
      continue
    }
    set x [expr {$origin + $site * $site_width}]
    if {[is_free $x [expr {$x + $span}]]} {
      set start_x $x
      break
    }
  }
}
if {$start_x eq ""} {
  puts "ERROR: no room for $span_sites sites near [$register getName]"
  exit 1
}

set removed 0
foreach inst $fillers {
  set box [$inst getBBox]
  if {[$box xMin] < $start_x + $span && [$box xMax] > $start_x} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

# ----------------------------------------------------------------------------
# New cells on the data pin
# ----------------------------------------------------------------------------
set x $start_x
set placed {}
foreach {master_name inst_name} $cells master $masters {
  set inst [odb::dbInst_create $block $master $inst_name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    switch [$iterm getSigType] {
      POWER  { $iterm connect [$block findNet VDD] }
      GROUND { $iterm connect [$block findNet VSS] }
    }
  }
  dict set placed $inst_name $inst
  incr x [$master getWidth]
}

# The changed net loses its wire and the new one gets none. The late change
# routes only the nets that it touches, so its run on the good copy still
# ends on these two unrouted nets (FLW 961), well after the walk.
if {[$data_net getWire] ne "NULL"} {
  odb::dbWire_destroy [$data_net getWire]
}
$data_pin disconnect
if {$case eq "bad"} {
  set tie_net [odb::dbNet_create $block eco_case_tie_high]
  [[dict get $placed eco_case_tie] findITerm H] connect $tie_net
  set gate [dict get $placed eco_case_gate]
  [$gate findITerm B] connect $tie_net
} else {
  set gate [dict get $placed eco_case_hold]
}
[$gate findITerm A] connect $data_net
set output_net [odb::dbNet_create $block eco_case_data]
[$gate findITerm Y] connect $output_net
$data_pin connect $output_net

write_db $::env(ECO_CASE_OUT)
puts "$case case: [[$gate getMaster] getName] [$gate getName] at $start_x [$row_box yMin]\
  drives [$register getName]/D, $removed filler cells removed"
