source $::env(SCRIPTS_DIR)/load.tcl
# CLOCK ECO ON THE ROUTED DATABASE
# The Vt step's routed database with its final report's extraction, named by
# the stem ECO_CLOCK_SOURCE from the results folder (../eco/6_final). This
# step puts buffers in front of single register clock pins, for the last
# setup misses (useful skew) and for the clock slew at register pins, and in
# front of scan inputs whose hold the later clock would break. Every other
# cell stays where it is. It writes 5_1_grt.odb: the nets whose pins changed
# have guides and no wires, every other net keeps its wires, and the flow's
# own route, fill and final report stages take it from there.
set source $::env(ECO_CLOCK_SOURCE)
foreach ext {odb sdc spef} {
  if {![file exists $::env(RESULTS_DIR)/$source.$ext]} {
    error "eco: no $ext of $source in $::env(RESULTS_DIR)"
  }
}
load_design $source.odb $source.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$source.spef
}

source [file join [file dirname [file normalize [info script]]] eco_report.tcl]
eco_report "routed, before the clock step"

set target $::env(ECO_CLOCK_TARGET)
set out_keep $::env(ECO_CLOCK_OUT_KEEP)
set hold_keep $::env(ECO_CLOCK_HOLD_KEEP)
set depth $::env(ECO_CLOCK_DEPTH)
set slew_limit $::env(ECO_CLOCK_SLEW)
set buffer_cell $::env(ECO_CLOCK_BUFFER)
set port_band $::env(ECO_CLOCK_PORT_BAND)
# What one buffer adds to a clock pin's arrival at the slow and at the fast
# corner, and the least it adds in front of a scan input at the fast corner
lassign $::env(ECO_CLOCK_STEP) slow_step fast_step data_step

# All decisions are taken on the timing of the routed database before any
# edit. A session that timed its own edits read setup at -1,919.9 ps and no
# change of clock arrival where a new session on the same result read
# -61.6 ps and 27.0 ps a buffer (first runs of this step), so the step
# times nothing after an edit. Taken alone, each decision is safe: a later
# clock at one register shortens only its own paths out and its own hold, and
# both are held to their bounds with the steps above; where two connected
# registers both move, their path between gains.

proc pin_slack {pin kind} {
  set value [get_property $pin $kind]
  if {$value eq "" || abs($value) > 1e20} {
    return 1e9
  }
  return $value
}
# Setup slack into the register (worst data input), setup slack of its paths
# out (worst output), hold slack into it at its functional inputs and at its
# scan input (both corners), and the scan input pin
proc register_slacks {cell} {
  set setup 1e9
  set out 1e9
  set hold 1e9
  set scan_hold 1e9
  set scan_pin ""
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set setup [expr {min($setup, [pin_slack $pin slack_max])}]
      if {[get_name $pin] eq "SI"} {
        set scan_hold [pin_slack $pin slack_min]
        set scan_pin $pin
      } else {
        set hold [expr {min($hold, [pin_slack $pin slack_min])}]
      }
    } elseif {$direction eq "output"} {
      set out [expr {min($out, [pin_slack $pin slack_max])}]
    }
  }
  return [list $setup $out $hold $scan_hold $scan_pin]
}

# Registers on a functional port path: sign-off holds their clock arrivals
# within 50 ps of their mean in the functional mode. The scan ports are left
# out, since in the shift mode, which holds the scan chains' ends, the band is
# 500 ps. Such a register takes a buffer only if its arrival then stays
# within ECO_CLOCK_PORT_BAND ps of the mean at the slow corner.
proc func_port_register_cells {} {
  set skip {clk ring_clk rst_n ring_rst_n scan_en test_mode}
  set inputs {}
  foreach port [all_inputs] {
    set name [get_name $port]
    if {$name ni $skip && ![string match scan_in* $name]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_name $port]]} {
      lappend outputs $port
    }
  }
  set cells [dict create]
  foreach pin [concat [get_fanout -flat -endpoints_only -from $inputs] \
                 [get_fanin -flat -startpoints_only -to $outputs]] {
    if {![catch {get_cells -of_objects $pin} cell] && [llength $cell] == 1} {
      dict set cells [get_full_name $cell] 1
    }
  }
  return $cells
}
set port_cells [func_port_register_cells]
set port_mean 0.0
set port_count 0
dict for {name one} $port_cells {
  set pin [get_pins -quiet $name/CLK]
  if {[llength $pin] != 1 || [get_name [get_property $pin clocks]] ne "core_clk"} {
    continue
  }
  set port_mean [expr {$port_mean + [get_property $pin arrival_max_rise]}]
  incr port_count
}
set port_mean [expr {$port_mean / $port_count}]
puts [format "eco: %d functional port registers of core_clk, mean clock arrival %.1f ps at the slow corner" $port_count $port_mean]

# The number of clock buffers a register can take: its paths out keep
# ECO_CLOCK_OUT_KEEP ps and its functional inputs' hold ECO_CLOCK_HOLD_KEEP
# ps; a port register stays in its band. The scan input's hold is mended by
# buffers in front of it.
proc room {cell out hold} {
  global slow_step fast_step out_keep hold_keep depth port_cells port_mean port_band
  set n $depth
  set n [expr {min($n, int(floor(($out - $out_keep) / $slow_step)))}]
  set n [expr {min($n, int(floor(($hold - $hold_keep) / $fast_step)))}]
  set name [get_full_name $cell]
  if {[dict exists $port_cells $name]} {
    set deviation [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $port_mean}]
    set n [expr {min($n, int(floor(($port_band - $deviation) / $slow_step)))}]
  }
  return [expr {max($n, 0)}]
}
proc scan_buffers {n scan_hold} {
  global fast_step data_step hold_keep
  set short [expr {$hold_keep - ($scan_hold - $n * $fast_step)}]
  if {$short <= 0} {
    return 0
  }
  return [expr {int(ceil($short / $data_step))}]
}

# CLOCK SLEW
# Sign-off holds each register clock pin to 60 ps at the typical corner; this
# session has the slow and the fast corner, so a register whose clock pin
# sees more than ECO_CLOCK_SLEW ps at the slow corner gets one buffer of its
# own beside it, where it has room for one.
set plan [dict create]
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_limit} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set cname [get_full_name $cell]
  if {[string match ICG* [get_property $cell ref_name]]} {
    puts [format "eco: clock slew %.1f ps at %s, a clock gate, left as it is" $slew [get_full_name $pin]]
    continue
  }
  lassign [register_slacks $cell] setup out hold scan_hold scan_pin
  set n [expr {min(1, [room $cell $out $hold])}]
  set m [expr {$n ? [scan_buffers $n $scan_hold] : 0}]
  puts [format "eco: clock slew %.1f ps at %s (out %.1f, hold %.1f, scan hold %.1f ps): %d clock buffer, %d scan buffers" \
    $slew [get_full_name $pin] $out $hold $scan_hold $n $m]
  if {$n} {
    dict set plan $cname [list $cell $n $m $scan_pin $setup]
  }
}

# USEFUL SKEW
# A register that misses ECO_CLOCK_TARGET ps of setup by capture takes as
# many buffers in front of its clock pin as mend it, as far as its room
# allows, up to ECO_CLOCK_DEPTH.
set names {}
foreach path [find_timing_paths -path_delay max -slack_max $target -group_path_count 5000 -endpoint_path_count 1] {
  lappend names [get_full_name [get_property $path endpoint]]
}
set missed 0
set short [dict create]
foreach name $names {
  if {[catch {get_cells -of_objects [get_pins $name]} cell] || [llength $cell] != 1} {
    continue
  }
  set cname [get_full_name $cell]
  if {[dict exists $plan $cname]} {
    continue
  }
  if {[string match ICG* [get_property $cell ref_name]] || [llength [get_pins -quiet $cname/CLK]] != 1} {
    continue
  }
  incr missed
  lassign [register_slacks $cell] setup out hold scan_hold scan_pin
  set need [expr {int(ceil(($target - $setup) / $slow_step))}]
  set n [expr {min($need, [room $cell $out $hold])}]
  set m [expr {$n ? [scan_buffers $n $scan_hold] : 0}]
  puts [format "eco: useful skew: %s at setup %.1f ps (out %.1f, hold %.1f, scan hold %.1f ps): %d of %d clock buffers, %d scan buffers" \
    $cname $setup $out $hold $scan_hold $n $need $m]
  if {$n} {
    dict set plan $cname [list $cell $n $m $scan_pin $setup]
  }
  if {$setup + $n * $slow_step < 0 && [room $cell 1e9 $hold] > $n} {
    dict set short $cname [list $cell $need $hold $scan_hold $scan_pin $setup]
  }
}
puts "eco: $missed registers miss $target ps of setup, [dict size $plan] registers take buffers"

# SECOND LEVEL
# A register that its own paths out leave short of 0 ps gets more room where the
# registers those paths end at can take buffers themselves: each such path
# keeps ECO_CLOCK_OUT_KEEP ps with both moves. A path to a port or a macro,
# or to a register without the room, bounds the register as before.
proc planned {cname} {
  global plan
  return [expr {[dict exists $plan $cname] ? [lindex [dict get $plan $cname] 1] : 0}]
}
dict for {cname item} $short {
  lassign $item cell need hold scan_hold scan_pin setup
  set k [expr {min($need, [room $cell 1e9 $hold])}]
  set limit [expr {$out_keep + $k * $slow_step}]
  set ends {}
  foreach path [find_timing_paths -from $cell -path_delay max -slack_max $limit -group_path_count 200 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set moves [dict create]
  foreach end $ends {
    lassign $end ename slack
    set ecell ""
    catch {set ecell [get_cells -of_objects [get_pins $ename]]}
    if {[llength $ecell] != 1 || [llength [get_pins -quiet [get_full_name $ecell]/CLK]] != 1
        || [string match ICG* [get_property $ecell ref_name]]} {
      set k [expr {min($k, int(floor(($slack - $out_keep) / $slow_step)))}]
      continue
    }
    set ecname [get_full_name $ecell]
    if {$ecname eq $cname} {
      continue
    }
    lassign [register_slacks $ecell] esetup eout ehold escan_hold escan_pin
    set eroom [room $ecell $eout $ehold]
    set have [planned $ecname]
    # the most this register allows, given its end's room
    set k [expr {min($k, int(floor(($slack + max($eroom, $have) * $slow_step - $out_keep) / $slow_step)))}]
    dict set moves $ecname [list $ecell $slack $eroom $have $escan_hold $escan_pin $esetup]
  }
  set k [expr {max($k, [planned $cname])}]
  if {$k <= [planned $cname]} {
    puts "eco: second level: $cname stays at [planned $cname] clock buffers"
    continue
  }
  dict for {ecname move} $moves {
    lassign $move ecell slack eroom have escan_hold escan_pin esetup
    set wanted [expr {int(ceil(($out_keep + $k * $slow_step - $slack) / $slow_step))}]
    if {$wanted > $have} {
      dict set plan $ecname [list $ecell $wanted [scan_buffers $wanted $escan_hold] $escan_pin $esetup]
      puts "eco: second level: $ecname takes $wanted clock buffers for $cname"
    }
  }
  dict set plan $cname [list $cell $k [scan_buffers $k $scan_hold] $scan_pin $setup]
  puts [format "eco: second level: %s takes %d of %d clock buffers, predicted setup %.1f ps" $cname $k $need [expr {$setup + $k * $slow_step}]]
}

# NETS AND PLACES BEFORE THE EDITS
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

# EDITS
# The database is edited directly, each buffer beside the register. The
# resizer's insert_buffer re-estimated the changed nets by the global router.
set master [[ord::get_db] findMaster $buffer_cell]
if {$master eq "NULL"} {
  error "eco: no cell $buffer_cell"
}
set count 0
proc db_iterm {pin} {
  return [sta::sta_to_db_pin $pin]
}
# One buffer between the pin and its net
proc add_buffer {iterm sig_type} {
  global block master count
  set inst [$iterm getInst]
  set in_net [$iterm getNet]
  incr count
  set buffer [odb::dbInst_create $block $master eco_clock_$count]
  set out_net [odb::dbNet_create $block eco_clock_net_$count]
  $out_net setSigType $sig_type
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $out_net
  $iterm connect $out_net
  return $buffer
}
set clock_buffers 0
set scan_buffers 0
set histogram [dict create]
dict for {cname item} $plan {
  lassign $item cell n m scan_pin setup
  set clock [db_iterm [get_pins $cname/CLK]]
  for {set i 0} {$i < $n} {incr i} {
    add_buffer $clock CLOCK
    incr clock_buffers
  }
  dict incr histogram $n
  if {$m} {
    set scan [db_iterm $scan_pin]
    for {set i 0} {$i < $m} {incr i} {
      add_buffer $scan SIGNAL
      incr scan_buffers
    }
  }
}
puts "eco: registers by clock buffers in front: [lsort -stride 2 -index 0 -integer $histogram]"
puts "eco: $clock_buffers clock buffers and $scan_buffers scan-input buffers added"

# PLACEMENT
# Every cell that was there before is locked, so that only the new buffers
# move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $places_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name]} {
    lassign [dict get $places_before $name] location orient master
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient] || $master ne [[$inst getMaster] getName]} {
      incr moved
      puts "eco: $name changed: $location $orient $master"
    }
  }
}
if {$moved} {
  error "eco: $moved cells that were there before changed"
}

# TOUCHED NETS
# A net whose pins changed loses its wires and is routed again.
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
# A new buffer can take the access points of its neighbours' pins: the first
# route of this step stopped in its third iteration on DRT-1231 at the scan
# enable of a register beside a new buffer, a net whose wires it had kept.
# So every net of a cell that touches a new buffer, or lies within
# ECO_CLOCK_NEIGHBOUR um of it in its row or the rows next to it, is routed
# again too.
set reach [expr {round($::env(ECO_CLOCK_NEIGHBOUR) * [$block getDbUnitsPerMicron])}]
set bucket_width [expr {10 * [$block getDbUnitsPerMicron]}]
set buckets [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set b [expr {[$box xMin] / $bucket_width}]} {$b <= [$box xMax] / $bucket_width} {incr b} {
    dict lappend buckets $b $inst
  }
}
set neighbour_nets [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $places_before [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y0 [expr {[$box yMin] - [$box getDY]}]
  set y1 [expr {[$box yMax] + [$box getDY]}]
  set seen [dict create]
  for {set b [expr {$x0 / $bucket_width}]} {$b <= $x1 / $bucket_width} {incr b} {
    if {![dict exists $buckets $b]} {
      continue
    }
    foreach other [dict get $buckets $b] {
      if {[dict exists $seen $other]} {
        continue
      }
      dict set seen $other 1
      set obox [$other getBBox]
      if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] <= $y0 || [$obox yMin] >= $y1} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set neighbour_nets [$net getName] $net
        }
      }
    }
  }
}
set neighbours 0
dict for {name net} $neighbour_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr neighbours
  }
}
puts "eco: $touched nets to route again, and $neighbours nets of the new cells' neighbours"
global_route -end_incremental -congestion_report_file $report_dir/eco_clock_congestion.rpt
global_connect

# ALL WIRES
# With ECO_CLOCK_REROUTE = all, every signal net loses its wires and keeps
# its guides, so that the flow's route stage routes the whole block from
# them as it does in the flow. The router's incremental mode, which keeps the
# other nets' wires (ECO_CLOCK_REROUTE = changed), stopped twice in its third
# iteration on DRT-1231, a pin without an access point on a net whose wires
# it had kept (run r18, runs/r18-clock-eco.rst).
if {$::env(ECO_CLOCK_REROUTE) eq "all"} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed more nets destroyed, guides kept for the route"
} elseif {$::env(ECO_CLOCK_REROUTE) ne "changed"} {
  error "eco: ECO_CLOCK_REROUTE is $::env(ECO_CLOCK_REROUTE), neither all nor changed"
}

write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
puts "eco: clock step written"
