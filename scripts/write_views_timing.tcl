proc fail {message} {
  puts "views: error: $message"
  exit 1
}

source [file join [file dirname [file normalize [info script]]] views_corner.tcl]

# CONSTRAINTS
# The functional SDC of this corner as write_views_sdc.tcl wrote it back,
# without driving cells. It sets propagated clocks, so the model carries the
# block's clock insertion delay.
if {![info exists ::env(VIEWS_MODEL_SDC)] || ![file exists $::env(VIEWS_MODEL_SDC)]} {
  fail "VIEWS_MODEL_SDC is not set or names no file"
}
set constraints $::env(VIEWS_MODEL_SDC)
set stream [open $constraints]
set text [read $stream]
close $stream
if {[regexp -line {^\s*set_driving_cell\s} $text]} {
  fail "$constraints sets driving cells"
}
if {[catch {read_sdc $constraints} message]} {
  fail "cannot read $constraints: $message"
}

# TIMING MODEL
# write_timing_model's model, which scripts/model_compare.py --calibrate turns
# into the hand-off models
if {![info exists ::env(VIEWS_LIBRARY)] || $::env(VIEWS_LIBRARY) eq ""} {
  fail "VIEWS_LIBRARY is not set"
}
set library $::env(VIEWS_LIBRARY)
file mkdir [file dirname $library]
write_timing_model -library_name ${top}_${corner} -cell_name $top $library
puts "views: $library, $corner corner, constraints [file tail $constraints], parasitics $parasitics"
