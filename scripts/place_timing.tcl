set platform $::env(PLATFORM_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# LIBRARIES
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach flavour {L R SL} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_${tag}_nldm_2*.lib*] {
      read_liberty -corner $corner $library
    }
  }
  # The SRAM has one typical view, read at both corners; its derate is in the SDC.
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

read_db $::env(PLACED_DB)
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# SUMMARY
set summary [open $report_dir/summary.txt w]
proc figure {name value} {
  global summary
  puts $summary [format "%-28s %s" $name $value]
  puts [format "place_timing: %-28s %s" $name $value]
}
proc ps {seconds} {
  return [format "%.1f" [expr {$seconds * 1e12}]]
}

foreach clock {core_clk ring_clk} {
  set setup [find_timing_paths -path_delay max -group_path_count 1 -path_group $clock]
  figure "setup_wns_${clock}_ps" [expr {[llength $setup] ? [ps [[lindex $setup 0] slack]] : "none"}]
}
figure setup_wns_ps [ps [sta::worst_slack_cmd max]]
figure setup_tns_ps [ps [sta::total_negative_slack_cmd max]]
figure setup_failing_endpoints [llength [find_timing_paths -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0]]
figure hold_wns_ps [ps [sta::worst_slack_cmd min]]
figure hold_tns_ps [ps [sta::total_negative_slack_cmd min]]
figure hold_failing_endpoints [llength [find_timing_paths -path_delay min -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0]]

set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
figure standard_cells $cells
figure slvt_pct [format "%.1f" [expr {100.0 * $slvt / $cells}]]
figure cell_area_um2 [format "%.0f" $area]

# WORST PATHS
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $report_dir/setup_ends.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $report_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $report_dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt

# PATH CAUSES
# Every failing endpoint's worst path is listed with its units, its number of
# cells, the distance from start to end, and whether an SRAM starts or ends it.
# Units are the first two levels of the name, without indices.
proc unit_of {name} {
  regsub -all {\[[0-9]+\]} $name {} name
  set parts [split $name .]
  if {[llength $parts] <= 2} {
    return [lindex $parts 0]
  }
  return [join [lrange $parts 0 1] .]
}
proc location {pin} {
  if {[$pin is_top_level_port]} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    return [[lindex [$bterm getBPins] 0] getBBox]
  }
  return [[sta::sta_to_db_inst [$pin instance]] getBBox]
}

# Each search frees the paths of the one before, so this list is taken last.
set violators [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set paths [open $report_dir/setup_causes.tsv w]
puts $paths "slack_ps\tstart_unit\tend_unit\tcells\tdistance_um\tsram\tstart\tend"
foreach path_end $violators {
  # The pins run from the endpoint back to the clock source, so the start is
  # the pin after the launching clock pin, or else the input port.
  set pins [[$path_end path] pins]
  set end [lindex $pins 0]
  set start [lindex $pins end]
  set launch 0
  foreach pin [lreverse $pins] {
    if {$launch} {
      set start $pin
      break
    }
    if {[$pin is_top_level_port]} {
      if {[get_full_name $pin] ni {clk ring_clk}} {
        set start $pin
        break
      }
    } elseif {[get_property $pin is_register_clock]} {
      set launch 1
    }
  }
  set instances {}
  foreach pin $pins {
    if {![$pin is_top_level_port]} {
      dict set instances [get_full_name [$pin instance]] 1
    }
    if {$pin eq $start} {
      break
    }
  }
  set start_box [location $start]
  set end_box [location $end]
  set dx [expr {([$start_box xMin] + [$start_box xMax] - [$end_box xMin] - [$end_box xMax]) / 2.0}]
  set dy [expr {([$start_box yMin] + [$start_box yMax] - [$end_box yMin] - [$end_box yMax]) / 2.0}]
  set distance [expr {(abs($dx) + abs($dy)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set sram [expr {[string match *u_ram* [get_full_name $start]] || [string match *u_ram* [get_full_name $end]]}]
  puts $paths [join [list [ps [$path_end slack]] [unit_of [get_full_name $start]] [unit_of [get_full_name $end]] \
    [dict size $instances] [format "%.1f" $distance] $sram [get_full_name $start] [get_full_name $end]] "\t"]
}
close $paths

# CONGESTION
if {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE)} {
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -clock M4-M7 -signal M2-M7
  global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $report_dir/congestion.rpt -verbose
  figure global_route "done, congestion table in the log"
}
close $summary
