source $::env(FLOW_DIR)/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# CORE OUTLINE
# The outline is the one of the RTL freeze (doc/spec.rst, RTL freeze), given
# in sites and rows: 47% of the cell and macro area of the frozen synthesis
# at 1.3 wide for 1 high. Its lower edge sits 4 rows above the die, and the
# row count is 4 more than a multiple of 8. Both keep the SRAM pins of the
# north (R0, MY) and the south (MX, R180) row on M4 tracks. The utilization
# that this netlist gives on it is printed.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set rows $::env(FROZEN_CORE_ROWS)
if {$rows % 8 != 4} {
  error "floorplan: FROZEN_CORE_ROWS = $rows is not 4 more than a multiple of 8"
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$::env(FROZEN_CORE_SITES) * $site_width}]
set core_x0 [expr {40 * $site_width}]
set core_y0 [expr {4 * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f%%, %.3f:1)" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$core_width / $core_height}]]

foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# SRAM ROWS
# Buffer B is the north row and buffer A the south row, each flush with its
# core edge. A row holds bank 0 alone, its pins facing the open core to the
# west, and banks 1-2, 3-4 and 5-6 as facing pairs around a common pin channel.
# The pin edge is the left one in R0 and MX, the right one in MY and R180, and
# read data leaves in the lower part of an R0 macro, so both rows present
# their read pins to the band between them. The row is centred, which puts
# each read mux at the middle of its row.
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set channel 12.0
set pair_width [expr {2 * $macro_width + $channel}]
set row_width [expr {$macro_width + 3 * $pair_width}]
if {$row_width > $core_width} {
  utl::error FLW 904 "an SRAM row needs $row_width um and the core is $core_width um wide"
}
set row_x0 [expr {$core_x0 + ($core_width - $row_width) / 2}]

set bank_x [list $row_x0]
set pin_channels {}
for {set pair 0} {$pair < 3} {incr pair} {
  set left [expr {$row_x0 + $macro_width + $pair * $pair_width}]
  set right [expr {$left + $macro_width + $channel}]
  lappend bank_x $left $right
  lappend pin_channels [list [expr {$left + $macro_width}] $right]
}

# The banks are taken from the macros found above by their buffer and bank
# index, so that a renamed or missing bank stops the floorplan.
set banks {}
foreach inst $macros {
  if {![regexp {^(g_buf_[ab])\\?\[([0-6])\\?\]\.u_bank\.u_ram$} [$inst getName] -> buffer bank]} {
    utl::error FLW 905 "macro [$inst getName] is not a buffer bank"
  }
  dict set banks $buffer $bank $inst
}

set rows_spec [list \
  g_buf_b [expr {$core_y1 - $macro_height}] {R0 MY R0 MY R0 MY R0} \
  g_buf_a $core_y0 {MX R180 MX R180 MX R180 MX}]
foreach {buffer y orients} $rows_spec {
  for {set bank 0} {$bank < 7} {incr bank} {
    if {![dict exists $banks $buffer $bank]} {
      utl::error FLW 902 "bank $bank of $buffer not found"
    }
    set inst [dict get $banks $buffer $bank]
    place_macro -macro_name [$inst getName] -location [list [lindex $bank_x $bank] $y] \
      -orientation [lindex $orients $bank]
  }
  # pin channels take buffers from repair only
  foreach span $pin_channels {
    lassign $span x0 x1
    create_blockage -soft -region [list $x0 $y $x1 [expr {$y + $macro_height}]]
  }
}

# M7 RESERVATION
# Every third M7 track (offset 0.144 um, period 0.192 um from the die origin)
# belongs to a bus that is routed over the block. Each one is blocked over the
# full die height at the wire width, so that neither the router nor the power
# grid puts a shape on it.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_half_width [expr {[$m7 getWidth] / 2}]
set m7_offset [expr {round(0.144 * $dbu)}]
set m7_period [expr {round(0.192 * $dbu)}]
set die [$block getDieArea]
set reserved 0
for {set x $m7_offset} {$x + $m7_half_width <= [$die xMax]} {incr x $m7_period} {
  odb::dbObstruction_create $block $m7 [expr {$x - $m7_half_width}] [$die yMin] \
    [expr {$x + $m7_half_width}] [$die yMax]
  incr reserved
}
puts "floorplan: $reserved M7 tracks reserved"

# PINS
# Pins are spread evenly over their span, in the order given and on the
# tracks of the pin layer: M4 on the west and east edges, M5 on the north and
# south edges. The input stream enters on the west edge and the output stream
# leaves on the east edge, both across the band between the SRAM rows. The
# ring interface takes the middle third of the north edge. Clock, reset and
# test pins are on the south edge, where scan chain pair k (0 to 6) sits in
# the k-th seventh of the width and the ring chain (7) in the middle, beside
# clock and reset.
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc place_edge_pins {names edge from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set die_x1 [expr {[$die xMax] / double($dbu)}]
  set die_y1 [expr {[$die yMax] / double($dbu)}]
  set track_pitch 0.048
  set track_offset 0.012
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    set track [expr {round(($position - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list 0.042 $track] -pin_size {0.084 0.024} }
      east  { place_pin -pin_name $name -layer M4 -location [list [expr {$die_x1 - 0.042}] $track] -pin_size {0.084 0.024} }
      south { place_pin -pin_name $name -layer M5 -location [list $track 0.042] -pin_size {0.024 0.084} }
      north { place_pin -pin_name $name -layer M5 -location [list $track [expr {$die_y1 - 0.042}]] -pin_size {0.024 0.084} }
    }
    set position [expr {$position + $step}]
  }
}

set band_y0 [expr {$core_y0 + $macro_height}]
set band_y1 [expr {$core_y1 - $macro_height}]

set west [concat in_valid in_ready in_first in_last [bus_bits in_rb 9] [bus_bits in_tag 2] [bus_bits in_data 128]]
place_edge_pins $west west $band_y0 $band_y1

set east [concat out_valid out_ready out_first out_last [bus_bits out_exp 6] [bus_bits out_rb 9] [bus_bits out_tag 2] \
  [bus_bits out_data 128]]
place_edge_pins $east east $band_y0 $band_y1

set north [concat ring_clk ring_rst_n ring_in_valid ring_in_write ring_in_ack [bus_bits ring_in_addr 16] \
  [bus_bits ring_in_data 32] ring_out_valid ring_out_write ring_out_ack [bus_bits ring_out_addr 16] \
  [bus_bits ring_out_data 32]]
place_edge_pins $north north [expr {$die_x1 / 3}] [expr {2 * $die_x1 / 3}]

set chain_span [expr {$core_width / 7}]
for {set chain 0} {$chain < 7} {incr chain} {
  set x0 [expr {$core_x0 + $chain * $chain_span}]
  place_edge_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south \
    [expr {$x0 + 0.2 * $chain_span}] [expr {$x0 + 0.35 * $chain_span}]
}
set middle [expr {$die_x1 / 2}]
place_edge_pins {scan_en test_mode clk rst_n {scan_in[7]} {scan_out[7]}} south \
  [expr {$middle - 0.1 * $chain_span}] [expr {$middle + 0.1 * $chain_span}]

# Every port must have a pin, and firm pins survive the pin placement step of
# the place stage.
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    utl::error FLW 903 "port [$bterm getName] has no pin"
  }
  foreach bpin $bpins {
    $bpin setPlacementStatus FIRM
  }
}
