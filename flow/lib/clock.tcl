# ============================================================================
# clock.tcl  SRAM clock pins moved onto the register tree
# ============================================================================

# The tree builder puts SRAMs on a macro tree of their own, which clocks them
# far from their registers. Their clock pins are cut before the tree is built
# and joined afterwards to the leaf net of the nearest register on the same
# root.

namespace eval ::clock {}

proc ::clock::detach_macros {masters} {
  variable detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend detached [list $inst [$net getName]]
    $pin disconnect
  }
  utl::info FLW 930 "[llength $detached] macro clock pins detached before the tree"
}

# Net that a clock tree net descends from, up through the tree's buffers
proc ::clock::root_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm A]
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [$net getName]
}

proc ::clock::attach_macros {} {
  variable detached
  set block [ord::get_db_block]

  # Register clock pins and their leaf nets
  set leaves {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getType] eq "BLOCK"} {
      continue
    }
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    lassign [$pin getAvgXY] found x y
    lappend leaves [list $x $y [$pin getNet]]
  }

  # Nearest leaf on the SRAM's own root
  foreach entry $detached {
    lassign $entry inst root_name
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance inf
    foreach leaf $leaves {
      lassign $leaf leaf_x leaf_y net
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance && [::clock::root_of $net] eq $root_name} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 931 "No register leaf of $root_name near [$inst getName]"
    }
    $pin connect $best
  }
  utl::info FLW 932 "[llength $detached] macro clock pins joined to register leaves"
}
