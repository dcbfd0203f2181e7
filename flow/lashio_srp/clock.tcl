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
# delay in its Liberty view, meet the mean of the top's registers.
namespace eval ::lanes {
  variable master      srp_lane
  variable root_buffer BUFx12_ASAP7_75t_L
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
  }
}

::lanes::detach

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
::clock::detach_macros {fakeram_256x128 fakeram7_256x256}
