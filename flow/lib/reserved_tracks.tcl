# ============================================================================
# reserved_tracks.tcl  Chip-reserved tracks blocked over the die
# ============================================================================

# The chip routes on every third track of the reserved layer over the whole
# outline. Each of those tracks is blocked over the die's height, so that no
# route of this block can take it. The block's straps already stand on free
# tracks: the blockages are made after the grid, because pdngen gives up on
# straps next to them.
source $::env(BLOCK_DIR)/setup.tcl

set block [ord::get_db_block]
set die   [$block getDieArea]
set layer [[[ord::get_db] getTech] findLayer $::design::reserved_layer]
set half_width [expr {[$layer getWidth] / 2}]

set index 0
set reserved 0
foreach x [[$block findTrackGrid $layer] getGridX] {
  if {$index % 3 == $::design::reserved_phase} {
    odb::dbObstruction_create $block $layer \
      [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
    incr reserved
  }
  incr index
}
utl::info FLW 945 "$reserved reserved $::design::reserved_layer tracks blocked"
