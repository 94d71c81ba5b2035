source $::env(SCRIPTS_DIR)/load.tcl
# A routed database with its constraints and its own extraction, named by the
# stem ECO_VT_SOURCE from the results folder: the flow's final database
# (../base/6_final), or the route of the ECO's repair (6_0_route, from
# flow/eco_route.tcl). This step changes only the Vt flavour of cells: the
# platform's L, R and SL abstracts of each of its 212 cells differ only in the
# name and the Vt implant layer, so every wire and the extraction stay valid,
# and nothing is routed again.
set source $::env(ECO_VT_SOURCE)
foreach ext {odb sdc spef} {
  if {![file exists $::env(RESULTS_DIR)/$source.$ext]} {
    error "eco: no $ext of $source in $::env(RESULTS_DIR)"
  }
}
load_design $source.odb $source.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$source.spef
}

source [file join [file dirname [file normalize [info script]]] eco_report.tcl]
eco_report "routed, before the Vt step"

proc flavourless {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}
proc flavour {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    return $vt
  }
  return ""
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [flavourless [[$inst getMaster] getName]]]
}

# A cell swap marks its nets for the global router, which crashes in the swap
# unless its incremental mode is open (signal 11 in grt::addDirtyNet, first
# run of this step). The incremental mode is never closed: its end routes the
# marked nets again and destroys their wires (a probe that swapped 20 cells of
# r10, runs/r12-eco-vt.rst).
proc wired_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
set wired_before [wired_nets $block]
global_route -start_incremental

# SETUP
# Each cell on the worst path into an endpoint that misses setup goes one
# flavour faster (R to L, L to SL) where all its data pins keep at least
# ECO_VT_HOLD_KEEP ps of hold slack, in rounds on the new timing, up to
# ECO_VT_PASSES rounds. The resizer's own Vt move is not used: it re-estimates
# the swapped cells' nets by the global router, which destroys their wires
# (6,381 nets of r10 in the second run of this step, runs/r12-eco-vt.rst), and
# it times those nets by the estimate instead of the extraction.
set hold_margin $::env(ECO_VT_HOLD_MARGIN)
set hold_keep $::env(ECO_VT_HOLD_KEEP)
set setup_keep $::env(ECO_VT_SETUP_KEEP)
set faster [dict create R L L SL]
set slower [dict create SL L L R]
set db [ord::get_db]
proc pin_slack {pin kind} {
  set value [get_property $pin $kind]
  if {$value eq "" || abs($value) > 1e20} {
    return 1e9
  }
  return $value
}
# The worst slack of a kind through any data pin of the cell: a flop of
# another flavour also has another setup and hold time at its own inputs.
proc cell_slack {inst kind} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set worst [expr {min($worst, [pin_slack $pin $kind])}]
  }
  return $worst
}
# The cells of the data part of paths, read before any slack is asked for: a
# slack query updates the timing and leaves the found paths dangling (signal 6
# in sta::Path::prevArc, a run of this step on r12e's route). The points
# include the launch clock's path through the tree, whose cells keep their
# delay (a slower clock buffer took setup to -1,493 ps in another such run).
proc path_cells {paths} {
  set cells {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_clock]} {
        lappend cells [[sta::sta_to_db_pin $pin] getInst]
      }
    }
  }
  return $cells
}
# SLVT SHARE
# A step to SL is taken only while the SLVT cells stay within the
# specification's share of the standard cells, counted as scripts/check_vt.py
# counts them: taps, fillers and decaps left out.
proc logic_flavour {master} {
  set vt [flavour $master]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    return ""
  }
  return $vt
}
proc slvt_count {block} {
  set logic_cells 0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set vt [logic_flavour [[$inst getMaster] getName]]
    if {$vt ne ""} {
      incr logic_cells
      if {$vt eq "SL"} {
        incr slvt_cells
      }
    }
  }
  return [list $slvt_cells $logic_cells]
}
set slvt_limit_pct $::env(ECO_VT_SLVT_LIMIT)
lassign [slvt_count $block] slvt_cells logic_cells
set slvt_room [expr {int(floor($logic_cells * $slvt_limit_pct / 100.0)) - $slvt_cells}]
puts [format "eco: SLVT %d of %d standard cells (%.2f%%) before the Vt step, room for %d more within %s%%" \
  $slvt_cells $logic_cells [expr {100.0 * $slvt_cells / $logic_cells}] $slvt_room $slvt_limit_pct]

# One flavour step for each cell of the list whose other slack allows it
proc swap_cells {cells steps other_kind other_keep} {
  global db slvt_room
  set chosen [dict create]
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    set vt [flavour $master]
    if {![dict exists $steps $vt] || [dict exists $chosen [$inst getName]]} {
      continue
    }
    set step [dict get $steps $vt]
    if {$step eq "SL" && $slvt_room <= 0} {
      continue
    }
    set target [$db findMaster "[flavourless $master]_ASAP7_75t_$step"]
    if {$target eq "NULL" || [cell_slack $inst $other_kind] < $other_keep} {
      continue
    }
    dict set chosen [$inst getName] [list $inst $target]
    if {$step eq "SL"} {
      incr slvt_room -1
    } elseif {$vt eq "SL"} {
      incr slvt_room
    }
  }
  dict for {name entry} $chosen {
    lassign $entry inst target
    $inst swapMaster $target
  }
  return [dict size $chosen]
}

# Rounds of one flavour step on the paths of a kind (max for setup, min for
# hold) whose slack is under a limit, until no path is left, no cell can step,
# or the rounds run out; returns the number of swaps.
proc vt_rounds {label kind slack_limit path_count rounds steps other_kind other_keep phrase} {
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay $kind -slack_max $slack_limit -group_path_count $path_count -endpoint_path_count 1]
    set endpoint_count [llength $paths]
    if {!$endpoint_count} {
      break
    }
    set cells [path_cells $paths]
    unset paths
    set count [swap_cells $cells $steps $other_kind $other_keep]
    puts [format "eco: %s round %d: %d endpoints %s, %d cells one flavour %s, worst %.1f ps" $label $round \
      $endpoint_count [lindex $phrase 0] $count [lindex $phrase 1] [sta::time_sta_ui [sta::worst_slack_cmd $kind]]]
    if {!$count} {
      break
    }
    incr swaps $count
  }
  return $swaps
}

set setup_swaps [vt_rounds setup max 0 5000 $::env(ECO_VT_PASSES) $faster slack_min $hold_keep {miss faster}]
puts "eco: $setup_swaps swaps to a faster flavour for setup"
eco_report "after the Vt swaps for setup"

# HOLD
# Each cell on a path under the hold margin goes one flavour slower (SL to L,
# L to R) where all its data pins keep at least ECO_VT_SETUP_KEEP ps of setup
# slack, in rounds on the new timing.
set hold_swaps [vt_rounds hold min $hold_margin 1000 10 $slower slack_max $setup_keep {{under the margin} slower}]
puts "eco: $hold_swaps swaps to a slower flavour for hold"
eco_report "after the Vt swaps for hold"

# SLEW
# The driver of each pin over its slew limit, at either corner, goes one
# flavour faster where all its pins keep ECO_VT_HOLD_KEEP ps of hold slack,
# in rounds on the new timing. A faster flavour shortens only the driver's own
# transition: on a long net with many loads most of the slew is the wire's,
# which this step cannot change (a probe on r12v's FF corner: 327.7 ps at
# _260094_/C with an L driver, 324.9 ps with SL).
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)$} [string trim $line] -> pin]} {
      dict set pins $pin 1
    }
  }
  set count [sta::max_slew_violation_count]
  if {($count > 0) != ([dict size $pins] > 0)} {
    error "eco: $count slew violations counted, [dict size $pins] pins read from the report"
  }
  return [dict keys $pins]
}
proc slew_drivers {pins} {
  set cells {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "eco: slew report names $name, which is not one pin"
    }
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $drivers] != 1} {
      puts "eco: slew at $name: no single driving pin, left as it is"
      continue
    }
    lappend cells [[sta::sta_to_db_pin [lindex $drivers 0]] getInst]
  }
  return $cells
}
set slew_swaps 0
for {set round 1} {$round <= 5} {incr round} {
  set pins [slew_violators]
  if {![llength $pins]} {
    break
  }
  set count [swap_cells [slew_drivers $pins] $faster slack_min $hold_keep]
  puts [format "eco: slew round %d: %d pins over their limit, %d drivers one flavour faster" $round [llength $pins] $count]
  if {!$count} {
    break
  }
  incr slew_swaps $count
}
puts "eco: $slew_swaps swaps to a faster flavour for slew"
eco_report "after the Vt swaps for slew"

# Nothing but flavours may have changed: the same cells, in the same places,
# with the same base cell; and every net keeps its wires.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [$inst getOrient] [flavourless [[$inst getMaster] getName]]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    incr changed
    if {$changed <= 10} {
      set was [expr {[dict exists $cells_before $name] ? [dict get $cells_before $name] : "new"}]
      puts "eco: changed beyond its flavour: $name, $was to $now ([[$inst getMaster] getName])"
    }
  }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $cells_before]} {
  error "eco: the Vt step changed $changed cells beyond their flavour"
}
set wired_after [wired_nets $block]
puts "eco: $wired_after nets with wires, $wired_before before the Vt step"
if {$wired_after != $wired_before} {
  error "eco: [expr {$wired_before - $wired_after}] nets lost their wires in the Vt step"
}
set flavours [dict create]
foreach inst [$block getInsts] {
  set vt [flavour [[$inst getMaster] getName]]
  if {$vt ne ""} {
    dict incr flavours $vt
  }
}
puts "eco: cells by flavour: [lsort -stride 2 -index 0 $flavours]"
lassign [slvt_count $block] slvt_cells logic_cells
set slvt_pct [expr {100.0 * $slvt_cells / $logic_cells}]
puts [format "eco: SLVT %d of %d standard cells (%.2f%%) after the Vt step, limit %s%%" $slvt_cells $logic_cells $slvt_pct $slvt_limit_pct]
if {$slvt_pct > $slvt_limit_pct && $slvt_room < 0} {
  puts "eco: the routed database was over the SLVT limit before the Vt step, which added no SL cell"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
puts "eco: Vt step written"
