source flow/setup.tcl
source lp/settings.tcl
load_stage place $::env(FUNC_SDC)
set reports $build/cts
file mkdir $reports

set_routing_layers -signal met1-met4 -clock met1-met4
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlclkp_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# CLOCK TREES
# The tree is 1.2's, on the cells that placement reserved. Each macro's clk0 comes from its own
# clock gate, which joins the tree one level above the macro's 1.2 leaf, so that clk0 stays balanced
# with the flops that capture its read data.
source lp/clock_tree.tcl
set clone [connect_clock_tree $::env(LP_SINKS_DEF)]

# A macro gate drives the macro's clk0 pin, whose load took the smallest gate past the clock slew
# limit at the typical corner in shift, so each gets the strongest size.
foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    [[[[$macro findITerm clk0] getNet] getFirstOutput] getInst] swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
}

# LONE CLOCK NETS
# The gates that synthesis added for 1.3 have no 1.2 subtree, and every register must be clocked
# through a tree cell, so each of their nets gets one buffer. A macro gate drives its macro over a few
# microns and needs none.
set lone_nets {}
foreach pin [all_registers -clock_pins] {
    if {![sta::is_clock $pin]} continue
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [lsearch -exact $lone_nets $net] >= 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[[$driver getInst] getMaster] getName]
    if {![string match *clkbuf* $master] && ![string match *clkinv* $master]} { lappend lone_nets $net }
}
foreach net $lone_nets {
    puts "lone clock net [$net getName] from [[[$net getFirstOutput] getInst] getName]"
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -net [$net getName] -buffer_name clock_leaf
}
puts "lone clock nets buffered: [llength $lone_nets]"

# BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_skew -setup > $reports/skew_before_repair.rpt
report_clock_skew -hold >> $reports/skew_before_repair.rpt

# TIMING REPAIR
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin $::lp_tree_setup_margin
repair_timing -hold -hold_margin $::lp_tree_hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew -setup > $reports/skew.rpt
report_clock_skew -hold >> $reports/skew.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $reports/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $reports/hold_fast.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
    -through [get_pins -of_objects [get_cells u_res_a*_b*.u_macro] -filter "direction == output"] > $reports/read_path_slow.rpt
set figures [dict create \
    setup_wns_ns [format %.3f [worst_slack -max -corner slow]] \
    setup_tns_ns [format %.3f [total_negative_slack -max -corner slow]] \
    hold_wns_ns [format %.3f [worst_slack -min -corner fast]] \
    hold_tns_ns [format %.3f [total_negative_slack -min -corner fast]] \
    lone_clock_nets [llength $lone_nets]]
dict for {name value} $clone { dict set figures tree_$name $value }
set channel [open $reports/figures.txt w]
dict for {name value} $figures { puts $channel "$name $value" }
close $channel
puts "clock tree figures: $figures"

save_stage cts
