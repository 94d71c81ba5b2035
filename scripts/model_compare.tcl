# One side of the comparison of a timing model with the block's flat timing
# (scripts/model_compare.py): the worst setup and hold slack of the paths from
# each input port and to each output port, in one OpenROAD session with one
# corner loaded.
#   COMPARE_SIDE    flat: the routed database with the views' SPEF (or, with
#                   COMPARE_PARASITICS=placement, the placement estimate);
#                   model: a Liberty model of the corner, instantiated by the
#                   wrapper COMPARE_WRAPPER
#   COMPARE_CORNER  slow, typical or fast
#   COMPARE_SDC     the constraints, read as they are
#   COMPARE_LIB     model side: the model, or the late model
#   COMPARE_LIB_EARLY  model side, optional: the early model, read with -min
#                   and COMPARE_LIB with -max
#   COMPARE_OUT     the table to write: port, direction, then the setup slack
#                   with the data rising and falling at the port, and the
#                   hold slack the same (ps or none)
proc fail {message} {
  puts "MODEL COMPARE ERROR: $message"
  exit 1
}
foreach name {COMPARE_SIDE COMPARE_CORNER COMPARE_SDC COMPARE_OUT VIEWS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set side $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
set views $::env(VIEWS_DIR)
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} {
  fail "COMPARE_CORNER is '$corner', not one of [dict keys $corner_tags]"
}

if {$side eq "flat"} {
  foreach name {VIEWS_DESIGN PLATFORM_DIR} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
      fail "$name is not set or names no file"
    }
  }
  source [file join [file dirname [file normalize [info script]]] read_corner.tcl]
  if {[catch {read_corner $::env(PLATFORM_DIR) [dict get $corner_tags $corner] $::env(VIEWS_DESIGN)} message]} {
    fail $message
  }
  # The views' SPEF, or for views written from an unrouted database the
  # same placement estimate as the session that wrote them
  set parasitics [expr {[info exists ::env(COMPARE_PARASITICS)] ? $::env(COMPARE_PARASITICS) : "spef"}]
  if {$parasitics eq "spef"} {
    set spef $views/dft_precoder.spef
    if {![file exists $spef] || [catch {read_spef $spef} message]} {
      fail "cannot read the SPEF $spef"
    }
  } elseif {$parasitics eq "placement"} {
    if {[catch {
      source $::env(PLATFORM_DIR)/setRC.tcl
      estimate_parasitics -placement
    } message]} {
      fail "cannot estimate the parasitics: $message"
    }
  } else {
    fail "COMPARE_PARASITICS is '$parasitics', not spef or placement"
  }
} elseif {$side eq "model"} {
  # OpenROAD links a netlist only with its technology and the cells'
  # abstracts: the platform's technology LEF and the views' LEF, as a top
  # reads them.
  if {![info exists ::env(PLATFORM_DIR)] || [catch {
    read_lef [lindex [glob $::env(PLATFORM_DIR)/lef/asap7_tech_*.lef] 0]
    read_lef $views/dft_precoder.lef
  } message]} {
    fail "cannot read the technology and the views' LEF: $message"
  }
  # COMPARE_LIB is the model, or with COMPARE_LIB_EARLY beside it the late
  # model, read for the max paths, and the early one for the min paths
  if {![info exists ::env(COMPARE_LIB)] || $::env(COMPARE_LIB) eq ""} {
    fail "COMPARE_LIB is not set"
  }
  set library $::env(COMPARE_LIB)
  if {[info exists ::env(COMPARE_LIB_EARLY)] && $::env(COMPARE_LIB_EARLY) ne ""} {
    set early $::env(COMPARE_LIB_EARLY)
    if {![file exists $library] || [catch {read_liberty -max $library} message]} {
      fail "cannot read the late model $library"
    }
    if {![file exists $early] || [catch {read_liberty -min $early} message]} {
      fail "cannot read the early model $early"
    }
  } elseif {![file exists $library] || [catch {read_liberty $library} message]} {
    fail "cannot read the model $library"
  }
  if {![info exists ::env(COMPARE_WRAPPER)] || [catch {read_verilog $::env(COMPARE_WRAPPER)} message]} {
    fail "cannot read the wrapper"
  }
  if {[catch {link_design model_top} message]} {
    fail "cannot link the wrapper: $message"
  }
} else {
  fail "COMPARE_SIDE is '$side', not flat or model"
}
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
  fail "time unit is [sta::unit_scale time] s, not 1 ps"
}
if {[catch {read_sdc $::env(COMPARE_SDC)} message]} {
  fail "cannot read $::env(COMPARE_SDC): $message"
}

# The worst slack of a kind through the paths from or to one port with the
# data rising or falling at the port, or none
proc port_slack {direction port kind transition} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -${transition}_from $port -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -${transition}_to $port -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || abs($slack) > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set out [open $::env(COMPARE_OUT) w]
set rows 0
foreach direction {input output} {
  foreach port [get_ports -filter "direction==$direction" *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set row [list $name $direction]
    foreach kind {max min} {
      foreach transition {rise fall} {
        lappend row [port_slack $direction $port $kind $transition]
      }
    }
    puts $out [join $row "\t"]
    incr rows
  }
}
close $out
puts "model compare: $side, $corner corner, $rows ports written to $::env(COMPARE_OUT)"
