proc fail {message} {
  puts "RF COUPLING FAIL: $message"
  exit 1
}

proc um {value} {
  return [format "%.3f" [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# INPUTS
foreach name {RF_DESIGN RF_SPEF PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set design $::env(RF_DESIGN)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach file [list $design $rules] {
  if {![file exists $file]} {
    fail "$file not found"
  }
}
if {[catch {read_db $design} message]} {
  fail "cannot read $design: $message"
}
set block [ord::get_db_block]

# ROUTING
# Every signal net with two or more pins needs a detailed-route wire.
# Global-route guides alone do not count.
set routed 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {$routed == 0} {
  fail "$design has no routing (no signal net has a wire)"
}
if {[llength $unrouted]} {
  fail "[llength $unrouted] signal nets of $design have no wire, for example [join [lrange $unrouted 0 2] {, }]"
}
puts "rf_extract: $design, $routed routed signal nets"

# BUS FILL
if {[info exists ::env(RF_FILLED_DB)] && $::env(RF_FILLED_DB) ne ""} {
  source [file join [file dirname [info script]] rf_fill.tcl]
}

# EXTRACTION
# As in the flow's final report: the platform's one rule set, default
# coupling threshold, so coupling under 0.1 fF is grounded by the extractor.
# The bus nets have no pin, and the extractor warns once for each of them.
suppress_message RCX 114
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $rules} message]} {
  fail "extraction of $design stopped: $message"
}
write_spef $::env(RF_SPEF)
file delete [$block getName].totCap
puts "rf_extract: parasitics written to $::env(RF_SPEF)"
