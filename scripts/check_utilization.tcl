proc fail {message} {
  puts "UTILIZATION FAIL: $message"
  exit 1
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# INPUTS
if {![info exists ::env(UTILIZATION_DESIGN)] || ![file exists $::env(UTILIZATION_DESIGN)]} {
  fail "UTILIZATION_DESIGN is not set or names no file"
}
set design $::env(UTILIZATION_DESIGN)
if {[catch {read_db $design} message]} {
  fail "cannot read $design: $message"
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0} {
  fail "$design has no core area"
}

# AREAS
# Utilization counts cells, taps and macros over the core. Fillers and
# decaps are left out, so the figure does not rise after filling.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set taps 0
set macros 0
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set type [$master getType]
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    incr taps
  } elseif {$type eq "CORE_SPACER" || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set aspect [expr {double([$die dx]) / [$die dy]}]

puts "database $design"
puts [format "outline (die)  %8.3f x %8.3f um  %10.1f um2  width to height %.3f:1" \
  [um [$die dx]] [um [$die dy]] $die_area $aspect]
puts [format "core           %8.3f x %8.3f um  %10.1f um2  at (%.3f, %.3f) um" \
  [um [$core dx]] [um [$core dy]] $core_area [um [$core xMin]] [um [$core yMin]]]
puts [format "cells   %7d  %10.1f um2" $cells $cell_area]
puts [format "taps    %7d  %10.1f um2" $taps $tap_area]
puts [format "macros  %7d  %10.1f um2" $macros $macro_area]
puts [format "core utilization %.2f%%" $utilization]

# CHECKS
# The outline is a 1.3:1 rectangle. Every instance must be placed, because
# the figure of an unplaced database is not the layout's.
set problems {}
if {[llength $unplaced]} {
  lappend problems "[llength $unplaced] instances are not placed, among them [lrange $unplaced 0 2]"
}
if {abs($aspect / 1.3 - 1.0) > 0.015} {
  lappend problems [format "outline is %.3f:1, not 1.3:1 within 1.5%%" $aspect]
}
if {$cells == 0 || $macros == 0} {
  lappend problems "$cells standard cells and $macros macros"
}
foreach problem $problems {
  puts "UTILIZATION FAIL: $problem"
}
if {[llength $problems]} {
  exit 1
}
puts [format "UTILIZATION PASS: core utilization %.2f%%, outline %.3f x %.3f um (%.1f um2), core %.1f um2" \
  $utilization [um [$die dx]] [um [$die dy]] $die_area $core_area]
