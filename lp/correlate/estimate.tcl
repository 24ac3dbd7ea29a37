source flow/setup.tcl
source lp/correlate/endpoints.tcl
set ::clock_tree_built 1
read_db $::env(CORRELATE_LAYOUT)
read_sdc $::env(CORRELATE_SDC)
source flow/wire_rc.tcl
set_routing_layers -signal met1-met4 -clock met1-met4
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlclkp_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set channel [open $::env(CORRELATE_TABLE).new w]

# PLACEMENT ESTIMATE
# Hold as the shift repair sees it.
if {$::env(CORRELATE_MODE) eq "shift"} {
    estimate_parasitics -placement
    write_endpoints $channel hold_placement min fast
}

# GLOBAL ROUTE ESTIMATE
# The route stage's repairs up to its detailed route, so that setup is written as its setup repair
# finds it and as it leaves it. The figures at the end must equal the route stage's own, or the tables
# would belong to another layout.
if {$::env(CORRELATE_MODE) eq "func"} {
    global_route -allow_congestion -verbose
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    write_endpoints $channel setup_before max slow
    repair_timing -setup -setup_margin $::env(CORRELATE_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(CORRELATE_HOLD_MARGIN)
    detailed_placement
    global_route -end_incremental

    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    detailed_placement
    global_route -end_incremental

    estimate_parasitics -global_routing
    write_endpoints $channel setup_global max slow
    puts $channel "figures [format %.3f [worst_slack -max -corner slow]] [format %.3f [total_negative_slack -max -corner slow]] \
        [format %.3f [worst_slack -min -corner fast]]"
}

# The cells as the last estimate saw them.
write_instances $channel instances

close $channel
file rename -force $::env(CORRELATE_TABLE).new $::env(CORRELATE_TABLE)
