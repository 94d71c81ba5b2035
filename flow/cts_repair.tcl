set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each SRAM hangs on the nearest leaf buffer of its own clock net that drives
# registers, so that it is clocked with the registers around it. The leaves of
# the clock gates' tree are early. A leaf takes one SRAM at most: in r4 three
# SRAMs on one leaf gave its registers 124 ps of clock slew, 88 ps of port
# skew and the block's worst supply drop at the leaf buffer.
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set registers 0
  foreach sink [$output getITerms] {
    if {[string match SDF* [[[$sink getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers == 0} {
    continue
  }
  lappend leaves [list $output [tree_root [[$inst findITerm A] getNet]] [pin_centre [$inst findITerm Y]]]
}

set taken {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name root_name
  set pin [[$block findInst $inst_name] findITerm clk]
  lassign [pin_centre $pin] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net root centre
    if {$root ne $root_name || [dict exists $taken [$net getName]]} {
      continue
    }
    set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 910 "no leaf of $root_name for $inst_name"
  }
  $pin connect $best
  dict set taken [$best getName] $inst_name
  puts [format "cts: %s on %s, %.1f um away" $inst_name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# CONSTRAINTS
# The port budgets of the constraints follow the tree, so they are read again.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/flow.sdc
estimate_parasitics -placement
source $::env(FLOW_DIR)/chain_end_clock.tcl
# The chain ends' new wires need parasitics before any repair.
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# Setup is repaired at SS on the worst path only, for a bounded number of
# passes: in r1 a repair of a fifth of the failing endpoints took over 20
# minutes for 4 ps. Hold is then repaired in full, with the platform's hold
# buffers freed for it.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -repair_tns 0 -max_passes 20 -skip_last_gasp -verbose
report_worst_slack -max
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
