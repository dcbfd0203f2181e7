# ============================================================================
# clock.tcl  SRAM clock pins moved onto the register tree
# ============================================================================

# The tree builder puts SRAMs on a macro tree of their own, which clocks them
# far from their registers. Their clock pins are cut before the tree is built
# and joined afterwards to the leaf net of the nearest register on the same
# root.

# Clock arrival procedures of the sign-off SDC helpers
source /opt/signoff/sdc.tcl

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

# Clock arrival in ps at the slow corner, midway between early and late
proc ::clock::arrival {iterm} {
  sta::worst_slack_cmd max
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  dict for {clock corners} $times {
    if {[dict exists $corners slow]} {
      return [sta::time_sta_ui [dict get $corners slow]]
    }
  }
  return ""
}

proc ::clock::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# A buffer next to a macro's clock pin, between it and its present net. The
# names take the macro's without its dots: Yosys refuses a cell and a wire of
# one name, and the SPEF reader loses coupling nodes of a dotted net name.
proc ::clock::insert_driver {pin index} {
  set block [ord::get_db_block]
  set inst [$pin getInst]
  set master [[ord::get_db] findMaster $::clock::macro_buffer]
  set name [string map {. _ / _ [ _ ] _} [$inst getName]]
  set buffer [odb::dbInst_create $block $master "${name}_clock_buffer_$index"]
  set net [odb::dbNet_create $block "${name}_clock_$index"]
  $net setSigType CLOCK
  set source [$pin getNet]
  $pin disconnect
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $pin connect $net

  set core [$block getCoreArea]
  lassign [$pin getAvgXY] found x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Each SRAM clock pin is driven by a short chain of buffers beside it, fed
# from the nearest tree net of its own root that is early enough, and
# lengthened until the pin is within the window below the registers' mean
# arrival. A pin joined straight to a register leaf loads that leaf with a
# long wire and lands far behind the registers.
namespace eval ::clock {
  variable macro_buffer BUFx4_ASAP7_75t_L
  variable early_window 15.0
  variable chain_limit  8
}

proc ::clock::attach_macros {} {
  variable detached
  variable early_window
  variable chain_limit
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Mean register arrival of each clock
  set means {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set values {}
    dict for {pin corners} $pins {
      if {[dict exists $corners slow]} {
        lappend values [sta::time_sta_ui [dict get $corners slow]]
      }
    }
    dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }

  # Tree nets that feed registers or clock gates, with their arrival
  set sources {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getType] eq "BLOCK"} {
      continue
    }
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    if {[dict exists $sources [$net getName]]} {
      continue
    }
    set driver [::clock::driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$pin getAvgXY] found x y
    dict set sources [$net getName] [list $x $y $net [::clock::arrival $driver]]
  }

  foreach entry $detached {
    lassign $entry inst root_name
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set clock [expr {[dict exists $means $root_name] ? $root_name : [lindex [dict keys $means] 0]}]
    set target [dict get $means $clock]

    # Nearest early source on the SRAM's own root
    set best ""
    set best_distance inf
    dict for {name source} $sources {
      lassign $source source_x source_y net time
      set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
      if {$distance < $best_distance && $time ne "" && $time < $target - 2 * $early_window
          && [::clock::root_of $net] eq $root_name} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 931 "No early tree net of $root_name near [$inst getName]"
    }
    $pin connect $best

    # Chain
    set length 0
    while {$length < $chain_limit} {
      ::clock::insert_driver $pin $length
      incr length
      estimate_parasitics -placement
      set time [::clock::arrival $pin]
      if {$time >= $target - $early_window} {
        break
      }
    }
    utl::info FLW 934 [format "%s: clock at %.1f ps through %d buffers, registers at %.1f ps" \
      [$inst getName] $time $length $target]
  }
  utl::info FLW 932 "[llength $detached] macro clock pins joined to the register tree"
}

# Trunk nets, which feed only tree buffers and clock gates, are routed at
# double width and spacing on the layers given as FIRST:LAST. Leaf nets keep
# the default rule. Every ASAP7 layer is rectangle-only, and a double-width
# wire on M2 to M5 left notches at its vias that the router could not clear.
proc ::clock::widen_trunks {ports layers} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk -width [list $layers *2] -spacing [list $layers *2]
  }

  set pending {}
  foreach name $ports {
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      lappend pending [$port getNet]
    }
  }

  set trunks 0
  set nets 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr nets
    set leaf 0
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKINV|INV)} $master]} {
        set output [$inst findITerm Y]
      } elseif {[string match {ICG*} $master] && [$iterm getMTerm] eq [[$inst findITerm CLK] getMTerm]} {
        set output [$inst findITerm GCLK]
      } else {
        set leaf 1
        continue
      }
      if {[$output getNet] ne "NULL"} {
        lappend next [$output getNet]
      }
    }
    if {!$leaf && [llength $next]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
    }
    lappend pending {*}$next
  }
  utl::info FLW 933 "$trunks of $nets clock nets routed at double width and spacing"
}
