proc fail {message} {
  puts "SRAM POWER FAIL: $message"
  exit 1
}

set limit_mw 2.0
set macro fakeram_256x64
set macro_count 14

# INPUTS
foreach name {POWER_DESIGN PLATFORM_DIR} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "$name is not set or names no file"
  }
}
set design $::env(POWER_DESIGN)
set sdc [file join [file dirname [info script]] .. constraints func.sdc]

# TYPICAL CORNER
# Power is judged at TT, where the IR-drop budget counts each SRAM.
source [file join [file dirname [file normalize [info script]]] read_corner.tcl]
if {[catch {read_corner $::env(PLATFORM_DIR) TT $design} message]} {
  fail $message
}
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read the design: $message"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ACTIVITY
if {[info exists ::env(POWER_ACTIVITY)] && $::env(POWER_ACTIVITY) ne ""} {
  set activity $::env(POWER_ACTIVITY)
  if {![file exists $activity] || ![info exists ::env(POWER_SCOPE)]} {
    fail "POWER_ACTIVITY needs an existing file and POWER_SCOPE"
  }
  if {[string match *.saif $activity]} {
    read_saif -scope $::env(POWER_SCOPE) $activity
  } else {
    read_vcd -scope $::env(POWER_SCOPE) $activity
  }
  set activity_source "workload activity from $activity"
} else {
  set activity_source "default activity (inputs 0.1 a cycle, clocks from the SDC)"
}

# SRAM INSTANCES
set srams [get_cells -quiet -filter "ref_name == $macro" *]
if {[llength $srams] != $macro_count} {
  fail "found [llength $srams] $macro instances, expected $macro_count"
}
sta::redirect_string_begin
report_power -instances $srams -digits 6
set report [sta::redirect_string_end]

# The table gives internal, switching, leakage and total power in watts,
# then the instance name.
set number {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?}
set rows {}
foreach line [split $report "\n"] {
  if {[regexp "^\\s*($number)\\s+($number)\\s+($number)\\s+($number)\\s+(\\S+)\\s*$" $line \
        -> internal switching leakage total name]} {
    lappend rows [list [string map {\\ ""} $name] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
      [expr {$total * 1e3}]]
  }
}
if {[llength $rows] != $macro_count} {
  puts $report
  fail "read [llength $rows] rows of the power report, expected $macro_count"
}

puts "database $design"
puts "typical corner (TT), $activity_source"
puts [format "%-32s %10s %10s %10s %10s" instance "internal" "switching" "leakage" "total mW"]
set low {}
set lowest 1e30
foreach row [lsort -index 0 -dictionary $rows] {
  lassign $row name internal switching leakage total
  puts [format "%-32s %10.4f %10.4f %10.4f %10.4f" $name $internal $switching $leakage $total]
  if {$total < $limit_mw} {
    lappend low $name
  }
  set lowest [expr {min($lowest, $total)}]
}
if {[llength $low]} {
  puts [format "SRAM POWER FAIL: %d of %d %s below %.1f mW (lowest %.3f mW): %s" [llength $low] $macro_count \
    $macro $limit_mw $lowest [join $low {, }]]
  exit 1
}
puts [format "SRAM POWER PASS: every %s at least %.1f mW, lowest %.3f mW, %s" $macro $limit_mw $lowest \
  $activity_source]
