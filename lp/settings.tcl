# CLOCK TREE
# The root rule of 1.2 also goes on the first level of the core tree and the root of every gated tree.
# The APB branch behind the clock mux takes it one level lower, because its root net alone moved its
# registers 88 ps early at the slow corner (R42).
set ::lp_tree_rule_nets {clknet_0_* clknet_1_* clknet_2_*__00653_}
set ::lp_tree_rule_skipped {clknet_0__00653_}
set ::lp_tree_hold_margin 0.1
set ::lp_tree_setup_margin 0.05

# SHIFT REPAIR
# The scan-in paths lost up to 0.277 ns after the shift repair in 1.0, all of it from route-stage edits
# of that repair's cells; on the same cells the estimate was within 0.034 ns of extraction (R41). The
# shift hold buffers are now kept from those edits, and the route stage's hold repair, which also
# times the scan data pins, pads what its other edits take. 0.1 ns covers the wire model three times.
set ::lp_shift_hold_margin 0.1

# REPAIR ON GLOBAL ROUTES
# No path that the route repair left below 1 ns lost more than 0.058 ns at extraction (R41).
set ::lp_route_setup_repair 1
set ::lp_route_setup_margin 0.06
set ::lp_route_hold_margin 0.1

# Trial runs name a file of their own that sets other values after these.
if {[info exists ::env(LP_TRIAL)]} { source $::env(LP_TRIAL) }
