proc read_corner {platform corner design} {
  # The releases are named because the kit also holds a later SIMPLE RVT FF
  # library. The SRAM's Liberty is in ns and is read last, so that the
  # session and the SDC stay in ps.
  set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
  set libraries {}
  foreach flavour {RVT LVT SLVT} {
    foreach {family release} $releases {
      lappend libraries $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_$release
    }
  }
  lappend libraries $platform/lib/NLDM/fakeram_256x64.lib
  foreach library $libraries {
    if {![file exists $library]} {
      error "$library not found"
    }
  }

  suppress_message STA 1212
  if {[catch {
    foreach library $libraries {
      read_liberty $library
    }
    read_db $design
  } message]} {
    error "cannot read the design: $message"
  }
  if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
    error "time unit is [sta::unit_scale time] s, not 1 ps"
  }
}
