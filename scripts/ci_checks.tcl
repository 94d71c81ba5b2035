# Reports for ci_report.py, each between BEGIN and END lines:
#   CI_DESIGN=placed.odb CONSTRAINTS_DIR=constraints PLATFORM_DIR=... openroad -exit scripts/ci_checks.tcl

proc section {name body} {
  utl::report "== BEGIN $name"
  if {[catch {uplevel 1 $body} message]} {
    utl::report "== ERROR $name: $message"
  }
  utl::report "== END $name"
}

set platform $::env(PLATFORM_DIR)
foreach flavour {L R SL} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_SS_nldm_*.lib*] {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(CI_DESIGN)
source $platform/setRC.tcl

# The flow SDC is read afresh, so that a name that matches nothing shows here.
section sdc {
  read_sdc $::env(CONSTRAINTS_DIR)/flow.sdc
}

estimate_parasitics -placement

section check_setup {
  check_setup -verbose
}

section timing {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
}

section placement {
  check_placement -verbose
  utl::report "placement: legal"
}

section macros {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set illegal 0
  foreach inst $macros {
    set box [$inst getBBox]
    set where "[$inst getName] at [$box xMin] [$box yMin] [$inst getOrient]"
    if {![$inst isFixed]} {
      utl::report "illegal macro: $where is not fixed"
      incr illegal
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::report "illegal macro: $where leaves the core"
      incr illegal
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      utl::report "illegal macro: $where is off the manufacturing grid"
      incr illegal
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::report "illegal macro: $where overlaps [$other getName]"
        incr illegal
      }
    }
  }
  utl::report "macros: [llength $macros] placed, $illegal illegal"
}

section power_grid {
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
        if {$unconnected <= 5} {
          utl::report "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  utl::report "supply pins: $unconnected unconnected"
}
