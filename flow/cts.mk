# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1

# TREE_REPAIR=0 builds and balances the tree without the timing repair.
export TREE_REPAIR ?= 1

# TIMING REPAIR
# After the tree, setup is repaired on the worst path for a bounded number of
# passes, and hold in full at both corners; at global route only hold. The
# Winograd array's setup misses are logic depth that sizing cannot remove: a
# fifth of the 1,390 failing endpoints of r1 took over 20 minutes for 4 ps,
# and the worst path alone 10 minutes for nothing.
# The margin is 25 ps: with 10 ps, the flow's hold figure of r1 at global route
# (+10.0 ps) came out at -7.3 ps at FF in sign-off, with extracted wires.
export HOLD_SLACK_MARGIN = 25
