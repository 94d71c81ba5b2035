# INPUTS
foreach name {VIEWS_DESIGN VIEWS_DIR PLATFORM_DIR} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "$name is not set or names no file"
  }
}
set design $::env(VIEWS_DESIGN)
set views $::env(VIEWS_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} {
  fail "VIEWS_CORNER is '$corner', not one of [dict keys $corner_tags]"
}
set tag [dict get $corner_tags $corner]

# LIBRARIES
# One corner a session. With several corners loaded, the fast view takes the
# slow corner's clock-to-output. The releases are named because the kit also
# holds a later SIMPLE RVT FF library. The SRAM has one typical view, derated
# in the SDC, and its Liberty is in ns, so it is read last to keep the
# session in ps.
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
set libraries {}
foreach flavour {RVT LVT SLVT} {
  foreach {family release} $releases {
    lappend libraries $lib_dir/asap7sc7p5t_${family}_${flavour}_${tag}_nldm_$release
  }
}
lappend libraries $lib_dir/fakeram_256x64.lib
foreach library $libraries {
  if {![file exists $library]} {
    fail "$library not found"
  }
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
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
  fail "time unit is [sta::unit_scale time] s, not 1 ps"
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
