# ============================================================================
# clock.tcl  Clock tree setup of lashio_srp
# ============================================================================

source $::env(PROJECT_ROOT)/flow/lib/clock.tcl

# Clock wires are estimated as M5, which the tree is routed on, rather than
# at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Lane clock pins
# ----------------------------------------------------------------------------
# The tree builder puts the lanes on the macro tree with the clock gates and
# balances the register tree against it with a long chain of delay buffers.
# The lane clock pins are cut before the tree instead. Afterwards a BUFx12 at
# the clock port drives a branch to the lanes, and a chain of buffers at each
# lane pin is lengthened until the lane's registers, behind the insertion
# delay in its Liberty view, meet the mean of the top's registers. Where the
# lanes come out late, the top's tree is delayed at its root instead.
namespace eval ::lanes {
  variable master      srp_lane
  variable root_buffer BUFx12_ASAP7_75t_L
  variable delay_limit 12
  variable detached    {}
}

# Mean of the lane's shortest and longest clock tree path in a Liberty view
proc ::lanes::internal_latency {library} {
  set channel [open $library]
  set text [read $channel]
  close $channel
  set values {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 936 "$library gives no ${kind}_clock_tree_path"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc ::lanes::detach {} {
  variable master
  variable detached
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set pin [$inst findITerm clk]
    lappend detached [list $inst [[$pin getNet] getName]]
    $pin disconnect
  }
  utl::info FLW 935 "[llength $detached] lane clock pins detached before the tree"
}

proc ::lanes::attach {library} {
  variable detached
  variable root_buffer
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set internal [::lanes::internal_latency $library]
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

  # A branch of its own from each clock port, which the lanes share
  set branches {}
  foreach entry $detached {
    set root_name [lindex $entry 1]
    if {[dict exists $branches $root_name]} {
      continue
    }
    set net [$block findNet $root_name]
    set box [[lindex [$net getBTerms] 0] getBBox]
    set master [[ord::get_db] findMaster $root_buffer]
    set buffer [odb::dbInst_create $block $master "lane_${root_name}_root"]
    set branch [odb::dbNet_create $block "lane_${root_name}"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - [$master getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set branches $root_name $branch
  }

  # Chain at each lane pin
  set lane_times {}
  foreach entry $detached {
    lassign $entry inst root_name
    set pin [$inst findITerm clk]
    set target [expr {[dict get $means $root_name] - $internal}]
    $pin connect [dict get $branches $root_name]
    set length 0
    while {$length < $::clock::chain_limit} {
      ::clock::insert_driver $pin $length
      incr length
      estimate_parasitics -placement
      set time [::clock::arrival $pin]
      if {$time >= $target - $::clock::early_window} {
        break
      }
    }
    utl::info FLW 938 [format "%s: clock pin at %.1f ps through %d buffers, its registers at %.1f ps, the top's at %.1f ps" \
      [$inst getName] $time $length [expr {$time + $internal}] [dict get $means $root_name]]
    dict lappend lane_times $root_name [expr {$time + $internal}]
  }

  # Where even one buffer leaves the lanes' registers behind the top's, the
  # top's own tree is delayed at its root until the two meet
  dict for {root_name times} $lane_times {
    set lane_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set top_mean [dict get $means $root_name]
    set net [$block findNet $root_name]
    set length 0
    while {$top_mean < $lane_mean - $::clock::early_window && $length < $::lanes::delay_limit} {
      set net [::lanes::delay_root $net [dict get $branches $root_name] $root_name $length]
      incr length
      estimate_parasitics -placement
      set top_mean [::lanes::register_mean $root_name]
    }
    utl::info FLW 939 [format "%s: %d buffers at the root of the top's tree, its registers at %.1f ps, the lanes' at %.1f ps" \
      $root_name $length $top_mean $lane_mean]
  }
}

proc ::lanes::register_mean {clock} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    if {[dict exists $corners slow]} {
      lappend values [sta::time_sta_ui [dict get $corners slow]]
    }
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# A buffer between a clock net and every load on it but the lane branch,
# placed at the net's driver. Returns the net that now feeds those loads.
proc ::lanes::delay_root {net branch root_name index} {
  variable root_buffer
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $root_buffer]
  set name "${root_name}_root_delay_$index"
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  set delayed [odb::dbNet_create $block $name]
  $delayed setSigType CLOCK

  set branch_driver [::clock::driver_of $branch]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne [$branch_driver getInst]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed

  set driver [::clock::driver_of $net]
  if {$driver eq "NULL"} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  } else {
    lassign [[$driver getInst] getLocation] x y
  }
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $delayed
}

# ----------------------------------------------------------------------------
# Clock gate branches
# ----------------------------------------------------------------------------
# The tree builder's own latency balancing put chains of delay buffers far
# from the gates they delay, and their routed wires came out up to 100 ps
# slower than estimated (run T05). Its -delay_buffer_derate does not stop
# them, so those buffers are taken out after the tree is built, and each
# clock gate's branch is delayed instead by a chain of buffers beside the
# gate, until its registers meet the latest branch of their clock. Registers
# without a gate are delayed at the root buffer of their own tree.
namespace eval ::gates {
  variable window      8.0
  variable chain_limit 10
}

# The library names a chain after its pin's instance, so a chain at a gate
# inside a generate loop carries the name's escaped brackets, which the SPEF
# reader refuses (STA-1670, run T06). Those chains are renamed without them.
proc ::gates::clean_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach objects [list [$block getInsts] [$block getNets]] {
    foreach object $objects {
      set name [$object getName]
      if {[string first "\\" $name] >= 0 && [regexp {_clock(_buffer)?_[0-9]+$} $name]} {
        $object rename [string map [list "\\" ""] $name]
        incr renamed
      }
    }
  }
  utl::info FLW 946 "$renamed clock chain cells and nets renamed"
}

proc ::gates::remove_delay_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  utl::info FLW 944 "$removed delay buffers of the tree builder removed"
}

# Clock gate or root buffer that heads the branch of a register clock net
proc ::gates::head_of {net} {
  set head "NULL"
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [::clock::driver_of $net]
    if {$driver eq "NULL"} {
      return $head
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    set head [$inst findITerm A]
    if {$head eq "NULL" || [$head getNet] eq "NULL"} {
      return "NULL"
    }
    set net [$head getNet]
  }
  return "NULL"
}

# True when a clock gate lies below an instance's output
proc ::gates::feeds_gate {inst} {
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match ICG* [[$load getMaster] getName]]} {
        return 1
      }
      set output [$load findITerm Y]
      if {$output ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return 0
}

proc ::gates::balance {} {
  variable window
  variable chain_limit
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Mean register arrival behind each branch head
  set branches {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set head [::gates::head_of [$iterm getNet]]
      if {$head eq "NULL"} {
        continue
      }
      dict lappend branches $clock $head [sta::time_sta_ui [dict get $corners slow]]
    }
  }

  dict for {clock heads} $branches {
    set means {}
    set latest -inf
    dict for {head times} $heads {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      dict set means $head $mean
      set latest [expr {max($latest, $mean)}]
    }

    # Chain at each early head
    set inserted 0
    dict for {head mean} $means {
      set need [expr {$latest - $mean}]
      if {$need <= $window} {
        continue
      }
      set inst [$head getInst]
      if {![string match ICG* [[$inst getMaster] getName]] && [::gates::feeds_gate $inst]} {
        utl::warn FLW 942 [format "%s %s: a clock gate lies below, so its %.1f ps are left" \
          $clock [$inst getName] $need]
        continue
      }
      set start [::clock::arrival $head]
      set length 0
      while {$length < $chain_limit} {
        ::clock::insert_driver $head $length
        incr length
        estimate_parasitics -placement
        if {[::clock::arrival $head] - $start >= $need - $window} {
          break
        }
      }
      incr inserted $length
      utl::info FLW 940 [format "%s %s: %d buffers for %.1f ps" $clock \
        [[$head getInst] getName] $length $need]
    }
    utl::info FLW 941 [format "%s: %d branches, %d buffers, latest branch at %.1f ps" \
      $clock [dict size $means] $inserted $latest]
  }
}

::lanes::detach

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
::clock::detach_macros {fakeram_256x128 fakeram7_256x256}
