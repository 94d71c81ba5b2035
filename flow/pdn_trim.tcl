# STACKS AT M8 STRAP ENDS
# An M8 strap lies between two rails, 65 nm from the M8 pads of the stacks on
# the rail of its own net. Where the strap ends on an M9 stripe beside such a
# pad (at the core edges and the SRAMs), its 100 nm end edge breaks M8.S.5,
# 80 nm between M8 edges (run r4, sign-off drc). pdngen drops only the other
# net's stacks there, so these are removed here. The rail keeps its stacks
# at the other stripes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m8_spacing [expr {round(0.08 * $dbu)}]
set removed 0

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  set pads {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      if {[$box getDX] > 10 * $dbu} {
        lappend straps $box
      } elseif {[$box getDY] < [$box getDX]} {
        lappend pads $box
      }
    }
  }

  set centres {}
  foreach pad $pads {
    foreach strap $straps {
      set strap_end 0
      foreach x [list [$strap xMin] [$strap xMax]] {
        if {$x > [$pad xMin] && $x < [$pad xMax]} {
          set strap_end 1
        }
      }
      if {!$strap_end} {
        continue
      }
      set gap [expr {max([$pad yMin] - [$strap yMax], [$strap yMin] - [$pad yMax])}]
      if {$gap > 0 && $gap < $m8_spacing} {
        dict set centres "[expr {[$pad xMin] + [$pad xMax]}] [expr {[$pad yMin] + [$pad yMax]}]" 1
      }
    }
  }

  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getDX] > $dbu || [$box getDY] > $dbu} {
        continue
      }
      if {[dict exists $centres "[expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]"]} {
        odb::dbSBox_destroy $box
      }
    }
  }
  incr removed [dict size $centres]
}

puts "pdn: $removed stacks beside an M8 strap end removed"
