# Vicosa-CBR 1,250 MHz grade (release 3.0): settings over flow/compact.tcl,
# which are read over flow/settings.tcl. Release 2.0's outline, pins and
# floorplan, with the clock period of the grade.
source flow/compact.tcl

# constraints
set grade_sdc constraints/vicosa_cbr_1250.sdc

# routing
# Hold is repaired once more on the extracted routes, in each mode, to a
# margin above the largest gap seen between the flow's routed hold and
# sign-off's (doc/plan.rst, 1,250 MHz grade).
set routed_hold_margin 12

# final check
# The routed hold buffers take the cells and macros to 70.3% of the core.
# The first layout at that figure had no global-route overflow after repair
# and its detailed routes, the first and both hold rounds, ended with no
# violation (runs/1250-1.rst), so the grade's routed ceiling is 71%.
set routed_utilization_max 0.71
