# CHAIN ENDS ON THE PORT REGISTERS' CLOCK
# Sourced by cts_repair.tcl once the tree is built and the constraints are
# read again. The last flop of each scan chain drives a scan_out port through
# the port's gate. The flow constraints leave scan_en free and time that path,
# and before the gate the sign-off clock check counted the flop among the
# registers on port paths, which must be clocked within 50 ps of their mean
# in the functional mode. The stitch picks that flop by place, not by clock
# arrival. In r1 the check failed at u_bank_xbar.bank_addr[7] (80 ps), and in
# r3 the end of chain 1, u_bank_xbar.bank_addr[14], was 101 ps late, on a leaf
# beside the SRAMs; no net of its tree within 60 um came nearer than 73 ps.
# So the chain is reordered: where an end is more than 20 ps off its domain's
# mean, the flop of the same chain that is clocked within 15 ps of the mean,
# lies nearest the path to the port and is no synchronizer's stage leaves its
# place (its successor takes its scan input) and becomes the new end. The
# chain keeps its length, so its inversion count is unchanged.

namespace eval chain_end_clock {
  variable block [ord::get_db_block]

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return ""
  }

  proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
  }

  proc is_register {inst} {
    return [regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]
  }

  # Whether a net carries scan_en, through buffers.
  proc from_scan_enable {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        return [expr {[$bterm getName] eq "scan_en"}]
      }
      set inst [driver $net]
      if {$inst eq "" || ![is_buffer $inst]} {
        return 0
      }
      set net [[$inst findITerm A] getNet]
    }
    return 0
  }

  # The input pin of a buffer or of a scan_out gate that carries the chain,
  # or "" for any other cell. Repair may swap the gate's inputs.
  proc chain_pin {inst} {
    if {[is_buffer $inst]} {
      return [$inst findITerm A]
    }
    if {![string match AND2x* [[$inst getMaster] getName]]} {
      return ""
    }
    foreach {enable chain} {B A A B} {
      if {[from_scan_enable [[$inst findITerm $enable] getNet]]} {
        return [$inst findITerm $chain]
      }
    }
    return ""
  }

  # The flop whose QN feeds a scan input net, through buffers.
  proc source_flop {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set inst [driver $net]
      if {$inst eq ""} {
        return ""
      }
      if {[is_register $inst]} {
        return [expr {[[$inst findITerm QN] getNet] eq $net ? $inst : ""}]
      }
      if {![is_buffer $inst]} {
        return ""
      }
      set net [[$inst findITerm A] getNet]
    }
    return ""
  }

  # Buffers left with no load once a scan input was taken off their net.
  proc remove_dead {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      set inst [driver $net]
      if {$loads || $inst eq "" || ![is_buffer $inst]} {
        return
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $input
    }
  }

  proc clock_pin {inst} {
    foreach name {CLK clk} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL"} {
        return $iterm
      }
    }
    return ""
  }

  proc arrival {iterm} {
    set value [get_property [get_pins [$iterm getName]] arrival_max_rise]
    if {$value eq "" || abs($value) > 1e20} {
      return ""
    }
    return $value
  }

  proc centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Registers reached from the given ports through logic only, forward from
  # inputs and backward from outputs.
  proc port_registers {bterms} {
    set seen [dict create]
    set registers [dict create]
    set front {}
    foreach bterm $bterms {
      set net [$bterm getNet]
      if {$net ne "NULL"} {
        lappend front [list $net [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]]
      }
    }
    while {[llength $front]} {
      set next {}
      foreach entry $front {
        lassign $entry net direction
        set key "[$net getId]:$direction"
        if {[dict exists $seen $key]} {
          continue
        }
        dict set seen $key 1
        foreach iterm [$net getITerms] {
          if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[is_register $inst]} {
            dict set registers [$inst getName] $inst
            continue
          }
          if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other getNet] eq "NULL"} {
              continue
            }
            if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
              lappend next [list [$other getNet] $direction]
            }
          }
        }
      }
      set front $next
    }
    return [dict values $registers]
  }

  proc run {} {
    variable block
    set dbu [$block getDbUnitsPerMicron]
    set clock_ports {clk ring_clk rst_n ring_rst_n scan_en test_mode}
    set domains [dict create core {} ring {}]
    set chain_ends {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name in $clock_ports || [$bterm getNet] eq "NULL"} {
        continue
      }
      set domain [expr {[regexp {^ring_|^scan_(in|out)\[7\]$} $name] ? "ring" : "core"}]
      dict lappend domains $domain $bterm
      if {[string match scan_out* $name]} {
        set inst [driver [$bterm getNet]]
        while {$inst ne "" && [chain_pin $inst] ne ""} {
          set inst [driver [[chain_pin $inst] getNet]]
        }
        if {$inst eq "" || ![is_register $inst]} {
          utl::error FLW 920 "chain end of $name is not a register"
        }
        lappend chain_ends [list $domain $inst $name]
      }
    }

    set moved 0
    foreach entry $chain_ends {
      lassign $entry domain end scan_port
      set sum 0.0
      set count 0
      foreach register [port_registers [dict get $domains $domain]] {
        set value [arrival [clock_pin $register]]
        if {$value ne ""} {
          set sum [expr {$sum + $value}]
          incr count
        }
      }
      if {$count == 0} {
        utl::error FLW 921 "no timed register on the $domain ports"
      }
      set mean [expr {$sum / $count}]
      set now [arrival [clock_pin $end]]
      if {$now eq ""} {
        utl::error FLW 922 "[$end getName] has no clock arrival"
      }
      if {abs($now - $mean) <= 20} {
        puts [format "cts: chain end %s at %.1f ps, port mean %.1f ps, kept" [$end getName] $now $mean]
        continue
      }
      # The chain, walked back from its end by the scan inputs.
      set chain {}
      set flop $end
      while {[llength $chain] < 10000} {
        set previous [source_flop [[$flop findITerm SI] getNet]]
        if {$previous eq ""} {
          break
        }
        lappend chain $previous
        set flop $previous
      }
      # The pin on the end's QN net that leads to the port, through the gate
      # and buffers.
      set out_net [[$end findITerm QN] getNet]
      set out_pin ""
      foreach iterm [$out_net getITerms] {
        set pin $iterm
        while {$pin ne "" && [$pin isInputSignal] && [chain_pin [$pin getInst]] eq $pin} {
          set y_net [[[$pin getInst] findITerm Y] getNet]
          if {$y_net eq "NULL"} {
            break
          }
          if {[lsearch -exact [lmap bterm [$y_net getBTerms] { $bterm getName }] $scan_port] >= 0} {
            set out_pin $iterm
            break
          }
          set next ""
          foreach load [$y_net getITerms] {
            if {[$load isInputSignal] && [chain_pin [$load getInst]] eq $load} {
              set next $load
            }
          }
          set pin $next
        }
        if {$out_pin ne ""} {
          break
        }
      }
      if {$out_pin eq ""} {
        utl::error FLW 923 "no gate or buffer from [$end getName] to $scan_port"
      }
      lassign [centre $out_pin] x y
      set best ""
      # Not the first flop that the walk reached (its scan input is no flop's).
      set index 0
      foreach flop [lrange $chain 0 end-1] {
        # No chain may end on a synchronizer's first stage.
        if {[string match *_sync.stage* [$flop getName]]} {
          incr index
          continue
        }
        set value [arrival [clock_pin $flop]]
        if {$value ne "" && abs($value - $mean) <= 15} {
          lassign [centre [$flop findITerm QN]] fx fy
          set distance [expr {(abs($fx - $x) + abs($fy - $y)) / double($dbu)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_index $index
            set best_distance $distance
            set best_value $value
          }
        }
        incr index
      }
      if {$best eq ""} {
        puts [format "cts: chain end %s at %.1f ps, port mean %.1f ps, no flop of the chain within 15 ps" \
          [$end getName] $now $mean]
        continue
      }
      # Unlink the chosen flop: its successor takes the chosen flop's scan input.
      set best_qn [[$best findITerm QN] getNet]
      set best_si [[$best findITerm SI] getNet]
      set successor [expr {$best_index == 0 ? $end : [lindex $chain [expr {$best_index - 1}]]}]
      set successor_si [[$successor findITerm SI] getNet]
      [$successor findITerm SI] disconnect
      remove_dead $successor_si
      [$successor findITerm SI] connect $best_si
      # Append it after the old end, and hand it the path to the port.
      [$best findITerm SI] disconnect
      [$best findITerm SI] connect $out_net
      $out_pin disconnect
      $out_pin connect $best_qn
      incr moved
      puts [format "cts: chain end %s at %.1f ps replaced by %s at %.1f ps, %.1f um from the path to the port, port mean %.1f ps" \
        [$end getName] $now [$best getName] $best_value $best_distance $mean]
    }
    puts "cts: $moved chain ends replaced"
  }
}

chain_end_clock::run
