# ============================================================================
# spares.tcl  Spare gates for a metal-only change
# ============================================================================

namespace eval ::spares {}

proc ::spares::place {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The spares stand in a loose grid of eight columns centred on the anchor
# registers, with a tie cell for every row. Their inputs are tied low and they
# are dont_touch, so that repair leaves them alone. Detailed placement
# legalizes them.
proc ::spares::insert {anchor_pattern cells tie_cell} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Anchor registers
  set anchors {}
  foreach inst [$block getInsts] {
    if {[string match $anchor_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend anchors $inst
    }
  }
  if {![llength $anchors]} {
    utl::error FLW 910 "No register matches the spare anchor $anchor_pattern"
  }
  set sum_x 0
  set sum_y 0
  foreach inst $anchors {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $anchors]}]
  set centre_y [expr {$sum_y / [llength $anchors]}]

  # Grid
  set site [[lindex [$block getRows] 0] getSite]
  set row_pitch [expr {2 * [$site getHeight]}]
  set column_pitch [expr {40 * [$site getWidth]}]
  set columns 8
  lassign $tie_cell tie_name tie_pin
  set tie_master [$db findMaster $tie_name]

  # Cells
  set index 0
  set ties {}
  set spares {}
  foreach {cell_name count} $cells {
    set master [$db findMaster $cell_name]
    if {$master eq "NULL"} {
      utl::error FLW 911 "Spare cell $cell_name is not in the libraries"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set row [expr {$index / $columns - 3}]
      set column [expr {$index % $columns}]
      if {$column == 0} {
        set tie [odb::dbInst_create $block $tie_master "spare_tie_$index"]
        set tie_net [odb::dbNet_create $block "spare_low_$index"]
        [$tie findITerm $tie_pin] connect $tie_net
        lappend ties $tie $tie_net
        ::spares::place $tie [expr {$centre_x - $column_pitch}] [expr {$centre_y + $row * $row_pitch}]
      }

      set spare [odb::dbInst_create $block $master "spare_$index"]
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend spares $spare
      ::spares::place $spare [expr {$centre_x + $column * $column_pitch}] [expr {$centre_y + $row * $row_pitch}]
      incr index
    }
  }

  # Supplies first, because global_connect passes over dont_touch cells
  global_connect
  foreach {tie net} $ties {
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
  }
  foreach spare $spares {
    $spare setDoNotTouch 1
  }
  utl::info FLW 912 "$index spare cells placed near [llength $anchors] registers of $anchor_pattern"
}
