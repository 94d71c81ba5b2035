# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, a mesh of M8 and M9, and block pins on M9. M7 carries
# no strap. The stacks from the rails to M9 stand where an M9 stripe crosses
# a rail of its net, so each M9 stripe is one pair of free M7 tracks wide
# (0.096 um) and sits between two reserved tracks. pdngen drops any stack that
# would touch the M7 reservation or an M8 strap, and an M8 strap runs along
# the rails, so the M8 straps are narrow and lie in the middle of a row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set m7_period 0.192
set m9_width 0.096
# Each stripe pair stands 56 M7 periods (10.75 um) apart. At 28 periods
# (run r3) the grid had 42,331 stacks, one every 5.4 um along each rail, and
# the first detailed-route iteration left 66,265 violations, M2 end-of-line
# keep-outs and M6 spacing first: the stacks' vias and pads fill M2 to M8.
set m9_pitch [expr {56 * $m7_period}]
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]
# pdngen counts the offset from the core edge to the stripe centre
set m9_offset [expr {ceil($core_x0 / $m7_period) * $m7_period - $core_x0 + $m9_width / 2}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width 0.1 -spacing 5.3 -pitch 10.8 -offset 2.835
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 1
# wider arrays fail the V8 spacing at sign-off
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAM supply pins run across the macro on M4; stacks rise from them to
# the M9 stripes over the macro.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M9} -max_rows 1 -max_columns 1
