proc fail {message} {
  puts "RF COUPLING FAIL: $message"
  exit 1
}

# INPUTS
foreach name {RF_DESIGN RF_SPEF RF_CORNER RF_NETS RF_REPORT PLATFORM_DIR CONSTRAINTS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {RF_DESIGN RF_SPEF RF_NETS} {
  if {![file exists $::env($name)]} {
    fail "$::env($name) not found"
  }
}
set corner $::env(RF_CORNER)
if {![dict exists {slow SS fast FF} $corner]} {
  fail "RF_CORNER is '$corner', not slow or fast"
}
set tag [dict get {slow SS fast FF} $corner]

# LIBRARIES
# One corner a session, with the libraries of the hand-off views.
source [file join [file dirname [file normalize [info script]]] read_corner.tcl]
if {[catch {read_corner $::env(PLATFORM_DIR) $tag $::env(RF_DESIGN)} message]} {
  fail $message
}

# PARASITICS AND CONSTRAINTS
# The port delays of func.sdc count from the mean clock arrival of the
# routed tree, so the SPEF is read before the SDC. It is read again after
# it, because a load set after the SPEF is not timed until the SPEF is read
# again. Coupling capacitors are grounded at their full value (OpenSTA's
# default, factor 1).
if {[catch {read_spef $::env(RF_SPEF)} message]} {
  fail "cannot read $::env(RF_SPEF): $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CONSTRAINTS_DIR)/func.sdc} message]} {
  fail "cannot read func.sdc: $message"
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(RF_SPEF)} message]} {
  fail "cannot read $::env(RF_SPEF) again: $message"
}

# REPORT
set report [open $::env(RF_REPORT) w]
puts $report "== design $::env(RF_DESIGN)"
puts $report "== parasitics $::env(RF_SPEF)"
puts $report "== corner $corner $tag"

puts $report "== totals"
foreach {check flag} {setup -max hold -min} {
  set wns [sta::format_time [sta::worst_slack_cmd [string range $flag 1 end]] 4]
  set tns [sta::format_time [sta::total_negative_slack_cmd [string range $flag 1 end]] 4]
  puts $report "$check wns $wns tns $tns"
}

# Worst setup and hold slack of every endpoint, in ps. An endpoint with no
# check of one kind shows "none".
proc slack_value {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e20} {
    return none
  }
  return [format "%.2f" $value]
}

puts $report "== endpoints"
set count 0
foreach pin [sta::endpoints] {
  puts $report "[get_full_name $pin] [slack_value $pin slack_max] [slack_value $pin slack_min]"
  incr count
}
puts $report "== endpoint count $count"

# Slack through the driver of each net next to the bus, with the net's
# capacitance as the timer sees it (wire and pins, in fF).
set scene [sta::cmd_scene]
set stream [open $::env(RF_NETS)]
set names [lsearch -all -inline -not [split [read $stream] "\n"] ""]
close $stream
puts $report "== nets"
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts $report "$name missing"
    continue
  }
  set drivers [concat [get_pins -quiet -of_objects $net -filter "direction==output"] \
    [get_ports -quiet -of_objects $net -filter "direction==input"]]
  if {[llength $drivers] != 1} {
    puts $report "$name drivers [llength $drivers]"
    continue
  }
  set driver [lindex $drivers 0]
  set capacitance [sta::format_capacitance [$net capacitance $scene max] 4]
  puts $report "$name [get_full_name $driver] $capacitance [slack_value $driver slack_max] [slack_value $driver slack_min]"
}

puts $report "== paths"
close $report
report_checks -path_delay max -group_path_count 3 -fields {capacitance slew fanout} -digits 1 >> $::env(RF_REPORT)
report_checks -path_delay min -group_path_count 3 -fields {capacitance slew fanout} -digits 1 >> $::env(RF_REPORT)
set report [open $::env(RF_REPORT) a]
puts $report "== end"
close $report
puts "rf_timing: $corner corner, $count endpoints, [llength $names] nets, written to $::env(RF_REPORT)"
