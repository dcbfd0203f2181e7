# ============================================================================
# scan.tcl  Scan flop replacement and chain stitching
# ============================================================================

# ASAP7 scan flops have no asynchronous reset and SDFH has only QN, so every
# chain inverts at each stage. The block's setup.tcl names the chains, the
# shift enable port and the synchronizers, which stay out of the chains.

namespace eval ::scan {
  variable port_buffer BUFx4_ASAP7_75t_L
}

# ----------------------------------------------------------------------------
# Net procedures
# ----------------------------------------------------------------------------
proc ::scan::port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 901 "Scan port $name does not exist"
  }
  return [$port getNet]
}

# Driver of a net as {pin ITERM} or {port BTERM}
proc ::scan::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {}
}

# A name for a new cell or net, without the brackets and dots that the
# sign-off parasitics and power readers take for bus or hierarchy marks
proc ::scan::plain_name {name} {
  return [string map {[ _ ] {} . _} $name]
}

proc ::scan::is_buffer {inst} {
  return [string match {BUF*} [[$inst getMaster] getName]]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc ::scan::clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    lassign [::scan::driver $net] kind driver
    if {$kind eq "port"} {
      return [$driver getName]
    }
    if {$kind eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match {ICG*} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 902 "Clock of [[$iterm getInst] getName] comes from $master"
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Flop replacement
# ----------------------------------------------------------------------------
# Each flop but the synchronizers becomes the scan flop of the same drive and
# threshold, under the same name, on the same nets and in the same place
proc ::scan::replace_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set shift_enable [::scan::port_net $::design::scan_enable]

  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match {DFF*} $master_name]} {
      continue
    }
    set name [$inst getName]
    if {[string match $::design::synchronizer_pattern $name]} {
      incr kept
      continue
    }
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavor]} {
      utl::error FLW 903 "$name is a $master_name, which has no scan twin"
    }
    set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavor}"]

    # Old flop
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    # Scan flop
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $shift_enable
    if {$status ne "NONE"} {
      $scan_flop setOrient $orientation
      $scan_flop setLocation {*}$location
      $scan_flop setPlacementStatus $status
    }
    incr swapped
  }
  utl::info FLW 904 "Scan replacement: $swapped flops swapped, $kept synchronizer flops kept"
}

# ----------------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------------
# Clock branch of a flop: the clock gate whose output reaches its clock pin,
# or the ungated tree of its port
proc ::scan::clock_branch {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    lassign [::scan::driver $net] kind driver
    if {$kind eq "port"} {
      return "port [$driver getName]"
    }
    if {$kind eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match {ICG*} $master]} {
      return "gate [$inst getName]"
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      utl::error FLW 908 "Clock of [[$iterm getInst] getName] comes from $master"
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 909 "Clock branch of [[$iterm getInst] getName] not found"
}

# Serpentine through horizontal bands. The band height that gives the
# shortest path through n flops spread over w by h is about sqrt(3wh/n).
proc ::scan::serpentine {flops row_height} {
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $row_height}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + $row_height}]
  set rows [expr {max(1, round(sqrt(3.0 * $width * $height / [llength $flops]) / $row_height))}]
  set band_height [expr {$rows * $row_height}]
  set bottom [tcl::mathfunc::min {*}$ys]

  set keyed {}
  foreach inst $flops x $xs y $ys {
    set band [expr {int(($y - $bottom) / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Flops of one clock in scan order. Consecutive flops of different clock
# branches see the skew between the branches at the fast corner, and each
# such link needs hold buffers, so the flops of a branch are kept together:
# the branches in a serpentine of their centres, then each branch in a
# serpentine of its own.
proc ::scan::branch_order {flops row_height} {
  set branches {}
  foreach inst $flops {
    dict lappend branches [::scan::clock_branch [$inst findITerm CLK]] $inst
  }

  set centres {}
  dict for {branch members} $branches {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    set count [llength $members]
    lappend centres [list [expr {$x / $count}] [expr {$y / $count}] $branch]
  }

  set band_height [expr {20 * $row_height}]
  set keyed {}
  foreach centre $centres {
    lassign $centre x y branch
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $branch]
  }

  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered {*}[::scan::serpentine [dict get $branches [lindex $entry 2]] $row_height]
  }
  utl::info FLW 910 "Scan order: [llength $flops] flops in [dict size $branches] clock branches"
  return $ordered
}

# Manhattan distance from a port to a flop
proc ::scan::distance {port_name inst} {
  set box [[[ord::get_db_block] findBTerm $port_name] getBBox]
  lassign [$inst getLocation] x y
  return [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
}

# Net read by a chain's first flop: the port's net, or the output of the
# buffer that the flow put on the port
proc ::scan::chain_input {port_name} {
  set net [::scan::port_net $port_name]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[::scan::is_buffer $inst]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# The RTL ties each scan output low. The pin that reads the tie (the port, or
# the input of its port buffer) is cut from it and joined to the chain. A port
# read straight from the tie gets a buffer of its own, so that the last flop
# does not drive the pin.
proc ::scan::connect_output {port_name net} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set reader $port
  set tie_net [$port getNet]
  lassign [::scan::driver $tie_net] kind driver
  if {$kind eq "pin" && [::scan::is_buffer [$driver getInst]]} {
    set reader [[$driver getInst] findITerm A]
    set tie_net [$reader getNet]
    lassign [::scan::driver $tie_net] kind driver
  }
  if {$kind ne "pin" || ![string match {TIE*} [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 905 "Scan output $port_name is not tied off"
  }

  $reader disconnect
  if {$reader eq $port} {
    set master [[ord::get_db] findMaster $::scan::port_buffer]
    set name [::scan::plain_name $port_name]
    set buffer [odb::dbInst_create $block $master "${name}_buffer"]
    set port_net [odb::dbNet_create $block "${name}_port"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $port connect $port_net

    set core [$block getCoreArea]
    set pin [$port getBBox]
    set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [$master getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  } else {
    $reader connect $net
  }

  if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $tie_net
  }
}

# Chains of one clock share that clock's scan flops in equal runs
proc ::scan::stitch_chains {} {
  set block [ord::get_db_block]

  # Scan flops by clock
  set domains {}
  foreach inst [$block getInsts] {
    if {[string match {SDF*} [[$inst getMaster] getName]]} {
      dict lappend domains [::scan::clock_source [$inst findITerm CLK]] $inst
    }
  }
  set chains_by_clock {}
  foreach chain $::design::scan_chains {
    dict lappend chains_by_clock [lindex $chain 0] $chain
  }
  dict for {clock flops} $domains {
    if {![dict exists $chains_by_clock $clock]} {
      utl::error FLW 906 "[llength $flops] scan flops on clock '$clock' have no chain"
    }
  }

  # Chains
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  dict for {clock chains} $chains_by_clock {
    set ordered [::scan::branch_order [dict get $domains $clock] $row_height]
    set count [llength $chains]
    set total [llength $ordered]
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $chains $index] clock input output
      set first [expr {$index * $total / $count}]
      set last [expr {($index + 1) * $total / $count - 1}]

      # The run starts at the end nearer its scan input. A far first flop
      # hangs a long wire on the input, and the hold repair on that wire costs
      # the func mode's input budget its setup slack.
      set flops [lrange $ordered $first $last]
      if {[::scan::distance $input [lindex $flops end]] < [::scan::distance $input [lindex $flops 0]]} {
        set flops [lreverse $flops]
      }

      set previous [::scan::chain_input $input]
      set crossings 0
      set branch ""
      foreach inst $flops {
        set flop_branch [::scan::clock_branch [$inst findITerm CLK]]
        if {$branch ne "" && $flop_branch ne $branch} {
          incr crossings
        }
        set branch $flop_branch
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[::scan::plain_name [$inst getName]]_scan"]
          [$inst findITerm QN] connect $previous
        }
      }
      ::scan::connect_output $output $previous
      utl::info FLW 907 "Scan chain $input to $output on $clock: [expr {$last - $first + 1}] flops,\
        $crossings clock branch crossings"
    }
  }
}
