# ============================================================================
# pdn.tcl  Power grid of lashio_srp
# ============================================================================

source $::env(BLOCK_DIR)/setup.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# Bump columns stand every 25 um and alternate between VDD and VSS, so each
# rail has a bump every 50 um in both directions. M9 may be at most 2 um wide,
# so each column has four 2 um straps under its 16 um pads. The grid builder
# drops a strap closer than 2.2 um to its neighbour, which sets their 4.2 um
# pitch. Each pad feeds every strap under it at three heights across the pad,
# and the points are written for the drop analysis.
set bump_pitch     50.0
set bump_first     25.0
set pad_width      16.0
set m9_strap_width 2.0
set m9_offsets     {-6.3 -2.1 2.1 6.3}
set feed_heights   {-5.0 0.0 5.0}

set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set feeds [open $::env(RESULTS_DIR)/bump_feeds.txt w]
puts $feeds "# net layer x y (um)"
for {set x $bump_first} {$x < $die_width - $pad_width / 2} {set x [expr {$x + $bump_pitch / 2}]} {
  set net [expr {round(($x - $bump_first) / ($bump_pitch / 2)) % 2 ? "VSS" : "VDD"}]
  for {set y $bump_first} {$y < $die_height - $pad_width / 2} {set y [expr {$y + $bump_pitch}]} {
    foreach offset $m9_offsets {
      foreach height $feed_heights {
        puts $feeds [format "%s M9 %.3f %.3f" $net [expr {$x + $offset}] [expr {$y + $height}]]
      }
    }
  }
}
close $feeds

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps are one track wide, because the chip keeps every third track.
# VDD and VSS take the two free tracks after a reserved one, every 12 tracks
# (0.768 um), which leaves half of the free tracks to signals. At every 84
# tracks the top dropped 4.3% on VDD and 4.7% on VSS at the lanes, against
# its 1.6%. A strap's offset places its centre.
set m7 [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set m7_width [$m7 getWidth]
set first_group [expr {int(ceil(double([$core xMin] - [lindex $m7_tracks 0]) / (3 * $m7_pitch)))}]
set first_free [lindex $m7_tracks [expr {3 * $first_group + $::design::reserved_phase + 1}]]
add_pdn_stripe -grid core -layer M7 -starts_with POWER \
  -width   [expr {double($m7_width) / $dbu}] \
  -spacing [expr {double($m7_pitch - $m7_width) / $dbu}] \
  -pitch   [expr {4.0 * 3 * $m7_pitch / $dbu}] \
  -offset  [expr {double($first_free - [$core xMin]) / $dbu}]

# M8 carries no signal, so its straps cover two thirds of the layer
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.9 -pitch 5.0 -offset 2.0
foreach offset $m9_offsets {
  add_pdn_stripe -grid core -layer M9 -starts_with POWER -width $m9_strap_width \
    -spacing [expr {$bump_pitch / 2 - $m9_strap_width}] -pitch $bump_pitch \
    -offset [expr {$bump_first + $offset - double([$core xMin]) / $dbu}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays break the via spacing rule, so the cut pitch is set
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# pdngen's default V8 arrays break the wire rules in the layout, so the cut pitch is set
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# Each lane's supply pins are its M6 straps, which the M7 straps cross
define_pdn_grid -name lanes -macro -cells srp_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The SRAM supply pins are M4 bars across the macro, reached by the M5 straps
# that run over it
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_256x256} -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
