# ============================================================================
# floorplan.tcl  Lanes, band SRAMs and pins of lashio_srp
# ============================================================================

# Outline, from the lane of 109.89 x 104.22 um
#   height   2 x 104.22 lane + 12 um central channel + 2 x 1.08 margin = 222.60 um
#   width    3:2 of the height                                        = 333.90 um
#   channel  (333.90 - 2 x 109.89 - 102 band - 2 x 1.08) / 2           = 4.98 um
# Snapping the lanes to rows and sites keeps the central channel and the
# plain channels beside the band within 12 um. The values are in DIE_AREA
# and CORE_AREA of config.mk.

source $::env(BLOCK_DIR)/setup.tcl

set block       [ord::get_db_block]
set tech        [[ord::get_db] getTech]
set dbu         [$block getDbUnitsPerMicron]
set core        [$block getCoreArea]
set die         [$block getDieArea]
set site        [[lindex [$block getRows] 0] getSite]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set die_left    [expr {double([$die xMin]) / $dbu}]
set die_right   [expr {double([$die xMax]) / $dbu}]
set die_bottom  [expr {double([$die yMin]) / $dbu}]
set die_top     [expr {double([$die yMax]) / $dbu}]

proc snap_up {value origin pitch} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

proc snap_down {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc find_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 940 "Pattern $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

proc soft_blockage {left bottom right top} {
  set blockage [odb::dbBlockage_create $::block \
    [expr {round($left * $::dbu)}] [expr {round($bottom * $::dbu)}] \
    [expr {round($right * $::dbu)}] [expr {round($top * $::dbu)}]]
  $blockage setSoft
}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# Each lane fills a corner of the core. The mirroring turns every lane's pins
# towards the band and towards the central channel.
foreach {name row side orientation} $::design::lane_plan {
  set lane [find_instance $name]
  lassign [size_of $lane] lane_width lane_height
  set x [expr {$side eq "west" ? $core_left : [snap_down [expr {$core_right - $lane_width}] $core_left $site_width]}]
  set y [expr {$row eq "south" ? $core_bottom : [snap_down [expr {$core_top - $lane_height}] $core_bottom $row_height]}]
  place_macro -macro_name [$lane getName] -location [list $x $y] -orientation $orientation

  # place_macro puts the lane's pins on the tracks, which can push a northern
  # lane past the last row: step it down a row until it fits
  while {[[$lane getBBox] yMax] > [$core yMax]} {
    set y [expr {$y - $row_height}]
    $lane setPlacementStatus NONE
    place_macro -macro_name [$lane getName] -location [list $x $y] -orientation $orientation
  }
}

set centre      [expr {($die_left + $die_right) / 2}]
set band_left   [snap_down [expr {$centre - $::design::band_width / 2}] $core_left $site_width]
set band_right  [snap_up [expr {$centre + $::design::band_width / 2}] $core_left $site_width]
set west_box    [[find_instance u_lane0] getBBox]
set south_box   [[find_instance u_lane2] getBBox]
set west_gap    [expr {$band_left - double([$west_box xMax]) / $dbu}]
set middle_low  [expr {double([$south_box yMax]) / $dbu}]
set middle_high [expr {double([$west_box yMin]) / $dbu}]
if {$west_gap > $::design::plain_channel_max || $middle_high - $middle_low > $::design::plain_channel_max} {
  utl::error FLW 941 "Plain channels of $west_gap and [expr {$middle_high - $middle_low}] um exceed $::design::plain_channel_max um"
}

# ----------------------------------------------------------------------------
# Band SRAMs
# ----------------------------------------------------------------------------
# Each pair faces a shared pin channel: the western SRAM is mirrored. The
# policy pairs stand against the band's edges at the north edge of the core,
# and the list pair at the south edge against the band's west side, which
# leaves the band's south-east corner to the register port.
proc place_pair {pair left bottom} {
  set west [find_instance [lindex $pair 0]]
  set east [find_instance [lindex $pair 1]]
  lassign [size_of $west] width height
  set east_left [snap_up [expr {$left + $width + $::design::sram_channel}] $::core_left $::site_width]
  place_macro -macro_name [$west getName] -location [list $left $bottom] -orientation MY
  place_macro -macro_name [$east getName] -location [list $east_left $bottom] -orientation R0
  soft_blockage [expr {$left + $width}] $bottom $east_left [expr {$bottom + $height}]
  return [expr {$east_left + $width}]
}

lassign [size_of [find_instance [lindex $::design::policy_pairs 0 0]]] policy_width policy_height
set policy_bottom [snap_down [expr {$core_top - $policy_height}] $core_bottom $row_height]
set pair_width [expr {2 * $policy_width + $::design::sram_channel}]
place_pair [lindex $::design::policy_pairs 0] $band_left $policy_bottom
place_pair [lindex $::design::policy_pairs 1] \
  [snap_down [expr {$band_right - $pair_width}] $core_left $site_width] $policy_bottom
set list_right [place_pair $::design::list_pair $band_left $core_bottom]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && ![$inst isFixed]} {
    utl::error FLW 942 "[$inst getName] has no place in the floorplan"
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Pins take every n-th track of each layer given as {layer n}, centred in
# their span
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $names} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc place_pin_row {names edge layers low high} {
  set slots {}
  foreach {layer_name stride} $layers {
    set layer [$::tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    set index 0
    foreach track $tracks {
      set position [expr {double($track) / $::dbu}]
      if {$position >= $low && $position <= $high && [incr index] % $stride == 0} {
        lappend slots [list $position $layer_name]
      }
    }
  }
  set slots [lsort -real -index 0 $slots]
  set count [llength $names]
  if {[llength $slots] < $count} {
    utl::error FLW 943 "$count pins do not fit on $edge between $low and $high um"
  }

  # Pins spread evenly over the slots, so that no part of the span is packed
  # tighter than the rest
  set index 0
  foreach name $names {
    set slot [lindex $slots [expr {int(($index + 0.5) * [llength $slots] / $count)}]]
    incr index
    lassign $slot position layer_name
    set width [expr {double([[$::tech findLayer $layer_name] getWidth]) / $::dbu}]
    switch $edge {
      west  { set location [list $::die_left $position];   set size [list 0.120 $width] }
      east  { set location [list $::die_right $position];  set size [list 0.120 $width] }
      south { set location [list $position $::die_bottom]; set size [list $width 0.120] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
  }
}

# Requests enter the west channel at mid-height and results leave the east
# one. The 201 result pins need every second M4 and M6 track of the 12 um
# channel, spread over all of it. M2 is left out, because place_pin moves
# pins onto one of its seven track patterns and pushed them past the lanes.
set request_ports [ports_matching {req_valid req_data* req_ready}]
set result_ports  [ports_matching {res_valid res_data*}]
place_pin_row $request_ports west {M4 3 M6 3} [expr {$middle_low + 0.2}] [expr {$middle_high - 0.2}]
place_pin_row $result_ports  east {M4 2 M6 2} [expr {$middle_low + 0.2}] [expr {$middle_high - 0.2}]

# Clocks, resets, scan and the register port share the band's south edge
# beside the list SRAMs
set south_ports [ports_matching {
  clk rst_n scan_en scan_mode scan_in* scan_out*
  reg_clk reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*
}]
place_pin_row $south_ports south {M3 3 M5 3} [expr {$list_right + 1.0}] [expr {$band_right - 1.0}]

set unplaced [expr {[llength [$block getBTerms]] - [llength $request_ports] - [llength $result_ports] - [llength $south_ports]}]
if {$unplaced} {
  utl::error FLW 944 "$unplaced ports have no place in the pin plan"
}
