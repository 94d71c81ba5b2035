# Floorplan and scan check, run in openroad:
#   CHECK_DESIGN=placed.odb|.def CHECK_SETTINGS=settings.txt [CHECK_FLOORPLAN=2_1_floorplan.odb]
#   [CHECK_STAGE=placed|floorplan] [PLATFORM_DIR=...] openroad -exit scripts/check_floorplan.tcl
# Each item prints PASS or FAIL, and any FAIL, or an item that cannot run, exits 1.

set failures 0
proc verdict {item ok detail} {
  global failures
  puts [format "%s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "check_floorplan: $failures item(s) failed"
    exit 1
  }
  puts "check_floorplan: all items passed"
  exit 0
}

proc um {value} {
  return [format "%.3f" [expr {$value / 1000.0}]]
}

# INPUTS
foreach name {CHECK_DESIGN CHECK_SETTINGS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    verdict inputs 0 "$name is not set or names no file"
    finish
  }
}
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]

set settings {}
set file [open $::env(CHECK_SETTINGS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\w+): *(.*)$} $line -> key value]} {
    dict set settings $key [string trim $value]
  }
}
close $file
foreach key {CORE_UTILIZATION CORE_ASPECT_RATIO FROZEN_CORE_SITES FROZEN_CORE_ROWS MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY} {
  if {![dict exists $settings $key] || [dict get $settings $key] eq ""} {
    verdict settings 0 "$key is missing from $::env(CHECK_SETTINGS)"
    finish
  }
}

set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".def"} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# UTILIZATION AND ASPECT
# Utilization is taken where the flow sets it: at the floorplan, before taps
# and repair buffers.
if {[info exists ::env(CHECK_FLOORPLAN)] && $::env(CHECK_FLOORPLAN) ne ""} {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN)
  set floorplan_block [[$floorplan_db getChip] getBlock]
} else {
  set floorplan_block $block
}
set area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $area / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
# Once the outline is frozen, the RTL changes after the freeze move the
# starting utilization away from the 47% that derived it. The cells must
# then still fit under the global placer's density.
set target [dict get $settings CORE_UTILIZATION]
set density [dict get $settings PLACE_DENSITY]
if {[dict get $settings FROZEN_CORE_SITES] ne "0"} {
  verdict utilization [expr {$target == 47 && $utilization <= 100.0 * $density}] \
    [format "%.2f%% at the floorplan, setting %s%%, outline frozen, wanted at most the placement density of %.0f%%" \
      $utilization $target [expr {100.0 * $density}]]
} else {
  verdict utilization [expr {$target == 47 && abs($utilization - $target) <= 0.5}] \
    [format "%.2f%% at the floorplan, setting %s%%, wanted 47%% within 0.5" $utilization $target]
}

set aspect [expr {double([$core dx]) / [$core dy]}]
set aspect_setting [expr {1.0 / [dict get $settings CORE_ASPECT_RATIO]}]
verdict aspect [expr {abs($aspect_setting - 1.3) <= 0.002 && abs($aspect / 1.3 - 1) <= 0.015}] \
  [format "core %s x %s um, %.3f:1, setting %.3f:1, wanted 1.3:1 within 1.5%%" \
    [um [$core dx]] [um [$core dy]] $aspect $aspect_setting]

# FROZEN OUTLINE
# The core is the one of the RTL freeze (doc/spec.rst, RTL freeze): 5,403
# sites of 0.054 um by 828 rows of 0.27 um, 2.16 um and 1.08 um in from the
# die's lower left corner, with the same margins to the die's upper right.
set dbu_um [$block getDbUnitsPerMicron]
set want_core [list 2160 1080 [expr {2160 + 5403 * 54}] [expr {1080 + 828 * 270}]]
set want_die [list 0 0 [expr {[lindex $want_core 2] + 2160}] [expr {[lindex $want_core 3] + 1080}]]
set have_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set have_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set settings_ok [expr {[dict get $settings FROZEN_CORE_SITES] == 5403 && [dict get $settings FROZEN_CORE_ROWS] == 828}]
verdict outline [expr {$dbu_um == 1000 && $settings_ok && $have_core eq $want_core && $have_die eq $want_die}] \
  [format "core %s x %s um at %s,%s, die %s x %s um; frozen core 291.762 x 223.560 um at 2.160,1.080, die 296.082 x 225.720 um" \
    [um [$core dx]] [um [$core dy]] [um [$core xMin]] [um [$core yMin]] [um [$die dx]] [um [$die dy]]]

# MACROS
set macros {}
set others {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      lappend macros $inst
    } else {
      lappend others [[$inst getMaster] getName]
    }
  }
}
verdict macros [expr {[llength $macros] == 14 && [llength $others] == 0}] \
  "[llength $macros] fakeram_256x64, other blocks: [expr {[llength $others] ? $others : "none"}]"

set bad_orient {}
set bad_row {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[regexp {^g_buf_b\\?\[[0-6]\\?\]} $name]} {
    set allowed {R0 MY}
    set flush [expr {[$box yMax] == [$core yMax]}]
  } elseif {[regexp {^g_buf_a\\?\[[0-6]\\?\]} $name]} {
    set allowed {MX R180}
    set flush [expr {[$box yMin] == [$core yMin]}]
  } else {
    lappend bad_row "$name (not a bank)"
    continue
  }
  if {$orient ni $allowed} {
    lappend bad_orient "$name $orient"
  }
  if {!$flush || ![$inst isFixed]} {
    lappend bad_row "$name at [um [$box xMin]],[um [$box yMin]] [$inst getPlacementStatus]"
  }
}
verdict orientation [expr {[llength $macros] && ![llength $bad_orient]}] \
  [expr {[llength $bad_orient] ? "wrong: [join $bad_orient {, }]" : "g_buf_b R0/MY, g_buf_a MX/R180"}]
verdict sram_rows [expr {[llength $macros] && ![llength $bad_row]}] \
  [expr {[llength $bad_row] ? "not fixed and flush: [join $bad_row {, }]" : "g_buf_b flush north, g_buf_a flush south"}]

# KEEP-OUTS
# No macro overlaps another or leaves the core, and no standard cell comes
# within the row halo of a macro.
set halo [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
set keep_outs [lmap inst $macros {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach zone $keep_outs {
    lassign $zone x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      incr intruders
      if {$intruders <= 3} {
        lappend problems "[$inst getName] inside a keep-out"
      }
    }
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
verdict keep_outs [expr {![llength $problems] && $soft >= 6}] \
  [expr {[llength $problems] ? [join $problems {, }] : "1 um halo clear, $soft soft blockages in the pin channels"}]

# PINS
proc pin_side {bterm die} {
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    return "none"
  }
  set box [[lindex $bpins 0] getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return "inside"
}
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -regexp -- $name {
    {^in_}   { set wanted west }
    {^out_}  { set wanted east }
    {^ring_} { set wanted north }
    {^(clk|rst_n|scan_en|test_mode|scan_in|scan_out)} { set wanted south }
    default  { set wanted "a listed edge" }
  }
  set side [pin_side $bterm $die]
  incr counted
  if {$side ne $wanted} {
    lappend wrong "$name on $side, wanted $wanted"
    continue
  }
  if {$wanted eq "north"} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] < [$die dx] / 4 || [$box xMax] > 3 * [$die dx] / 4} {
      lappend wrong "$name outside the middle of the north edge"
    }
  }
}
verdict pin_sides [expr {$counted == 416 && ![llength $wrong]}] \
  [expr {[llength $wrong] ? "[llength $wrong] wrong: [join [lrange $wrong 0 4] {, }]" : "$counted pins: in_* west, out_* east, ring_* north middle, clock, reset and test south"}]

# ROUTING LAYERS
# Signals stay on M1 to M7, and only the supplies use M8 and M9.
# Segments and via boxes of a routed net: {segment layer x0 x1} or {via layer x0 x1}.
# The Tcl interface has no dbWireShapeItr and no via boxes of a shape, so the wire
# is walked by its paths and each via by its own boxes.
proc wire_shapes {wire} {
  set result {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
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
          lappend result [list via [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box xMax] + $x}]]
        }
      } else {
        lappend result [list segment [$shape getTechLayer] [$shape xMin] [$shape xMax]]
      }
    }
  }
  return $result
}

proc wire_layers {wire} {
  set layers {}
  foreach entry [wire_shapes $wire] {
    lassign $entry kind layer
    if {$kind eq "segment"} {
      lappend layers $layer
    }
  }
  return [lsort -unique $layers]
}

set max_layer [[$tech findLayer M7] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $max_layer} {
        lappend high "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer [wire_layers $wire] {
      if {[$layer getRoutingLevel] > $max_layer} {
        lappend high "net [$net getName] on [$layer getName]"
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $max_layer} {
        lappend high "net [$net getName]"
      }
    }
  }
}
set signal_layers "[dict get $settings MIN_ROUTING_LAYER]-[dict get $settings MAX_ROUTING_LAYER]"
verdict routing_layers [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M7" && ![llength $high]}] \
  [expr {[llength $high] ? "above M7: [join [lrange $high 0 4] {, }]" : "signals $signal_layers, nothing above M7 but supplies"}]

# M7 RESERVATION
# Every third M7 track, from 0.144 um in steps of 0.192 um, must carry an
# obstruction over the full die height and no shape of the block within the
# M7 spacing, supply wires and vias included.
set m7 [$tech findLayer M7]
set m7_grid "NULL"
foreach grid [$block getTrackGrids] {
  if {[$grid getTechLayer] eq $m7} {
    set m7_grid $grid
  }
}
set reserved_offset 144
set reserved_period 192
set half_width [expr {[$m7 getWidth] / 2}]
set clearance [expr {$half_width + [$m7 getSpacing]}]
set problems {}
if {$m7_grid eq "NULL"} {
  lappend problems "no M7 tracks"
} else {
  lassign [$m7_grid getGridPatternX 0] origin count step
  if {$step != 64 || ($reserved_offset - $origin) % $step != 0} {
    lappend problems "M7 tracks at $origin + $step k do not hold the reserved tracks"
  }
}

set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} {
    continue
  }
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  if {($center - $reserved_offset) % $reserved_period == 0 && [$box xMin] <= $center - $half_width \
      && [$box xMax] >= $center + $half_width && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set covered $center 1
  }
}
set tracks 0
for {set x $reserved_offset} {$x + $half_width <= [$die xMax]} {incr x $reserved_period} {
  incr tracks
  if {![dict exists $covered $x]} {
    lappend problems "track at [um $x] not blocked"
  }
}

# distance of an x span to the nearest reserved track
proc near_reserved {x0 x1 reach} {
  set first [expr {int(ceil(($x0 - $reach - 144) / 192.0))}]
  set track [expr {144 + 192 * $first}]
  return [expr {$track < $x1 + $reach && $track > $x0 - $reach}]
}

set shapes 0
set hits {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] via_x via_y
        set via [$box getBlockVia]
        set via_boxes [expr {$via eq "NULL" ? [[$box getTechVia] getBoxes] : [$via getBoxes]}]
        foreach via_box $via_boxes {
          set layer [[$via_box getTechLayer] getName]
          if {$layer ni {M7 V6 V7}} {
            continue
          }
          incr shapes
          set reach [expr {$layer eq "M7" ? $clearance : $half_width}]
          if {[near_reserved [expr {[$via_box xMin] + $via_x}] [expr {[$via_box xMax] + $via_x}] $reach]} {
            lappend hits "[$net getName] $layer via at [um $via_x],[um $via_y]"
          }
        }
      } elseif {[$box getTechLayer] eq $m7} {
        incr shapes
        if {[near_reserved [$box xMin] [$box xMax] $clearance]} {
          lappend hits "[$net getName] M7 wire at [um [$box xMin]],[um [$box yMin]]"
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach entry [wire_shapes $wire] {
      lassign $entry kind layer x0 x1
      if {$kind eq "via" && [$layer getName] in {M7 V6 V7}} {
        incr shapes
        if {[near_reserved $x0 $x1 $half_width]} {
          lappend hits "[$net getName] via on [$layer getName]"
        }
      } elseif {$kind eq "segment" && $layer eq $m7} {
        incr shapes
        if {[near_reserved $x0 $x1 $clearance]} {
          lappend hits "[$net getName] M7 wire at [um $x0]"
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        incr shapes
        if {[near_reserved [$box xMin] [$box xMax] $clearance]} {
          lappend hits "pin [$bterm getName]"
        }
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7 || [dict exists $covered [expr {([$box xMin] + [$box xMax]) / 2}]]} {
    continue
  }
  lappend hits "another M7 obstruction at [um [$box xMin]],[um [$box yMin]]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] eq $m7} {
      lappend hits "[$inst getName] has M7 obstructions"
    }
  }
}
set problems [concat $problems [lrange $hits 0 4]]
verdict m7_reservation [expr {$tracks > 0 && ![llength $problems] && ![llength $hits]}] \
  [expr {[llength $problems] ? "[llength $hits] shapes on reserved tracks: [join $problems {, }]" : "$tracks tracks blocked over the die, $shapes M7/V6/V7 shapes clear"}]

# SCAN CHAINS
# Traced from scan_in[k] through buffers, SI to QN flop by flop, to
# scan_out[k]. Chains 0-6 hold the core_clk flops and chain 7 the ring_clk
# flops, every scan flop is on exactly one chain, no chain ends on a flop
# that captures from the other clock (a synchronizer's first stage), and
# every chain reaches its port through an AND with scan_en after its last
# flop, so that scan_out is 0 outside shift.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# whether a net carries scan_en, through buffers and pairs of inverters
proc from_scan_enable {net} {
  set inverted 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "scan_en" && !$inverted}]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    } elseif {![is_buffer $inst]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# output net of a scan_out gate entered at this pin, or NULL
proc gate_output {iterm} {
  set inst [$iterm getInst]
  if {![string match AND2x* [[$inst getMaster] getName]]} {
    return "NULL"
  }
  set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
  if {![from_scan_enable [[$inst findITerm $other] getNet]]} {
    return "NULL"
  }
  return [[$inst findITerm Y] getNet]
}

proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    if {[$inst findITerm $input] eq "NULL"} {
      return ""
    }
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

# loads of a net, looking through buffers and scan_out gates, each with
# whether a gate lay on the way
proc scan_loads {net} {
  set loads {}
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net gated
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend loads [list port [$bterm getName] $gated]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next [list $output $gated]
          }
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
          lappend loads [list flop $inst $gated]
        } elseif {[set output [gate_output $iterm]] ne "NULL"} {
          lappend next [list $output 1]
        }
      }
    }
    set frontier $next
  }
  return $loads
}

proc captures_other_clock {flop own} {
  set frontier [list [[$flop findITerm D] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        set source [clock_port $inst]
        if {$source ne "" && $source ne $own} {
          return 1
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set stitched 0
dict for {name seen} $scan_flops {
  if {[[[$block findInst $name] findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}

if {$stage eq "floorplan"} {
  puts "SKIP scan_chains         floorplan stage: chains are stitched after global placement"
} elseif {![dict size $scan_flops]} {
  verdict scan_chains 0 "no scan flops"
} else {
  set problems {}
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set own [expr {$chain < 7 ? "clk" : "ring_clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last "NULL"
    set ended 0
    while {$length <= [dict size $scan_flops]} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        lappend problems "chain $chain branches or stops after $length flops (loads: [lmap load $loads { lindex $load 0 }])"
        break
      }
      lassign [lindex $loads 0] kind target gated
      if {$kind eq "port"} {
        if {$target ne "scan_out\[$chain\]"} {
          lappend problems "chain $chain ends on $target"
        }
        if {!$gated} {
          lappend problems "chain $chain reaches $target without a scan_en gate"
        }
        set ended 1
        break
      }
      set name [$target getName]
      if {$gated} {
        lappend problems "chain $chain passes a scan_en gate before $name"
      }
      if {[dict get $scan_flops $name]} {
        lappend problems "$name is on two chains"
        break
      }
      dict set scan_flops $name 1
      if {[clock_port $target] ne $own} {
        lappend problems "chain $chain holds $name clocked from [clock_port $target]"
      }
      if {[[$target findITerm SE] getNet] eq "NULL"} {
        lappend problems "$name has no scan enable"
      }
      set last $target
      set net [[$target findITerm QN] getNet]
      incr length
    }
    lappend lengths $length
    if {$ended && $last ne "NULL" && [captures_other_clock $last $own]} {
      lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
    }
  }
  set missing 0
  dict for {name seen} $scan_flops {
    if {!$seen} {
      incr missing
    }
  }
  if {$missing} {
    lappend problems "$missing scan flops on no chain"
  }
  verdict scan_chains [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] {, }] : "8 chains of $lengths flops, each gated by scan_en"}]
}

finish
