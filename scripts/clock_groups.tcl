# Clock sink groups, shared by the clock skew check (scripts/clock_skew.tcl)
# and the ECO stage's useful skew (flow/eco.tcl).

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The nearest clock gate above a net through buffers and inverters: the
# gate's name, "ungated", or "unknown CELL" when a clock passes another cell.
proc gate_above {net} {
  global gate_of_net
  set key [$net getId]
  if {[info exists gate_of_net($key)]} {
    return $gate_of_net($key)
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    set gate ungated
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$inst getName]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set gate "unknown [$inst getName]"
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set gate [gate_above [$iterm getNet]]
        }
      }
    } else {
      set gate "unknown [$inst getName]"
    }
  }
  set gate_of_net($key) $gate
  return $gate
}

# The cells with a path from a data input or to an output, as a dict of full
# names. The clock, reset, scan enable and test mode ports are no data inputs.
proc port_register_cells {} {
  set clock_ports {clk ring_clk rst_n ring_rst_n scan_en test_mode}
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni $clock_ports} {
      lappend data_inputs $port
    }
  }
  set port_cells [dict create]
  foreach pin [concat [get_fanout -flat -endpoints_only -from $data_inputs] \
                 [get_fanin -flat -startpoints_only -to [all_outputs]]] {
    if {![catch {get_cells -of_objects $pin} cell] && [llength $cell] == 1} {
      dict set port_cells [get_full_name $cell] 1
    }
  }
  return $port_cells
}
