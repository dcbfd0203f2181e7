# ============================================================================
# floorplan.tcl  SRAM columns and pins of srp_lane
# ============================================================================

# Outline, from 52% starting utilization
#   logic after synthesis   4,762 cells, 802 um2
#   SRAM                    7 x 16.72 x 42 um = 4,916 um2 (five cache ways)
#   core area               (802 + 4,916) / 0.52 = 10,996 um2
#   core height             102.06 um (378 rows): the 84 um SRAM columns and
#                           18 um of full rows below them
#   core width              10,996 / 102.06 = 107.74, so 107.73 um (1,995 sites)
#   die                     core and a 1.08 um margin: 109.89 x 104.22 um
# The width leaves 19 um of logic beside four SRAM columns and two 10.8 um
# channels, and it keeps the top at 3:2 with plain channels of about 5 um.
# The values are in DIE_AREA and CORE_AREA of config.mk.

source $::env(BLOCK_DIR)/setup.tcl

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set core        [$block getCoreArea]
set die         [$block getDieArea]
set site        [[lindex [$block getRows] 0] getSite]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set die_right   [expr {double([$die xMax]) / $dbu}]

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
    utl::error FLW 920 "Pattern $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------
# The SRAMs stand in columns of two against the west and north edges, away
# from the pins. Each cache column is mirrored against its neighbour, so that
# their pins face a shared channel, and the ECMP table faces the SRGB table
# across the second channel. Columns touch the core edge, so no short rows
# are left beside them without a tap.
#
# Two rows are left between the SRAMs of a column. The lowest data pin of the
# upper SRAM lies on its bottom edge, and abutted, no wire could reach it
# without breaking M4 spacing to the obstruction of the SRAM below.
set x $core_left
set columns {}
set stack_gap [expr {2 * $row_height}]

foreach {orientation column} $::design::sram_columns gap $::design::sram_gaps {
  set instances [lmap pattern $column {find_instance $pattern}]
  set width 0.0
  set height [expr {([llength $instances] - 1) * $stack_gap}]
  foreach inst $instances {
    set width [expr {max($width, double([[$inst getMaster] getWidth]) / $dbu)}]
    set height [expr {$height + double([[$inst getMaster] getHeight]) / $dbu}]
  }

  set bottom [snap_down [expr {$core_top - $height}] $core_bottom $row_height]
  set y $bottom
  foreach inst $instances {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set y [expr {$y + double([[$inst getMaster] getHeight]) / $dbu + $stack_gap}]
  }
  lappend columns [list $x [expr {$x + $width}] $bottom]
  set x [snap_up [expr {$x + $width + $gap}] $core_left $site_width]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && ![$inst isFixed]} {
    utl::error FLW 922 "[$inst getName] has no place in the SRAM columns"
  }
}

# Logic stays out of the shared channels, where they lie between two columns.
# Hold buffers may still be placed there: about five for each of the 74 inputs
# of the five cache SRAMs take 160 um2, a quarter of the rows of one channel.
foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
  lassign $west west_left channel_left west_bottom
  lassign $east channel_right east_right east_bottom
  if {$channel_right - $channel_left < $::design::pin_channel_min} {
    continue
  }
  set channel [odb::dbBlockage_create $block \
    [expr {round($channel_left * $dbu)}] [expr {round(max($west_bottom, $east_bottom) * $dbu)}] \
    [expr {round($channel_right * $dbu)}] [$core yMax]]
  $channel setSoft
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every pin is on the east edge near the south end, which faces the top's
# band and its central channel. Results come first from the south, then the
# clock, then the commands.
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

set pin_order [ports_matching {
  scan_out* scan_in* scan_mode scan_en rst_n
  out_data* out_valid
  clk
  in_valid in_write in_data*
}]
if {[llength $pin_order] != [llength [$block getBTerms]]} {
  utl::error FLW 921 "Pin order covers [llength $pin_order] of [llength [$block getBTerms]] ports"
}

# Every fourth M4 track from 2 um above the core's south edge
set m4 [[[ord::get_db] getTech] findLayer M4]
set slots {}
set index 0
foreach track [[$block findTrackGrid $m4] getGridY] {
  set y [expr {double($track) / $dbu}]
  if {$y >= $core_bottom + 2.0 && [incr index] % 4 == 1} {
    lappend slots $y
  }
}

foreach name $pin_order y [lrange $slots 0 [expr {[llength $pin_order] - 1}]] {
  place_pin -pin_name $name -layer M4 -location [list $die_right $y] \
    -pin_size {0.120 0.024} -force_to_die_boundary
}
