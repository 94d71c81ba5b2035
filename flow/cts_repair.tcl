set block [ord::get_db_block]

# TREE BALANCE
# The builder clocks the gates from a tree of their own and balances each
# gated branch to the registers by average, in steps of a buffer. In r6c the
# branches' means still spread over 91 ps, and each SRAM on the nearest
# register leaf came 30 to 113 ps after its registers, with up to 246 ps of
# slew, since its 25 fF pin loaded that leaf. Here every branch is brought to
# the mean arrival of the ungated registers, an early one by delay buffers at
# its gate and a late one by a nearby tap that arrives earlier. Taps stay
# short (40 um for a gate, 60 um for an SRAM where one exists), because long
# wires to the upper levels of the register tree slowed the whole tree: by
# 50 ps in run t1a, and by 11 ps with SRAM taps up to 139 um long in t1b.
# Each SRAM gets a buffer of its own at its pin, balanced the same way to the
# mean of the registers of its address and read data. No useful skew is
# built in.
namespace eval clock_balance {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
  variable sram_buffer BUFx12_ASAP7_75t_L
  variable delay_buffer BUFx4_ASAP7_75t_L
  variable delay_step 28.0
  variable tolerance 10.0
  variable tap_slew_limit 50.0
  variable tap_moves 2
  variable delay_index 0
  variable sram_inputs {}

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  proc is_tree_cell {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
  }

  proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
  }

  proc centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc arrival {iterm} {
    set value [get_property [get_pins [$iterm getName]] arrival_max_rise]
    if {$value eq "" || abs($value) > 1e20} {
      return ""
    }
    return $value
  }

  proc mean {values} {
    if {[llength $values] == 0} {
      return ""
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }

  proc mean_arrival {iterms} {
    set values {}
    foreach iterm $iterms {
      set value [arrival $iterm]
      if {$value ne ""} {
        lappend values $value
      }
    }
    return [mean $values]
  }

  # Wire from a tap to a new load on M5, and the driver's share of its load
  proc wire_delay {distance} {
    return [expr {0.0017 * $distance * $distance + 0.1 * $distance}]
  }

  # The tree of core_clk above the gates: its nets, its cells, the gates, and
  # the clock pins under each gate ("" for the ungated ones)
  proc walk {net gate} {
    variable tree_nets
    variable tree_cells
    variable gates
    variable sinks
    variable leaves
    if {$gate eq ""} {
      lappend tree_nets $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_gate $inst]} {
        if {$gate eq ""} {
          lappend gates $inst
          dict set sinks [$inst getName] {}
          walk [[$inst findITerm GCLK] getNet] [$inst getName]
        } else {
          walk [[$inst findITerm GCLK] getNet] $gate
        }
      } elseif {[is_tree_cell $inst]} {
        set output [driver_of_inst $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          if {$gate eq ""} {
            lappend tree_cells $inst
          }
          walk [$output getNet] $gate
        }
      } elseif {[[$iterm getMTerm] getName] in {CLK clk} && ![[$inst getMaster] isBlock]} {
        dict lappend sinks $gate $iterm
        if {$gate eq ""} {
          dict lappend leaves [$net getName] $iterm
        }
      }
    }
  }

  proc driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  proc scan_tree {} {
    variable block
    variable tree_nets {}
    variable tree_cells {}
    variable gates {}
    variable sinks [dict create "" {}]
    variable leaves {}
    variable taps {}
    walk [[$block findBTerm clk] getNet] ""
    # Each tap: net, arrival at its driver, and the pins along it
    foreach net $tree_nets {
      set source [driver $net]
      if {$source eq ""} {
        continue
      }
      set time [arrival $source]
      if {$time eq ""} {
        continue
      }
      set points {}
      foreach iterm [$net getITerms] {
        lappend points [centre $iterm]
      }
      lappend taps [list $net $time $points]
    }
  }

  # The tap within reach whose arrival, with the wire to (x, y) and a fixed
  # delay after it, comes nearest the wanted time
  proc best_tap {x y wanted after reach weight {excluded {}}} {
    variable taps
    variable dbu
    set best ""
    foreach tap $taps {
      lassign $tap net time points
      if {[dict exists $excluded [$net getName]] || [string match clknet_sram_* [$net getName]]} {
        continue
      }
      set distance 1e30
      foreach point $points {
        set here [expr {(abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)) / double($dbu)}]
        if {$here < $distance} {
          set distance $here
        }
      }
      if {$distance > $reach} {
        continue
      }
      set predicted [expr {$time + [wire_delay $distance] + $after}]
      # Delay buffers can mend an early tap but not a late one.
      set cost [expr {abs($predicted - $wanted) + $weight * $distance}]
      if {$predicted > $wanted} {
        set cost [expr {$cost + 2.0 * ($predicted - $wanted)}]
      }
      if {$best eq "" || $cost < $best_cost} {
        set best [list $net $predicted $distance]
        set best_cost $cost
      }
    }
    return $best
  }

  # Clock buffers of the builder left without a load, and the dummy loads on
  # their nets
  proc remove_dead {} {
    variable tree_cells
    set removed 0
    set alive $tree_cells
    set changed 1
    while {$changed} {
      set changed 0
      set next {}
      foreach inst $alive {
        set output [driver_of_inst $inst]
        set net [$output getNet]
        set loads 0
        set dummies {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            if {[string match clkload* [[$iterm getInst] getName]]} {
              lappend dummies [$iterm getInst]
            } else {
              incr loads
            }
          }
        }
        if {$loads || [llength [$net getBTerms]]} {
          lappend next $inst
          continue
        }
        foreach dummy $dummies {
          odb::dbInst_destroy $dummy
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set changed 1
      }
      set alive $next
    }
    return $removed
  }

  # The builder places each gate itself, whatever its place before the tree,
  # and the top buffers of its branch beside it: in r6c and t1b up to 51 um
  # from its registers. The gate and those buffers move to the centre of the
  # registers, where the branch below them is centred.
  proc place_gates {} {
    variable gates
    variable sinks
    variable dbu
    scan_tree
    set moved {}
    foreach gate $gates {
      set registers [dict get $sinks [$gate getName]]
      if {[llength $registers] == 0} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $registers {
        lassign [centre $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {round($sum_x / [llength $registers])}]
      set y [expr {round($sum_y / [llength $registers])}]
      set cells [list $gate]
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && [is_tree_cell [$iterm getInst]]} {
          lappend cells [$iterm getInst]
        }
      }
      lassign [$gate getLocation] old_x old_y
      foreach cell $cells {
        set master [$cell getMaster]
        $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      }
      lappend moved [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
    }
    set moved [lsort -real $moved]
    puts [format "cts: %d clock gates moved to their registers with their top buffers, median %.1f um, largest %.1f um" \
      [llength $moved] [lindex $moved [expr {[llength $moved] / 2}]] [lindex $moved end]]
  }

  # A chain of delay buffers in front of a clock input, at the input
  proc add_delay {input count} {
    variable block
    variable delay_buffer
    variable delay_index
    set master [[ord::get_db] findMaster $delay_buffer]
    lassign [centre $input] x y
    set net [$input getNet]
    $input disconnect
    for {set step 0} {$step < $count} {incr step} {
      set buffer [odb::dbInst_create $block $master "clkdelay_$delay_index"]
      set output [odb::dbNet_create $block "clkdelay_net_$delay_index"]
      $output setSigType CLOCK
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      set net $output
      incr delay_index
    }
    $input connect $net
  }

  # Each branch (a gate's registers, or an SRAM behind its own buffer) is
  # brought to its wanted mean arrival: an early one by delay buffers at its
  # input, a late one by a nearby tap that arrives earlier.
  proc balance {pass} {
    variable gates
    variable sinks
    variable leaves
    variable sram_inputs
    variable delay_step
    variable tolerance
    variable target
    scan_tree
    # The target is the ungated registers' mean as the builder left it. Taken
    # afresh each pass, it rose from 480.0 to 494.4 ps over four passes in t1d,
    # since delay buffers mend early leaves and not every late one finds an
    # earlier tap.
    if {$pass == 1} {
      set target [mean_arrival [dict get $sinks ""]]
    }
    set branches {}
    foreach gate $gates {
      lappend branches [list "gate [$gate getName]" [$gate findITerm CLK] [dict get $sinks [$gate getName]] $target {}]
    }
    # The ungated leaves too, since the leaves beside the SRAM rows carry the
    # bank address registers, which are port registers, 75 ps after the port
    # mean in t1b.
    dict for {name leaf_sinks} $leaves {
      set output [driver [[ord::get_db_block] findNet $name]]
      if {$output eq "" || ![is_tree_cell [$output getInst]]} {
        continue
      }
      foreach input [[$output getInst] getITerms] {
        if {[$input isInputSignal]} {
          lappend branches [list "leaf $name" $input $leaf_sinks $target $leaves]
        }
      }
    }
    # One SRAM buffer on a tap at most: in t1c three SRAM buffers that moved
    # onto one leaf net made a fourth one there 83 ps late.
    set sram_taps {}
    dict for {name input} $sram_inputs {
      dict set sram_taps [[$input getNet] getName] 1
    }
    dict for {name input} $sram_inputs {
      set inst [[ord::get_db_block] findInst $name]
      lassign [sram_registers $inst] address read
      set wanted [expr {([mean_arrival $address] + [mean_arrival $read]) / 2.0}]
      lappend branches [list "SRAM $name" $input [list [$inst findITerm clk]] $wanted {}]
    }
    # A tap's arrival is read once a pass, so each branch moved onto it in
    # that pass loads its driver unseen, and the registers already on the tap
    # come later with every move. A tap therefore takes at most tap_moves
    # branches a pass, none while its driver's slew at the slow corner is
    # above tap_slew_limit, and none on a delay buffer's net, since that
    # buffer is sized for one load.
    variable taps
    variable tap_slew_limit
    variable tap_moves
    set closed [dict create]
    foreach tap $taps {
      set net [lindex $tap 0]
      set source [driver $net]
      if {[string match clkdelay_* [[$source getInst] getName]]} {
        dict set closed [$net getName] 1
        continue
      }
      set slew [get_property [get_pins [$source getName]] slew_max]
      if {$slew eq "" || $slew > $tap_slew_limit} {
        dict set closed [$net getName] 1
      }
    }
    set moved_in [dict create]
    set delayed 0
    set retapped 0
    set errors {}
    foreach branch $branches {
      lassign $branch label input branch_sinks wanted excluded
      set input_time [arrival $input]
      set branch_time [mean_arrival $branch_sinks]
      if {$input_time eq "" || $branch_time eq ""} {
        utl::error FLW 930 "$label has no clock arrival"
      }
      set error [expr {$branch_time - $wanted}]
      if {abs($error) <= $tolerance} {
        lappend errors $error
        continue
      }
      if {$error < 0} {
        set count [expr {round(-$error / $delay_step)}]
        if {$count == 0} {
          lappend errors $error
          continue
        }
        add_delay $input $count
        incr delayed $count
        puts [format "cts: %s %.1f ps early, %d delay buffers" $label [expr {-$error}] $count]
        lappend errors [expr {$error + $count * $delay_step}]
        continue
      }
      lassign [centre $input] x y
      if {[string match "SRAM *" $label]} {
        set excluded $sram_taps
      }
      set reach [expr {[string match "SRAM *" $label] ? 80.0 : 40.0}]
      set tap [best_tap $x $y [expr {$input_time - $error}] 0 $reach 0.3 [dict merge $excluded $closed]]
      if {$tap ne ""} {
        lassign $tap net predicted distance
        set left [expr {$predicted - $input_time + $error}]
        if {$net ne [$input getNet] && abs($left) < $error - 5} {
          if {[string match "SRAM *" $label]} {
            dict unset sram_taps [[$input getNet] getName]
            dict set sram_taps [$net getName] 1
          }
          $input disconnect
          $input connect $net
          incr retapped
          dict incr moved_in [$net getName]
          if {[dict get $moved_in [$net getName]] >= $tap_moves} {
            dict set closed [$net getName] 1
          }
          puts [format "cts: %s %.1f ps late, on %s (%.1f um), %+.1f ps expected" $label $error [$net getName] $distance $left]
          set error $left
        }
      }
      lappend errors $error
    }
    set removed [remove_dead]
    set worst [tcl::mathfunc::max {*}[lmap value $errors {expr {abs($value)}}]]
    puts [format "cts: balance pass %d, target %.1f ps, ungated registers at %.1f ps, %d delay buffers added, %d branches moved to another tap, %d dead clock buffers removed, expected within %.1f ps, %d of %d taps closed" \
      $pass $target [mean_arrival [dict get $sinks ""]] $delayed $retapped $removed $worst [dict size $closed] [llength $taps]]
  }

  # Registers on the address pins and on the read data of an SRAM
  proc sram_registers {inst} {
    set cell [get_cells -of_objects [get_pins [[$inst findITerm clk] getName]]]
    set address {}
    set read {}
    foreach pin [get_pins -of_objects $cell] {
      regexp {/([^/]+)$} [get_full_name $pin] -> port
      if {[string match addr_in* $port]} {
        lappend address $pin
      } elseif {[string match rd_out* $port]} {
        lappend read $pin
      }
    }
    set result {}
    foreach {label pins} [list address [get_fanin -flat -startpoints_only -to $address] \
                          read [get_fanout -flat -endpoints_only -from $read]] {
      set clocks {}
      foreach pin $pins {
        if {[catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} register] || $register eq "NULL"} {
          continue
        }
        set clock_pin [$register findITerm CLK]
        if {$clock_pin ne "NULL"} {
          dict set clocks [$register getName] $clock_pin
        }
      }
      lappend result [dict values $clocks]
    }
    return $result
  }

  # Each SRAM gets a buffer of its own beside its clock pin, first fed from
  # the nearest tap that does not arrive too late.
  proc hang_srams {names} {
    variable block
    variable sram_buffer
    variable sram_inputs
    variable dbu
    set master [[ord::get_db] findMaster $sram_buffer]
    set width [$master getWidth]
    set height [$master getHeight]
    scan_tree
    set used {}
    set index 0
    foreach name $names {
      set inst [$block findInst $name]
      set pin [$inst findITerm clk]
      lassign [sram_registers $inst] address read
      set address_time [mean_arrival $address]
      set read_time [mean_arrival $read]
      if {$address_time eq "" || $read_time eq ""} {
        utl::error FLW 933 "no timed address or read register of $name"
      }
      set wanted [expr {($address_time + $read_time) / 2.0}]
      lassign [centre $pin] px py
      set box [$inst getBBox]
      if {$px - [$box xMin] < [$box xMax] - $px} {
        set x [expr {[$box xMin] - $width - $dbu}]
      } else {
        set x [expr {[$box xMax] + $dbu}]
      }
      set y [expr {$py - $height / 2}]
      set tap [best_tap $x $y $wanted 45.0 60.0 0.3 $used]
      if {$tap eq ""} {
        set tap [best_tap $x $y $wanted 45.0 150.0 0.3 $used]
      }
      if {$tap eq ""} {
        utl::error FLW 932 "no tree net within reach of $name"
      }
      lassign $tap net predicted distance
      set buffer [odb::dbInst_create $block $master "clkbuf_sram_$index"]
      set output [odb::dbNet_create $block "clknet_sram_$index"]
      $output setSigType CLOCK
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $pin connect $output
      dict set used [$net getName] 1
      dict set sram_inputs $name [$buffer findITerm A]
      incr index
      puts [format "cts: %s on its own buffer, fed from %s (%.1f um), wanted %.1f ps, expected %.1f ps" \
        $name [$net getName] $distance $wanted $predicted]
    }
  }

  # The SRAM clock against its registers, after parasitics are estimated again
  proc report_srams {names} {
    variable block
    set worst 0.0
    foreach name $names {
      set inst [$block findInst $name]
      lassign [sram_registers $inst] address read
      set address_time [mean_arrival $address]
      set read_time [mean_arrival $read]
      set clock [arrival [$inst findITerm clk]]
      set offset [expr {$clock - ($address_time + $read_time) / 2.0}]
      set worst [expr {max($worst, abs($offset))}]
      puts [format "cts: %s clocked at %.1f ps, address registers %.1f ps, read registers %.1f ps, offset %+.1f ps" \
        $name $clock $address_time $read_time $offset]
    }
    return $worst
  }
}

# Timing of the built tree, with the clock wires on M5
clock_balance::place_gates
detailed_placement
estimate_parasitics -placement
set sram_names {}
foreach entry $::sram_clock_pins {
  lappend sram_names [lindex $entry 0]
}
clock_balance::hang_srams $sram_names
foreach pass {1 2 3 4} {
  estimate_parasitics -placement
  clock_balance::balance $pass
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: SRAM clocks at most %.1f ps from their registers" [clock_balance::report_srams $sram_names]]

# CONSTRAINTS
# The port budgets of the constraints follow the tree, so they are read again.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/flow.sdc
estimate_parasitics -placement
source $::env(FLOW_DIR)/chain_end_clock.tcl
# The chain ends' new wires need parasitics before any repair.
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# Setup is repaired at SS on the worst path only, for a bounded number of
# passes: in r1 a repair of a fifth of the failing endpoints took over 20
# minutes for 4 ps. Hold is then repaired in full, with the platform's hold
# buffers freed for it. TREE_REPAIR=0 leaves both out, to judge the tree alone.
if {$::env(TREE_REPAIR)} {
  set_dont_use $::env(DONT_USE_CELLS)
  repair_timing -setup -repair_tns 0 -max_passes 20 -skip_last_gasp -verbose
  report_worst_slack -max
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
  set cells_before [llength [$block getInsts]]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  # The repair's own count (RSZ-0032) restarts from zero several times in a
  # run, so it printed 782 for t1e where 13,216 cells were added. The cells
  # are counted here instead, with the hold buffers on scan inputs apart.
  set scan_links 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        incr scan_links
        break
      }
    }
  }
  puts [format "cts: hold repair added %d cells, %d hold buffers drive a scan input" \
    [expr {[llength [$block getInsts]] - $cells_before}] $scan_links]
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
