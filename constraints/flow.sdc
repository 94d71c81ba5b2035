# The flow times the functional mode with scan_en and test_mode left open, so
# that placement and repair also see the shift and bypass paths. ORFS copies
# this file into its results, so func.sdc is found through the environment.
set ::test_ports_free 1
source $::env(CONSTRAINTS_DIR)/func.sdc

# TEST CONTROLS
# scan_en only changes between shift and capture, and the chains shift at
# 10 ns, so its paths get ten core cycles. Left at one cycle, they gave 8,778
# of the 10,890 failing endpoints of the first placement and held up repair.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
# test_mode is held for the whole of a test, and sign-off fixes it by case
# analysis in both modes.
set_false_path -from [get_ports test_mode]
