# ============================================================================
# pin_keepout.tcl  Placement keep-out behind the top's pin spans
# ============================================================================

# Cells keep 2 um off each edge's pin span, which leaves the wires from the
# pins room to change layer before they meet the first cells. The blockages
# are made after the tap cells, so that they cut no row.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set depth [expr {round(2.0 * $dbu)}]

set spans {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= [$core xMin]} {
      set edge west
      set position $y
    } elseif {$x >= [$core xMax]} {
      set edge east
      set position $y
    } elseif {$y <= [$core yMin]} {
      set edge south
      set position $x
    } else {
      set edge north
      set position $x
    }
    if {[dict exists $spans $edge]} {
      lassign [dict get $spans $edge] low high
      dict set spans $edge [list [expr {min($low, $position)}] [expr {max($high, $position)}]]
    } else {
      dict set spans $edge [list $position $position]
    }
  }
}

# A blockage over a row's end cap fails the placement check, so each box
# stops short of the fixed cells that it would cover
proc clear_of_fixed {box} {
  lassign $box x_min y_min x_max y_max
  set centre [expr {($x_min + $x_max) / 2}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] <= $x_min || [$cell xMin] >= $x_max || [$cell yMax] <= $y_min || [$cell yMin] >= $y_max} {
      continue
    }
    if {([$cell xMin] + [$cell xMax]) / 2 < $centre} {
      set x_min [$cell xMax]
    } else {
      set x_max [$cell xMin]
    }
  }
  return [list $x_min $y_min $x_max $y_max]
}

dict for {edge span} $spans {
  lassign $span low high
  switch $edge {
    west  { set box [list [$core xMin] $low [expr {[$core xMin] + $depth}] $high] }
    east  { set box [list [expr {[$core xMax] - $depth}] $low [$core xMax] $high] }
    south { set box [list $low [$core yMin] $high [expr {[$core yMin] + $depth}]] }
    north { set box [list $low [expr {[$core yMax] - $depth}] $high [$core yMax]] }
  }
  lassign [clear_of_fixed $box] x_min y_min x_max y_max
  odb::dbBlockage_create $block $x_min $y_min $x_max $y_max
  utl::info FLW 946 [format "%s pins: cells kept out of (%.2f %.2f) to (%.2f %.2f) um" $edge \
    [expr {double($x_min) / $dbu}] [expr {double($y_min) / $dbu}] \
    [expr {double($x_max) / $dbu}] [expr {double($y_max) / $dbu}]]
}
