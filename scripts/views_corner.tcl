# INPUTS
foreach name {VIEWS_DESIGN VIEWS_DIR PLATFORM_DIR} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "$name is not set or names no file"
  }
}
set design $::env(VIEWS_DESIGN)
set views $::env(VIEWS_DIR)
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} {
  fail "VIEWS_CORNER is '$corner', not one of [dict keys $corner_tags]"
}
set tag [dict get $corner_tags $corner]

# LIBRARIES
# One corner a session. With several corners loaded, the fast view takes the
# slow corner's clock-to-output. The SRAM has one typical view, derated in
# the SDC.
source [file join [file dirname [file normalize [info script]]] read_corner.tcl]
if {[catch {read_corner $::env(PLATFORM_DIR) $tag $design} message]} {
  fail $message
}
set top [[ord::get_db_block] getName]

# PARASITICS
# The platform has one set of extraction rules, so one SPEF serves every
# corner. It is read ahead of the SDC, whose port budgets count from the
# clock arrival of the routed tree.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
  if {[catch {read_spef $::env(VIEWS_SPEF)} message]} {
    fail "cannot read $::env(VIEWS_SPEF): $message"
  }
  set parasitics $::env(VIEWS_SPEF)
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
