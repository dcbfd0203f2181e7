# ============================================================================
# check_targets.tcl  Design targets outside the sign-off command
# ============================================================================

set failures {}
set items {}
set figures {}

proc item {passed text} {
  lappend ::items $text
  puts "[expr {$passed ? "pass" : "FAIL"}]  $text"
  if {!$passed} {
    lappend ::failures $text
  }
}

proc figure {name value} {
  dict set ::figures $name $value
}

proc finish {} {
  set detail "[llength $::items] targets"
  if {[llength $::failures]} {
    puts "CHECK design_targets FAIL [llength $::failures] of $detail missed, first: [lindex $::failures 0]"
    exit 1
  }
  puts "CHECK design_targets PASS $detail met: [join [dict values $::figures] {, }]"
  exit 0
}

set root [file normalize [file join [file dirname [info script]] ..]]
foreach name {TARGETS_LANE_ODB TARGETS_TOP_ODB TARGETS_BENCH_REPORT TARGETS_DIR} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    item 0 "cannot run: $name is unset or missing"
    finish
  }
}
set out_dir $::env(TARGETS_DIR)

# ----------------------------------------------------------------------------
# Utilization, channels and M7 blockage, from the floorplan check
# ----------------------------------------------------------------------------
# Each level's database is read by the floorplan check in a session of its
# own, and only the lines of these targets are taken from it
proc floorplan_lines {level odb patterns} {
  set log $::out_dir/check_floorplan_$level.log
  set ::env(CHECK_ODB) $odb
  catch {exec openroad -exit -no_splash -threads 1 $::root/scripts/check_floorplan.tcl >& $log}
  set found {}
  set handle [open $log]
  foreach line [split [read $handle] "\n"] {
    foreach pattern $patterns {
      if {[regexp "^(pass|FAIL)  ($pattern.*)\$" $line -> verdict text]} {
        lappend found [list $pattern [expr {$verdict eq "pass"}] $text]
      }
    }
  }
  close $handle
  foreach pattern $patterns {
    if {![llength [lsearch -all -index 0 -exact $found $pattern]]} {
      item 0 "$level: no line '$pattern' from the floorplan check (see $log)"
    }
  }
  foreach entry $found {
    lassign $entry pattern passed text
    item $passed "$level $text"
  }
  return $found
}

foreach entry [floorplan_lines srp_lane $::env(TARGETS_LANE_ODB) {{starting utilization}}] {
  regexp {([0-9.]+)%} [lindex $entry 2] -> value
  figure utilization "lane utilization $value%"
}
set widest 0.0
foreach entry [floorplan_lines lashio_srp $::env(TARGETS_TOP_ODB) {{channel } {M7: } {\d+ supply straps on M7}}] {
  lassign $entry pattern passed text
  if {[regexp {^channel ([0-9.]+) um} $text -> width]} {
    set widest [expr {max($widest, $width)}]
    figure channels "widest channel $widest um"
  } elseif {[regexp {^M7: (\d+ of \d+)} $text -> count]} {
    figure tracks "$count M7 tracks blocked"
  } elseif {[regexp {^(\d+) supply straps on M7, (\d+)} $text -> straps on_reserved]} {
    figure straps "$on_reserved of $straps M7 straps on them"
  }
}

# ----------------------------------------------------------------------------
# SLVT share of each level's own cells
# ----------------------------------------------------------------------------
set slvt_limit 28.0

proc slvt_share {odb} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb
  set block [[$db getChip] getBlock]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      continue
    }
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      continue
    }
    incr cells
    if {[string match {*_ASAP7_75t_SL} [$master getName]]} {
      incr slvt
    }
  }
  return [list $db $block $cells $slvt]
}

foreach level {srp_lane lashio_srp} variable {TARGETS_LANE_ODB TARGETS_TOP_ODB} {
  lassign [slvt_share $::env($variable)] db block cells slvt
  dict set blocks $level $block
  dict set databases $level $db
  if {$cells == 0} {
    item 0 "$level: no standard cells in $::env($variable)"
    continue
  }
  set share [expr {100.0 * $slvt / $cells}]
  item [expr {$share <= $slvt_limit}] [format "%s SLVT %.1f%% of %d cells, at most %.0f%%" $level $share $cells $slvt_limit]
  figure slvt_$level [format "%s SLVT %.1f%%" $level $share]
}

# ----------------------------------------------------------------------------
# Signal wires on the reserved M7 tracks of the routed top
# ----------------------------------------------------------------------------
namespace eval ::design {}
source $root/flow/lashio_srp/setup.tcl
set block [dict get $blocks lashio_srp]
set tech [[dict get $databases lashio_srp] getTech]
set layer [$tech findLayer $::design::reserved_layer]
set tracks [[$block findTrackGrid $layer] getGridX]
set origin [lindex $tracks 0]
set pitch [expr {[lindex $tracks 1] - $origin}]
set half [expr {[$layer getWidth] / 2}]

set routed 0
set segments 0
set offenders {}
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia] || [$piece cget -layer] ne $layer} {
        continue
      }
      incr segments
      set first [expr {int(ceil(double([$shape xMin] - $half - $origin) / $pitch))}]
      set last [expr {int(floor(double([$shape xMax] + $half - $origin) / $pitch))}]
      for {set index $first} {$index <= $last} {incr index} {
        if {$index % 3 == $::design::reserved_phase} {
          dict set offenders [$net getName] 1
          break
        }
      }
    }
  }
}
if {$routed == 0} {
  item 1 "lashio_srp no signal wiring yet, so no signal wire on a reserved $::design::reserved_layer track"
  figure wires "no signal routing yet"
} else {
  figure wires "[dict size $offenders] signal nets on them"
  item [expr {![dict size $offenders]}] \
    "lashio_srp [dict size $offenders] of $routed routed nets on a reserved $::design::reserved_layer track ($segments segments on $::design::reserved_layer)[expr {[dict size $offenders] ? ", first [lindex [dict keys $offenders] 0]" : ""}]"
}

# ----------------------------------------------------------------------------
# Latency goals from the bench's figures
# ----------------------------------------------------------------------------
set handle [open $::env(TARGETS_BENCH_REPORT)]
set report [read $handle]
close $handle
foreach {name limit} {bench_latency_cycles 24 bench_long_latency_cycles 25} {
  if {![regexp "\"$name\":\\s*(\[0-9.\]+)" $report -> value]} {
    item 0 "no figure $name in $::env(TARGETS_BENCH_REPORT)"
    continue
  }
  item [expr {$value <= $limit}] [format "%s %g, at most %d" $name $value $limit]
  figure $name [format "%s %g" $name $value]
}

finish
