proc fail {message} {
  puts "CLOCK SKEW FAIL: $message"
  exit 1
}

# INPUTS
foreach name {SKEW_DESIGN PLATFORM_DIR} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "$name is not set or names no file (the check needs a database after clock tree synthesis)"
  }
}
set design $::env(SKEW_DESIGN)
set sdc [file join [file dirname [info script]] .. constraints func.sdc]

# CORNER
# SS by default. SKEW_CORNER=TT gives the clock-pin slew at the corner where
# the specification's slew limit applies.
set corner SS
if {[info exists ::env(SKEW_CORNER)] && $::env(SKEW_CORNER) ne ""} {
  set corner $::env(SKEW_CORNER)
}
if {$corner ni {SS TT FF}} {
  fail "SKEW_CORNER is $corner, not SS, TT or FF"
}
source [file join [file dirname [file normalize [info script]]] read_corner.tcl]
if {[catch {read_corner $::env(PLATFORM_DIR) $corner $design} message]} {
  fail $message
}

# TIMING
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  read_spef $::env(SKEW_SPEF)
  set parasitics "from $::env(SKEW_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# INSERTION PER CLOCK
# Insertion is the propagated arrival of the rising edge at each register
# clock pin, from the clock port, without OCV derates.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# A register clock pin driven by a buffer or inverter shows a clock tree.
# Before clock tree synthesis every sink hangs from the port or a clock gate,
# and the figures are those of unbuffered nets.
set results {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set tree_drivers {}
  set sinks [get_pins -quiet -of_objects [all_registers -clock $name -edge_triggered] -filter "is_clock"]
  set latest -1e30
  set earliest 1e30
  set latest_pin ""
  set earliest_pin ""
  set unknown 0
  foreach pin $sinks {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] == 1} {
      set cell [get_cells -of_objects $driver]
      if {[regexp {^(BUF|INV|HB|CKINV)} [get_property $cell ref_name]]} {
        dict set tree_drivers [get_full_name $cell] 1
      }
    }
    set arrival [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$arrival eq "" || $early eq "" || abs($arrival) > 1e20} {
      incr unknown
      continue
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$early < $earliest} {
      set earliest $early
      set earliest_pin [get_full_name $pin]
    }
  }
  lappend results [list $name [llength $sinks] $unknown $latest $earliest $latest_pin $earliest_pin \
    [dict size $tree_drivers]]
}

puts "database $design"
set corner_name [dict get {SS slow TT typical FF fast} $corner]
puts "parasitics $parasitics, $corner_name corner ($corner), propagated clocks"
puts [format "%-10s %6s %8s %14s %14s %10s" clock sinks buffers "max insert ps" "min insert ps" "skew ps"]
set problems {}
foreach result $results {
  lassign $result name count unknown latest earliest latest_pin earliest_pin buffers
  if {$count == 0 || $count == $unknown} {
    lappend problems "$name reaches no register clock pin with a timed arrival"
    continue
  }
  if {$unknown} {
    lappend problems "$name has $unknown register clock pins without an arrival"
  }
  if {$buffers == 0} {
    lappend problems "$name has no clock tree, so its figures are not post-CTS figures"
  }
  puts [format "%-10s %6d %8d %14.1f %14.1f %10.1f" $name $count $buffers $latest $earliest \
    [expr {$latest - $earliest}]]
  puts "           latest at $latest_pin, earliest at $earliest_pin"
}
foreach problem $problems {
  puts "CLOCK SKEW FAIL: $problem"
}
if {[llength $problems]} {
  exit 1
}

# SINK GROUPS OF CORE_CLK
# Every clock pin of core_clk is grouped by the last clock gate above it:
# the ungated registers, the registers of each gate, and the SRAM clock
# pins. The port registers are those with a path from or to a data port.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [file normalize [info script]]] clock_groups.tcl]

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc arrival_of {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || abs($value) > 1e20} {
    return ""
  }
  return $value
}

proc slew_of {pin} {
  set value [get_property $pin slew_max_rise]
  if {$value eq "" || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# Count, least, mean and largest of a list, and the name at the largest
proc stats {values} {
  set count [llength $values]
  if {$count == 0} {
    return [list 0 0 0 0]
  }
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list $count [lindex $sorted 0] [expr {$sum / $count}] [lindex $sorted end]]
}

set group_problems {}
if {[catch {
  set sram_cells [get_cells -quiet -filter "ref_name == fakeram_256x64" *]
  dict set members ungated {}
  proc pin_port {pin} {
    regexp {/([^/]+)$} [get_full_name $pin] -> port
    return $port
  }
  set clock_pins [get_pins -quiet [all_registers -clock core_clk -edge_triggered -clock_pins]]
  foreach cell $sram_cells {
    foreach pin [get_pins -of_objects $cell] {
      switch -glob -- [pin_port $pin] {
        clk { lappend clock_pins $pin }
        addr_in* { dict lappend sram_address [get_full_name $cell] $pin }
        rd_out* { dict lappend sram_read [get_full_name $cell] $pin }
      }
    }
  }
  set seen {}
  foreach pin $clock_pins {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
      lappend group_problems "$name has no connected clock pin"
      continue
    }
    set arrival [arrival_of $pin]
    set slew [slew_of $pin]
    if {$arrival eq "" || $slew eq ""} {
      lappend group_problems "$name has no clock arrival or slew"
      continue
    }
    set gate [gate_above [$iterm getNet]]
    if {[string match "unknown *" $gate]} {
      lappend group_problems "clock of $name passes [lindex $gate 1], which is no buffer, inverter or clock gate"
      continue
    }
    set is_sram [expr {[get_property $cell ref_name] eq "fakeram_256x64"}]
    set group [expr {$is_sram ? "sram" : $gate}]
    dict lappend members $group [list $name $arrival $slew {*}[pin_xy $iterm]]
    set arrival_of_cell($name) $arrival
    set slew_of_cell($name) $slew
    set sram_of_cell($name) $is_sram
    set clock_pin_of_cell($name) $pin
  }

  # Port registers: reached from a data input or reaching a data output
  set port_cells [port_register_cells]
  set port_values {}
  set port_names {}
  foreach name [dict keys $port_cells] {
    if {[info exists arrival_of_cell($name)] && !$sram_of_cell($name)} {
      lappend port_values $arrival_of_cell($name)
      lappend port_names $name
    }
  }
  if {[llength $port_values] == 0} {
    lappend group_problems "no core_clk register on a port path"
  }

  proc group_line {label entries {gate_arrival ""} {distance ""}} {
    set arrivals {}
    set slews {}
    set worst_slew_name ""
    set worst_slew -1
    foreach entry $entries {
      lassign $entry name arrival slew
      lappend arrivals $arrival
      lappend slews $slew
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_name $name
      }
    }
    lassign [stats $arrivals] count least mean largest
    set below [expr {$gate_arrival eq "" ? "" : [format "%.1f" [expr {$mean - $gate_arrival}]]}]
    set at [expr {$gate_arrival eq "" ? "" : [format "%.1f" $gate_arrival]}]
    set far [expr {$distance eq "" ? "" : [format "%.1f" $distance]}]
    puts [format "%-58s %5d %7.1f %7.1f %7.1f %7.1f %6.1f %7s %7s %7s" $label $count $least $mean $largest \
      [expr {$largest - $least}] [lindex [lsort -real $slews] end] $at $below $far]
    return [list $count $least $mean $largest $worst_slew $worst_slew_name]
  }

  puts ""
  puts "core_clk sink groups ($corner): arrival of the rising edge in ps, slew in ps, gate distance in um"
  puts [format "%-58s %5s %7s %7s %7s %7s %6s %7s %7s %7s" group sinks min mean max spread slew gate "below" "to cog"]
  set group_means {}
  set gated_entries {}
  set gate_count 0
  set largest_distance 0
  foreach group [lsort [dict keys $members]] {
    set entries [dict get $members $group]
    if {$group in {ungated sram}} {
      continue
    }
    incr gate_count
    set inst [$block findInst $group]
    set clock_pin [get_pins [[$inst findITerm CLK] getName]]
    set gate_arrival [arrival_of $clock_pin]
    lassign [pin_xy [$inst findITerm GCLK]] gx gy
    set sx 0.0
    set sy 0.0
    foreach entry $entries {
      set sx [expr {$sx + [lindex $entry 3]}]
      set sy [expr {$sy + [lindex $entry 4]}]
    }
    set count [llength $entries]
    set distance [expr {(abs($sx / $count - $gx) + abs($sy / $count - $gy)) / $dbu}]
    set largest_distance [expr {max($largest_distance, $distance)}]
    set result [group_line "gate $group" $entries $gate_arrival $distance]
    lappend group_means [lindex $result 2]
    lappend gated_entries {*}$entries
  }
  set ungated [group_line ungated [dict get $members ungated]]
  set gated [group_line "all gated ($gate_count gates)" $gated_entries]
  set srams [group_line "SRAM clock pins" [expr {[dict exists $members sram] ? [dict get $members sram] : {}}]]
  set port_entries {}
  foreach name $port_names {
    lappend port_entries [list $name $arrival_of_cell($name) $slew_of_cell($name)]
  }
  set ports [group_line "port registers" $port_entries]

  lassign [stats $group_means] mean_count mean_least mean_mean mean_largest
  puts [format "gate group means %.1f to %.1f ps, ungated mean %.1f ps, gated mean %.1f ps, gates up to %.1f um from their registers" \
    $mean_least $mean_largest [lindex $ungated 2] [lindex $gated 2] $largest_distance]
  set port_mean [lindex $ports 2]
  set port_skew 0.0
  set port_worst ""
  foreach name $port_names {
    set offset [expr {abs($arrival_of_cell($name) - $port_mean)}]
    if {$offset > $port_skew} {
      set port_skew $offset
      set port_worst $name
    }
  }
  set slew_worst -1
  set slew_worst_name ""
  foreach name [array names slew_of_cell] {
    if {$slew_of_cell($name) > $slew_worst} {
      set slew_worst $slew_of_cell($name)
      set slew_worst_name $name
    }
  }
  puts [format "port skew %.1f ps at %s (mean %.1f ps over %d port registers); clock-pin slew at most %.1f ps at %s" \
    $port_skew $port_worst $port_mean [llength $port_names] $slew_worst $slew_worst_name]

  # SRAMS AGAINST THEIR REGISTERS
  # The address registers drive addr_in, and the read registers take rd_out.
  puts ""
  puts "SRAM clock against its address and read registers (ps)"
  puts [format "%-32s %7s %-26s %5s %7s %7s %5s %7s %7s" sram clock leaf addr mean offset read mean offset]
  foreach cell $sram_cells {
    set name [get_full_name $cell]
    if {![info exists arrival_of_cell($name)]} {
      continue
    }
    set clock $arrival_of_cell($name)
    set leaf [get_full_name [get_nets -of_objects $clock_pin_of_cell($name)]]
    set address {}
    foreach pin [get_fanin -flat -startpoints_only -to [dict get $sram_address $name]] {
      if {![catch {get_full_name [get_cells -of_objects $pin]} source] && [info exists arrival_of_cell($source)]} {
        dict set address $source $arrival_of_cell($source)
      }
    }
    set read {}
    foreach pin [get_fanout -flat -endpoints_only -from [dict get $sram_read $name]] {
      if {![catch {get_full_name [get_cells -of_objects $pin]} sink] && [info exists arrival_of_cell($sink)]} {
        dict set read $sink $arrival_of_cell($sink)
      }
    }
    if {[dict size $address] == 0 || [dict size $read] == 0} {
      lappend group_problems "$name: no timed address or read register found"
      continue
    }
    lassign [stats [dict values $address]] address_count address_least address_mean
    lassign [stats [dict values $read]] read_count read_least read_mean
    puts [format "%-32s %7.1f %-26s %5d %7.1f %7.1f %5d %7.1f %7.1f" $name $clock $leaf $address_count $address_mean \
      [expr {$clock - $address_mean}] $read_count $read_mean [expr {$clock - $read_mean}]]
  }
  puts "offset: SRAM clock minus the mean arrival of the registers"
} message]} {
  lappend group_problems "group report stopped: $message"
}

foreach problem $group_problems {
  puts "CLOCK SKEW FAIL: $problem"
}
if {[llength $group_problems]} {
  exit 1
}
set summary {}
foreach result $results {
  lassign $result name count unknown latest earliest
  lappend summary [format "%s max %.1f ps, min %.1f ps, skew %.1f ps" $name $latest $earliest [expr {$latest - $earliest}]]
}
puts "CLOCK SKEW PASS: [join $summary {; }]"
