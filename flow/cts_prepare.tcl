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
