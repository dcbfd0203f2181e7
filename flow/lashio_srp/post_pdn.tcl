# ============================================================================
# post_pdn.tcl  Reserved M7 tracks and supply strap ends
# ============================================================================

source $::env(PROJECT_ROOT)/flow/lib/reserved_tracks.tcl

# ----------------------------------------------------------------------------
# M7 strap ends
# ----------------------------------------------------------------------------
# The grid builder ends each M7 strap flush with the last M8 strap that it
# meets, so the V7 cuts there lack their end enclosure (V7.M7.EN.1, run S09).
# Every M7 strap is drawn on to the core's top and bottom edges instead.
set block [ord::get_db_block]
set core  [$block getCoreArea]

set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend straps [list $swire $box]
      }
    }
  }
}

foreach entry $straps {
  lassign $entry swire box
  set layer [$box getTechLayer]
  set shape [$box getWireShapeType]
  set x_min [$box xMin]
  set x_max [$box xMax]
  set y_min [expr {min([$box yMin], [$core yMin])}]
  set y_max [expr {max([$box yMax], [$core yMax])}]
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $layer $x_min $y_min $x_max $y_max $shape
}
utl::info FLW 943 "[llength $straps] M7 supply straps drawn to the core edges"
