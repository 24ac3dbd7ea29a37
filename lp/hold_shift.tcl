source flow/setup.tcl
source lp/settings.tcl
set ::clock_tree_built 1
load_stage cts $::env(SHIFT_SDC)
set reports $build/cts
set_routing_layers -signal met1-met4 -clock met1-met4
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlclkp_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# SHIFT REPAIR
estimate_parasitics -placement
repair_design
set block [ord::get_db_block]
set earlier [dict create]
foreach inst [$block getInsts] { dict set earlier [$inst getName] 1 }
repair_timing -hold -hold_margin $::lp_shift_hold_margin

# The route stage repairs in functional mode, where the scan paths carry no timing, and would size
# down or remove these buffers. They are marked so that it leaves them, and it clears the mark.
set shift_buffers 0
foreach inst [$block getInsts] {
    if {[dict exists $earlier [$inst getName]]} continue
    $inst setDoNotTouch 1
    incr shift_buffers
}
puts "shift hold buffers kept from the route stage: $shift_buffers"
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/hold_fast_shift.rpt
set channel [open $reports/figures_shift.txt w]
puts $channel "shift_setup_wns_ns [format %.3f [worst_slack -max -corner slow]]"
puts $channel "shift_hold_wns_ns [format %.3f [worst_slack -min -corner fast]]"
close $channel

save_stage cts
