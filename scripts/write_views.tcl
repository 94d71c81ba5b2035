proc fail {message} {
  puts "views: error: $message"
  exit 1
}

proc um {value} {
  return [format "%.3f" [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# INPUTS
foreach name {VIEWS_DESIGN VIEWS_DIR PLATFORM_DIR} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "$name is not set or names no file"
  }
}
set design $::env(VIEWS_DESIGN)
set views $::env(VIEWS_DIR)
set parasitics [expr {[info exists ::env(VIEWS_PARASITICS)] ? $::env(VIEWS_PARASITICS) : "extract"}]
if {$parasitics ni {extract placement}} {
  fail "VIEWS_PARASITICS is $parasitics, not extract or placement"
}
if {[catch {read_db $design} message]} {
  fail "cannot read $design: $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set top [$block getName]
puts "views: $design, die [um [$die dx]] x [um [$die dy]] um"

# LEF ABSTRACT
# write_abstract_lef gives the pins and the occupied layers, and covers each
# occupied layer with one rectangle over the whole die, pins included. Its
# obstructions are replaced below: every layer gets a cut-out of one pitch
# around each pin on it, so that the top router can reach the pins, and M7 is
# obstructed only on the block's own tracks.
set stock_lef $views/$top.stock.lef
write_abstract_lef -bloat_occupied_layers $stock_lef
set stream [open $stock_lef]
set text [read $stream]
close $stream
set obs_start [string first "\n  OBS\n" $text]
set obs_end [string first "\n  END\n" $text $obs_start]
if {$obs_start < 0 || $obs_end < 0} {
  fail "no obstruction section in $stock_lef"
}
set occupied [regexp -all -inline {LAYER (\S+) ;} [string range $text $obs_start $obs_end]]
set occupied [lmap {match name} $occupied {set name}]

set pin_shapes [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      dict lappend pin_shapes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# M7 RESERVATION
# The reserved tracks are taken from the floorplan's M7 obstructions in the
# database, each a wire wide and as high as the die. Every other M7 track of
# the block is obstructed at wire width. A wider obstruction would count as
# wide metal, which needs 0.072 um of spacing instead of 0.032 um, and then
# no wire would fit on the reserved track between two of them.
set m7 [$tech findLayer M7]
set m7_half_width [expr {[$m7 getWidth] / 2}]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} {
    continue
  }
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
    fail "M7 obstruction at x [um [$box xMin]] does not span the die"
  }
  lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}]
}
set reserved [lsort -integer -unique $reserved]
if {[llength $reserved] == 0} {
  fail "$design has no M7 reservation (no M7 obstruction)"
}
set m7_tracks [[$block findTrackGrid $m7] getGridX]
foreach x $m7_tracks {
  set own($x) 1
}
foreach x $reserved {
  if {![info exists own($x)]} {
    fail "reserved M7 track at x [um $x] is not on the M7 track grid"
  }
  unset own($x)
}
set own_tracks [lsort -integer [array names own]]
if {"M7" ni $occupied} {
  lappend occupied M7
}

set obstructions {}
set counts {}
foreach layer_name $occupied {
  set layer [$tech findLayer $layer_name]
  if {$layer_name eq "M7"} {
    set covered [odb::newSetFromRect 0 0 0 0]
    foreach x $own_tracks {
      set x0 [expr {max($x - $m7_half_width, [$die xMin])}]
      set x1 [expr {min($x + $m7_half_width, [$die xMax])}]
      set covered [odb::orSet $covered [odb::newSetFromRect $x0 [$die yMin] $x1 [$die yMax]]]
    }
  } else {
    set covered [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  }
  if {[dict exists $pin_shapes $layer_name]} {
    set margin [$layer getPitch]
    foreach shape [dict get $pin_shapes $layer_name] {
      lassign $shape x0 y0 x1 y1
      set cut [odb::newSetFromRect [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
        [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
      set covered [odb::subtractSet $covered $cut]
    }
  }
  append obstructions "    LAYER $layer_name ;\n"
  set rects [odb::getRectangles $covered]
  foreach rect $rects {
    append obstructions "     RECT  [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]] ;\n"
  }
  lappend counts "$layer_name [llength $rects]"
}
puts "views: obstruction rectangles by layer: [join $counts {, }]"
set stream [open $views/$top.lef w]
puts -nonewline $stream [string range $text 0 $obs_start]
puts -nonewline $stream "  OBS\n$obstructions  END\n"
puts -nonewline $stream [string range $text [expr {$obs_end + 7}] end]
close $stream
file delete $stock_lef
puts "views: $views/$top.lef with [llength $reserved] reserved M7 tracks open"

# NETLIST
# Taps, fillers and decaps have no signal pin and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$top.v
puts "views: $views/$top.v"

# PARASITICS
# The platform has one set of extraction rules, so one SPEF serves all
# three corners.
if {$parasitics eq "extract"} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    fail "$design has no routed net to extract"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views/$top.spef
  puts "views: $views/$top.spef"
}
