# GLOBAL ROUTE
# The stock repair after global routing includes the setup repair that
# stalled after the tree, so the project's own hook repairs instead.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_repair.tcl

# FINAL REPORT
# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops on the straps there.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_layers.tcl
