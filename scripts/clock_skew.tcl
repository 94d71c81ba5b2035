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
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set sdc [file join [file dirname [info script]] .. constraints func.sdc]

# SLOW CORNER
set libraries {}
foreach flavour {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    lappend libraries {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib*]
  }
}
lappend libraries $lib_dir/fakeram_256x64.lib
if {[llength $libraries] != 16} {
  fail "expected 15 slow-corner cell libraries and the SRAM's in $lib_dir, found [llength $libraries] files"
}
suppress_message STA 1212
if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  read_db $design
} message]} {
  fail "cannot read the design: $message"
}
# The first library sets the units of the SDC, which is written in ps.
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
  fail "time unit is [sta::unit_scale time] s, not 1 ps"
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
puts "parasitics $parasitics, slow corner (SS), propagated clocks"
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
set summary {}
foreach result $results {
  lassign $result name count unknown latest earliest
  lappend summary [format "%s max %.1f ps, min %.1f ps, skew %.1f ps" $name $latest $earliest [expr {$latest - $earliest}]]
}
puts "CLOCK SKEW PASS: [join $summary {; }]"
