# ============================================================================
# final_grid.tcl  M9 straps between the bump columns
# ============================================================================

source $::env(PROJECT_ROOT)/flow/lib/upper_metal_rc.tcl

# The grid builder drops an M9 strap closer than 2.2 um to its neighbour, so
# the four 2 um straps under each pad hold 8 um of copper, and the top then
# dropped 1.62% on VDD and 1.67% on VSS against 1.6% (run T06). M9 carries no
# signal, so two more 2 um straps are drawn in each 10.4 um gap between two
# columns, each with the net of the column beside it and the V8 cuts of that
# net's pad straps. A third strap in each gap gained nothing, because the
# worst points lie under the other net's column, which M8 alone crosses. The
# deck asks 1 um between M9 straps.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m9    [[[ord::get_db] getTech] findLayer M9]
set strap_width [expr {round(2.0 * $dbu)}]
set gap_straps  2
set min_gap     [expr {round(1.2 * $dbu)}]

# ----------------------------------------------------------------------------
# Columns of pad straps, and the V8 cuts of one strap of each net
# ----------------------------------------------------------------------------
set straps {}
set cuts {}
foreach name {VDD VSS} {
  set swire [lindex [[$block findNet $name] getSWires] 0]
  dict set swires $name $swire
  foreach box [$swire getWires] {
    if {$box ne "" && ![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
      lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $name]
    }
  }
}
set straps [lsort -integer -index 0 $straps]

set columns {}
foreach strap $straps {
  lassign $strap x_min x_max y_min y_max name
  set last [lindex $columns end]
  if {[llength $columns] && [lindex $last 4] eq $name && $x_min - [lindex $last 1] < 3 * $strap_width} {
    lset columns end 1 $x_max
  } else {
    lappend columns [list $x_min $x_max $y_min $y_max $name $strap]
  }
}

# Cuts of the first strap of each net, as via and origin
foreach name {VDD VSS} {
  foreach column $columns {
    if {[lindex $column 4] eq $name} {
      lassign [lindex $column 5] x_min x_max
      set reference [expr {($x_min + $x_max) / 2}]
      break
    }
  }
  set list {}
  foreach box [[dict get $swires $name] getWires] {
    if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
      continue
    }
    if {![string match via8_9* [[$box getBlockVia] getName]]} {
      continue
    }
    lassign [$box getViaXY] x y
    if {$x == $reference} {
      lappend list [list [$box getBlockVia] $y]
    }
  }
  if {![llength $list]} {
    utl::error FLW 948 "No V8 cut found on the $name strap at [expr {$reference / double($dbu)}] um"
  }
  dict set cuts $name [list $reference $list]
}

# ----------------------------------------------------------------------------
# Straps in each gap
# ----------------------------------------------------------------------------
set added 0
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
  set gap_start [lindex $left 1]
  set gap_end   [lindex $right 0]
  set gap [expr {($gap_end - $gap_start - $gap_straps * $strap_width) / ($gap_straps + 1)}]
  if {$gap < $min_gap} {
    continue
  }
  for {set index 0} {$index < $gap_straps} {incr index} {
    set name [lindex [expr {$index == $gap_straps - 1 ? $right : $left}] 4]
    set centre [expr {$gap_start + $gap + $strap_width / 2 + $index * ($strap_width + $gap)}]
    set swire [dict get $swires $name]
    odb::dbSBox_create $swire $m9 [expr {$centre - $strap_width / 2}] [lindex $left 2] \
      [expr {$centre + $strap_width / 2}] [lindex $left 3] STRIPE
    lassign [dict get $cuts $name] reference list
    foreach cut $list {
      lassign $cut via y
      odb::dbSBox_create $swire $via $centre $y STRIPE
    }
    incr added
  }
}
utl::info FLW 947 "$added M9 straps drawn between the bump columns"
