# INPUTS
# rf_extract.tcl sources this file after reading the routed design.
foreach name {RF_FILLED_DB RF_LENGTHS RF_LAYER RF_OFFSET RF_PERIOD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# RESERVED TRACKS
set layer [$tech findLayer $::env(RF_LAYER)]
if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
  fail "$::env(RF_LAYER) is not a routing layer"
}
set layer_name [$layer getName]
if {[$layer getDirection] ne "VERTICAL"} {
  fail "$layer_name runs [string tolower [$layer getDirection]], and the reserved tracks are vertical"
}
set width [$layer getMinWidth]
if {$width != [$layer getWidth]} {
  fail "$layer_name has a minimum width of [um $width] um and a default width of [um [$layer getWidth]] um"
}
set half_width [expr {$width / 2}]
set offset [expr {round($::env(RF_OFFSET) * $dbu)}]
set period [expr {round($::env(RF_PERIOD) * $dbu)}]
if {$period <= 0} {
  fail "RF_PERIOD is $::env(RF_PERIOD) um"
}

set grid [$block findTrackGrid $layer]
if {$grid eq "NULL"} {
  fail "$layer_name has no track grid"
}
foreach x [$grid getGridX] {
  dict set on_grid $x 1
}

set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $layer || [$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
    continue
  }
  dict set reserved [expr {([$box xMin] + [$box xMax]) / 2}] 1
}

set tracks {}
set off_grid {}
set not_reserved {}
for {set x $offset} {$x + $half_width <= [$die xMax]} {incr x $period} {
  lappend tracks $x
  if {![dict exists $on_grid $x]} {
    lappend off_grid [um $x]
  }
  if {![dict exists $reserved $x]} {
    lappend not_reserved [um $x]
  }
}
if {![llength $tracks]} {
  fail "no track at [um $offset] + [um $period] k um lies inside the die"
}

# CLEARANCE
# Every shape of the block on the layer, as an x span: routed wires and
# their via pads, supply wires and vias, pins, and macro obstructions.
# The Tcl interface has no dbWireShapeItr, so wires are walked by paths.
# The walk also sums each signal net's wire on the layer and on the layers
# next to it, the wires that will lie beside, under and over the bus.
set level [$layer getRoutingLevel]
set neighbours {}
foreach other [$tech getLayers] {
  if {[$other getType] eq "ROUTING" && abs([$other getRoutingLevel] - $level) <= 1} {
    dict set neighbours $other [$other getName]
  }
}
set spans {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set x [lindex [$shape getViaXY] 0]
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $layer} {
              lappend spans [expr {[$box xMin] + $x}] [expr {[$box xMax] + $x}]
            }
          }
        } else {
          set shape_layer [$shape getTechLayer]
          if {$shape_layer eq $layer} {
            lappend spans [$shape xMin] [$shape xMax]
          }
          if {[dict exists $neighbours $shape_layer]} {
            set key [list [$net getName] [dict get $neighbours $shape_layer]]
            if {![info exists lengths($key)]} {
              set lengths($key) 0
            }
            incr lengths($key) [expr {max([$shape getDX], [$shape getDY]) - [$shape_layer getWidth]}]
          }
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set x [lindex [$box getViaXY] 0]
        set via [$box getBlockVia]
        set boxes [expr {$via eq "NULL" ? [[$box getTechVia] getBoxes] : [$via getBoxes]}]
        foreach via_box $boxes {
          if {[$via_box getTechLayer] eq $layer} {
            lappend spans [expr {[$via_box xMin] + $x}] [expr {[$via_box xMax] + $x}]
          }
        }
      } elseif {[$box getTechLayer] eq $layer} {
        lappend spans [$box xMin] [$box xMax]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend spans [$box xMin] [$box xMax]
      }
    }
  }
}
set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach obstruction [$master getObstructions] {
      if {[$obstruction getTechLayer] eq $layer} {
        dict set masters [$master getName] 1
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $layer} {
            dict set masters [$master getName] 1
          }
        }
      }
    }
  }
}
set macro_hits {}
foreach inst [$block getInsts] {
  if {[dict exists $masters [[$inst getMaster] getName]]} {
    lappend macro_hits [$inst getName]
  }
}
if {[llength $macro_hits]} {
  fail "[llength $macro_hits] instances have $layer_name shapes in their cells, for example [lindex $macro_hits 0]"
}

# A shape wider than the minimum width needs the wide-metal spacing.
set blocked {}
set shapes [expr {[llength $spans] / 2}]
foreach {x0 x1} $spans {
  set reach [expr {$half_width + [$layer getSpacing [expr {$x1 - $x0}]]}]
  set first [expr {int(ceil(double($x0 - $reach - $offset) / $period))}]
  for {set x [expr {$offset + $first * $period}]} {$x < $x1 + $reach} {incr x $period} {
    if {$x > $x0 - $reach} {
      dict set blocked $x 1
    }
  }
}

set problems {}
if {[llength $not_reserved]} {
  lappend problems "[llength $not_reserved] of [llength $tracks] tracks carry no reservation over the die (first at x [lindex $not_reserved 0] um)"
}
if {[llength $off_grid]} {
  lappend problems "[llength $off_grid] tracks are off the $layer_name track grid (first at x [lindex $off_grid 0] um)"
}
set clear {}
set hit {}
foreach x $tracks {
  if {[dict exists $blocked $x]} {
    lappend hit $x
  } else {
    lappend clear $x
  }
}
if {[llength $hit]} {
  lappend problems "[llength $hit] of [llength $tracks] tracks have a block shape within spacing (first at x [um [lindex $hit 0]] um)"
}
if {[llength $problems]} {
  fail "[llength $clear] of [llength $tracks] $layer_name tracks at [um $offset] + [um $period] k um can be filled: [join $problems {; }]"
}
puts "rf_fill: [llength $tracks] reserved $layer_name tracks from x [um $offset] um every [um $period] um, $shapes $layer_name shapes of the block clear of them"

# Wire length by net and layer, in um
set stream [open $::env(RF_LENGTHS) w]
puts $stream "net\t[join [dict values $neighbours] \t]"
set totals {}
foreach key [array names lengths] {
  dict set totals [lindex $key 0] 1
}
foreach name [lsort [dict keys $totals]] {
  set row [list $name]
  foreach layer_name [dict values $neighbours] {
    set key [list $name $layer_name]
    lappend row [expr {[info exists lengths($key)] ? [um $lengths($key)] : "0.000"}]
  }
  puts $stream [join $row \t]
}
close $stream
puts "rf_fill: wire lengths on [join [dict values $neighbours] {, }] of [dict size $totals] nets written to $::env(RF_LENGTHS)"

# FILL
# Each track gets a net of its own with one wire of the minimum width over
# the die height, and no pin, so nothing drives it.
set encoder [odb::dbWireEncoder]
set index 0
foreach x $tracks {
  set net [odb::dbNet_create $block "rf_bus_$index"]
  if {$net eq "NULL"} {
    fail "a net rf_bus_$index exists already"
  }
  $net setSigType SIGNAL
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x [expr {[$die yMin] + $half_width}]
  $encoder addPoint $x [expr {[$die yMax] - $half_width}]
  $encoder end
  incr index
}
write_db $::env(RF_FILLED_DB)
puts "rf_fill: $index nets rf_bus_0 to rf_bus_[expr {$index - 1}], [um $width] um wide, [um [$die dy]] um long, written to $::env(RF_FILLED_DB)"
