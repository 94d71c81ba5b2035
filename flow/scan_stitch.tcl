# SCAN CHAINS
# Chains 0 to 6 hold the core_clk flops and chain 7 the ring_clk flops. The
# core flops are cut into seven vertical strips of equal count, in the order
# of their scan pins along the south edge. A chain climbs the west half of
# its strip and comes back down the east half, row band by row band, so each
# link is short. The chains invert at every flop, because the scan flops
# have only QN.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {round(5.0 * $dbu)}]

# The port that a clock pin hangs from, through buffers, inverters and
# clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver [$net_iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach driver_iterm [$driver getITerms] {
      if {[$driver_iterm isInputSignal]} {
        lappend inputs $driver_iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# A flop that captures from the other clock, within a few gates of its D pin,
# is the first stage of a synchronizer.
proc captures_crossing {flop own_clock} {
  set frontier [list [[$flop findITerm D] getNet]]
  set seen {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach net_iterm [$net getITerms] {
        if {![$net_iterm isOutputSignal]} {
          continue
        }
        set driver [$net_iterm getInst]
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin ne "NULL"} {
          set source [clock_source $clock_pin]
          if {$source ne "" && $source ne $own_clock} {
            return 1
          }
          continue
        }
        foreach driver_iterm [$driver getITerms] {
          if {[$driver_iterm isInputSignal]} {
            lappend next [$driver_iterm getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

# Flops of one strip in chain order: up the west half, down the east half.
proc chain_order {flops band_height} {
  set xs [lsort -integer [lmap flop $flops { lindex [$flop getLocation] 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {$y / $band_height}]
    set across [expr {$band % 2 ? -$x : $x}]
    if {$x < $middle} {
      lappend up [list $band $across $flop]
    } else {
      lappend down [list [expr {-$band}] [expr {-$across}] $flop]
    }
  }
  set order {}
  foreach half [list $up $down] {
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $half]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

proc port_buffer {block port_name} {
  set net [[$block findBTerm $port_name] getNet]
  foreach net_iterm [$net getITerms] {
    if {[string match BUF* [[[$net_iterm getInst] getMaster] getName]]} {
      return [$net_iterm getInst]
    }
  }
  return "NULL"
}

# Buffer between a port and the chain, placed at the pin.
proc new_port_buffer {block name port_name} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax], [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# COLLECT FLOPS
set core_flops {}
set ring_flops {}
set clock_of {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  dict set clock_of [$inst getName] $source
  switch $source {
    clk      { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default  { utl::error FLW 911 "scan flop [$inst getName] has no clock from clk or ring_clk" }
  }
}

# ORDER CHAINS
set strips [lsort -integer -index 0 [lmap flop $core_flops { list [lindex [$flop getLocation] 0] $flop }]]
set per_chain [expr {double([llength $strips]) / 7}]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {int(round($chain * $per_chain))}]
  set last [expr {int(round(($chain + 1) * $per_chain)) - 1}]
  set members [lmap entry [lrange $strips $first $last] { lindex $entry 1 }]
  lappend chains [chain_order $members $band_height]
}
lappend chains [chain_order $ring_flops $band_height]

# A chain must not end on a synchronizer's first stage: the closest other
# flop takes the last place instead.
for {set chain 0} {$chain < 8} {incr chain} {
  set order [lindex $chains $chain]
  set own_clock [expr {$chain < 7 ? "clk" : "ring_clk"}]
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![captures_crossing [lindex $order $index] $own_clock]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 912 "chain $chain has only synchronizer first stages"
  }
  set tail [lindex $order $index]
  set order [lreplace $order $index $index]
  lappend order $tail
  lset chains $chain $order
}

# STITCH
# The scan_out gates take scan_en after its port buffer, where the branches
# of the scan-enable tree hang.
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_buffer [port_buffer $block scan_en]
if {$enable_buffer ne "NULL" && [[$enable_buffer findITerm A] getNet] eq $scan_enable} {
  set scan_enable [[$enable_buffer findITerm Y] getNet]
}
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]

for {set chain 0} {$chain < 8} {incr chain} {
  set order [lindex $chains $chain]

  # scan_in: the port buffer from buffer_ports when it has one
  set in_port "scan_in\[$chain\]"
  set buffer [port_buffer $block $in_port]
  if {$buffer eq "NULL"} {
    set buffer [new_port_buffer $block "scan_in_buffer_$chain" $in_port]
    [$buffer findITerm A] connect [[$block findBTerm $in_port] getNet]
    [$buffer findITerm Y] connect [odb::dbNet_create $block "scan_in_buffered_$chain"]
  }
  set previous [[$buffer findITerm Y] getNet]

  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$flop getId]"]
      [$flop findITerm QN] connect $previous
    }
  }

  # scan_out: the last flop replaces the tie-off, behind a port buffer
  set out_port "scan_out\[$chain\]"
  set out_net [[$block findBTerm $out_port] getNet]
  set buffer [port_buffer $block $out_port]
  if {$buffer ne "NULL" && [[$buffer findITerm Y] getNet] eq $out_net} {
    [$buffer findITerm A] disconnect
  } else {
    foreach net_iterm [$out_net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        $net_iterm disconnect
      }
    }
    set buffer [new_port_buffer $block "scan_out_buffer_$chain" $out_port]
    [$buffer findITerm Y] connect $out_net
  }

  # The last flop is a data register, unknown for some cycles after reset even
  # where it has a reset (run r6), so an AND with scan_en at the port buffer
  # holds scan_out at 0 outside shift. The gate does not invert.
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated
  [$buffer findITerm A] connect $gated
  $gate setLocation {*}[$buffer getLocation]
  $gate setPlacementStatus PLACED

  puts "scan chain $chain: [llength $order] flops on [expr {$chain < 7 ? "core_clk" : "ring_clk"}], gated by [$scan_enable getName]"
}

# Tie cells left without a load go.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set loaded 1
      }
    }
  }
  if {!$loaded} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
