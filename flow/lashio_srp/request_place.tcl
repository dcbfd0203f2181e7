# ============================================================================
# request_place.tcl  Request control placed beside the request pins
# ============================================================================

# At the 1.4 GHz grade the request input keeps 354 ps of the cycle, and the
# global placer put the registers that req_valid reaches in the hub beside
# the register core, so about 190 ps of it went on the wire along the
# central channel (run K03). Those registers and the gates between them and
# req_valid also take register-launched inputs from the register core's
# decode, so they are moved halfway between the request pin and the register
# core, which splits the long wire between the two kinds of path. The move
# comes before the chains are stitched. A fence was tried first, and the
# global placer diverged on its 25 cells (GPL-0304).
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

set members {}
foreach cell [get_fanout -from [get_ports req_valid] -flat -only_cells] {
  if {[get_full_name $cell] eq ""} {
    continue
  }
  lappend members [sta::sta_to_db_inst $cell]
}
if {[llength $members] == 0 || [llength $members] > 100} {
  utl::error FLW 950 "request control: [llength $members] cells behind req_valid, expected 1 to 100"
}

# Register core's own registers, as the global placer left them
set core_x 0
set core_count 0
foreach inst [$block getInsts] {
  if {![string match {u_reg_core.*} [$inst getName]] || [lsearch -exact $members $inst] >= 0} {
    continue
  }
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set core_x [expr {$core_x + [lindex [$inst getLocation] 0]}]
  incr core_count
}
if {$core_count == 0} {
  utl::error FLW 952 "request control: no register of u_reg_core found"
}
set core_x [expr {$core_x / $core_count}]

# Halfway along the central channel, clear of the lanes' row halo
set pin   [[lindex [[$block findBTerm req_valid] getBPins] 0] getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
set width [expr {round(12.0 * $dbu)}]
set x_min [expr {($pin_x + $core_x) / 2 - $width / 2}]
set x_max [expr {$x_min + $width}]
set halo  [expr {round(1.08 * $dbu)}]
set y_min [$core yMin]
set y_max [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "srp_lane"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $x_min || [$box xMin] >= $x_max} {
    continue
  }
  if {[$box yMax] <= $pin_y} {
    set y_min [expr {max($y_min, [$box yMax] + $halo)}]
  } else {
    set y_max [expr {min($y_max, [$box yMin] - $halo)}]
  }
}
set y_min [expr {max($y_min, $pin_y - round(6.0 * $dbu))}]
set y_max [expr {min($y_max, $pin_y + round(6.0 * $dbu))}]

# Spread on a grid over the area; detailed placement legalizes them
set columns 6
set rows    [expr {([llength $members] + $columns - 1) / $columns}]
set step_x  [expr {($x_max - $x_min) / $columns}]
set step_y  [expr {($y_max - $y_min) / $rows}]
set index 0
foreach inst $members {
  set x [expr {$x_min + ($index % $columns) * $step_x}]
  set y [expr {$y_min + ($index / $columns) * $step_y}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr index
}
utl::info FLW 951 [format "request control: %d cells moved into (%.2f %.2f) to (%.2f %.2f) um" \
  [llength $members] [expr {double($x_min) / $dbu}] [expr {double($y_min) / $dbu}] \
  [expr {double($x_max) / $dbu}] [expr {double($y_max) / $dbu}]]

source $::env(PROJECT_ROOT)/flow/lib/post_global_place.tcl
