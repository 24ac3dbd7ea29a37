source flow/setup.tcl
source lp/settings.tcl
source square/settings.tcl
load_stage place $::env(FUNC_SDC)
set reports $build/cts
file mkdir $reports

set_routing_layers -signal met1-met4 -clock met1-met4
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlclkp_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# CLOCK TREES
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
clock_tree_synthesis -buf_list $clock_buffers -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -max_skew 0.15 -max_sink_slew 0.15 -apply_ndr root_only

# MACRO CLOCK GATES
# The builder balances each macro gate's clock pin with the flops, so clk0 would trail the flops that
# capture its read data by the gate's delay. Each gate moves to the net above the leaf that clocks
# most of those flops, where its delay stands in for the leaf buffer's. Only a leaf behind the same
# clock source as the gate will do: the channel banks' capture flops sit behind a clock gate of their
# own, and a macro gate moved there would clock its macro only when that gate is open (R60). Such a
# macro gate moves one level above its own leaf instead, which the builder balanced with the flops.
# The gate gets the strongest size, because its clk0 load took the smallest past the clock slew limit
# in shift.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]

proc is_tree_buffer {inst} { string match sky130_fd_sc_hd__clk* [[$inst getMaster] getName] }

# The port or cell behind the tree buffers above a clock net.
proc clock_source {net} {
    while 1 {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![is_tree_buffer $inst]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
    }
}

proc net_above {net} {
    set leaf_buffer [[$net getFirstOutput] getInst]
    if {![is_tree_buffer $leaf_buffer]} { error "[$net getName] is not driven by a tree buffer" }
    return [[$leaf_buffer findITerm A] getNet]
}

set hung {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set gate [[[[$macro findITerm clk0] getNet] getFirstOutput] getInst]
    if {![string match *sdlclkp* [[$gate getMaster] getName]]} { error "clk0 of [$macro getName] does not come from a clock gate" }
    $gate swapMaster $gate_master
    set clock_input [$gate findITerm CLK]
    set own_leaf [$clock_input getNet]
    set source [clock_source $own_leaf]

    set leaves [dict create]
    set captures 0
    foreach pin [get_fanout -from [get_pins [$macro getName]/dout0*] -endpoints_only] {
        set flop [sta::sta_to_db_inst [$pin instance]]
        set flop_clock [$flop findITerm CLK]
        if {$flop_clock eq "NULL" || [$flop_clock getNet] eq "NULL"} continue
        incr captures
        if {[clock_source [$flop_clock getNet]] ne $source} continue
        dict incr leaves [[$flop_clock getNet] getName]
    }
    if {!$captures} { error "[$macro getName] has no capture flops" }
    if {[dict size $leaves]} {
        set leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
        set rule "above the leaf of [dict get $leaves [$leaf getName]] of its $captures capture flops"
    } else {
        set leaf $own_leaf
        set rule "above its own leaf, its $captures capture flops being behind another clock source"
    }
    set above [net_above $leaf]
    if {[clock_source $above] ne $source} { error "[$above getName] is not behind $source" }
    $clock_input disconnect
    $clock_input connect $above
    lappend hung [list [$macro getName] [$gate getName] [$leaf getName] [$above getName] $rule]
    puts "macro gate [$gate getName] of [$macro getName] moved $rule ([$leaf getName]) to [$above getName]"
}
if {[llength $hung] != 10} { error "[llength $hung] macro gates moved, not 10" }

# CENTRED MACRO GATES
# With the centred rule, each gate climbs from its net up to two levels further, to the net at which
# clk0 comes nearest the mean clock arrival of all its capture flops, by the estimate on placement
# wires. The leaf rule left the A0 gates above a late leaf, and their clk0 arrived up to 0.55 ns after
# the mean of the core_clk flops (R63).
proc rise_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { error "no rise arrival at [get_full_name $pin]" }
    return $arrival
}
proc driver_pin {net} {
    set driver [$net getFirstOutput]
    get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]
}
if {$::square_gate_rule eq "centred"} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set centred {}
    foreach entry $hung {
        lassign $entry macro_name gate_name
        set gate [$block findInst $gate_name]
        set clock_input [$gate findITerm CLK]
        set captures {}
        foreach pin [get_fanout -from [get_pins $macro_name/dout0*] -endpoints_only] {
            set flop_clock [get_pins -quiet -of_objects [$pin instance] -filter "lib_pin_name == CLK"]
            if {![llength $flop_clock]} continue
            lappend captures [rise_arrival $flop_clock]
        }
        set target [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
        set net [$clock_input getNet]
        set source [clock_source $net]
        set lag [expr {[rise_arrival [get_pins $macro_name/clk0]] - [rise_arrival [driver_pin $net]]}]
        set best $net
        set best_error [expr {abs([rise_arrival [driver_pin $net]] + $lag - $target)}]
        set candidate $net
        for {set level 0} {$level < 2} {incr level} {
            set driver [[$candidate getFirstOutput] getInst]
            if {![is_tree_buffer $driver]} break
            set candidate [[$driver findITerm A] getNet]
            if {[clock_source $candidate] ne $source || [$candidate getFirstOutput] eq "NULL"} break
            set error [expr {abs([rise_arrival [driver_pin $candidate]] + $lag - $target)}]
            if {$error < $best_error} { set best $candidate; set best_error $error }
        }
        if {$best ne $net} {
            $clock_input disconnect
            $clock_input connect $best
        }
        lappend centred [list $macro_name [$best getName] [format %.3f $target] [format %.3f $best_error]]
        puts [format "macro gate %s of %s centred on %s, %.3f ns from its capture flops' mean %.3f ns (estimate)" \
            $gate_name $macro_name [$best getName] $best_error $target]
    }
    unset_propagated_clock [all_clocks]
}

# BOUNDED MACRO GATES
# With the bounded rule, a gate whose clk0 trails the mean clock arrival of its clock's flops by more
# than ::square_gate_bound climbs one level at a time, up to two levels, and stops at the first net
# where it no longer does. The mean is the one that the clock check takes: every rising-edge flop of
# the clock except the clock gates, by the estimate on placement wires at the slow corner. The leaf
# rule left every residual bank's clk0 between 308 and 545 ps after that mean at ss, against the
# check's 384.6 ps (R63).
if {$::square_gate_rule eq "bounded"} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set bounded {}
    foreach entry $hung {
        lassign $entry macro_name gate_name
        set gate [$block findInst $gate_name]
        set clock_input [$gate findITerm CLK]
        set clock [get_clocks -quiet [clock_source [$clock_input getNet]]]
        if {[llength $clock] != 1} { error "the gate of $macro_name is not behind a clock port" }
        set latencies {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[[$inst getMaster] isBlock] || [string match *clkp* [[$inst getMaster] getName]]} continue
            lappend latencies [rise_arrival $pin]
        }
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        set net [$clock_input getNet]
        set source [clock_source $net]
        set offset [expr {[rise_arrival [get_pins $macro_name/clk0]] - $mean}]
        set start $offset
        set level 0
        while {$offset > $::square_gate_bound && $level < 2} {
            set driver [[$net getFirstOutput] getInst]
            if {![is_tree_buffer $driver]} break
            set above [[$driver findITerm A] getNet]
            if {[clock_source $above] ne $source || [$above getFirstOutput] eq "NULL"} break
            $clock_input disconnect
            $clock_input connect $above
            set net $above
            incr level
            estimate_parasitics -placement
            set offset [expr {[rise_arrival [get_pins $macro_name/clk0]] - $mean}]
        }
        lappend bounded [list $macro_name [$net getName] $level [format %.3f $start] [format %.3f $offset]]
        puts [format "macro gate %s of %s bounded: %d levels up to %s, clk0 %+.3f ns from the %s flop mean (was %+.3f, estimate)" \
            $gate_name $macro_name $level [$net getName] $offset [get_name $clock] $start]
    }
    unset_propagated_clock [all_clocks]
}

# LONE CLOCK NETS
# Every register is clocked through a tree cell. A macro gate drives its macro over a few microns and
# needs none.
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
set hangs [open $reports/macro_gates.txt w]
foreach entry $hung { puts $hangs $entry }
close $hangs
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
    lone_clock_nets [llength $lone_nets] \
    macro_gates_moved [llength $hung]]
set channel [open $reports/figures.txt w]
dict for {name value} $figures { puts $channel "$name $value" }
close $channel
puts "clock tree figures: $figures"

save_stage cts
