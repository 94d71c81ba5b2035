set block [ord::get_db_block]

# INSTANCE NAMES
# The scan-enable inverters carry the names of their nets, which the written
# Verilog cannot hold.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename "${name}_cell"
  }
}

# CLOCK WIRES
# The platform estimates clock wires at the resistance of the lower layers.
# The tree is routed on M5 and above.
set_wire_rc -clock -layer M5

# CLOCK GATES
# Each gate moves to the centre of its registers' clock pins, so that the
# tree below it is short and the branch can be balanced by where the gate
# takes its clock. The detailed placement after the tree legalizes it.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      set box [$sink getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  lassign [$inst getLocation] old_x old_y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {max([$core xMin], min([$core xMax] - $width, round($sum_x / $count - $width / 2.0)))}]
  set y [expr {max([$core yMin], min([$core yMax] - $height, round($sum_y / $count - $height / 2.0)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend moved [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
}
if {[llength $moved]} {
  set moved [lsort -real $moved]
  puts [format "cts: %d clock gates moved to their registers, median %.1f um, largest %.1f um" [llength $moved] \
    [lindex $moved [expr {[llength $moved] / 2}]] [lindex $moved end]]
}

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of their registers. The pins come off here and hang on the register
# tree after it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
