# FLOORPLAN
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# ORFS sizes a first core from these; flow/floorplan.tcl then sets the
# outline of the RTL freeze (doc/spec.rst, RTL freeze): the core is 5,403
# sites by 828 rows, sized from 47% of the synthesis of run s4 at 1.3:1.
export CORE_UTILIZATION = 47
export CORE_ASPECT_RATIO = 0.7692
export FROZEN_CORE_SITES = 5403
export FROZEN_CORE_ROWS = 828
export CORE_MARGIN = 2
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
# The stock floorplan step sizes gates against wire-load timing, which took
# over 4 minutes for 0.5 ps on this netlist, and the timing-driven placer
# removes the synthesis buffers again. Removing them here skips that repair.
export REMOVE_ABC_BUFFERS = 1

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_trim.tcl
