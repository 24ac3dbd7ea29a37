source flow/setup.tcl
set ::clock_tree_built 1
# The ECO runs once for each mode: the functional pass on the routed database, then the shift pass on
# its result, because the functional constraints hold scan_en at 0 and hide the scan-in hold paths.
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
load_stage $from $::env(ECO_SDC)
set reports $build/$to
file mkdir $reports

set_routing_layers -signal met1-met4 -clock met1-met4
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlclkp_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# PARASITICS
# The repair below sees the misses that the sign-off extraction shows.
extract_corners $reports
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/hold_fast_before.rpt
set before [dict create \
    setup_wns_ns [format %.3f [worst_slack -max -corner slow]] \
    hold_wns_ns [format %.3f [worst_slack -min -corner fast]]]
puts "before the edits: $before"

# ROUNDS
# A round records every instance's master and place, makes its edits inside an incremental global
# route, and routes again every net on a new, resized or moved cell. Rerouted nets can come out longer
# than before, so the extraction is read again after each round.
set block [ord::get_db_block]
proc eco_round {edits} {
    set block $::block
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    global_route -start_incremental
    uplevel #0 $edits
    detailed_placement

    set eco_nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $places $name] && [dict get $places $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[lsearch -exact $eco_nets [$net getName]] < 0} { lappend eco_nets [$net getName] }
        }
    }
    puts "nets to route again: [llength $eco_nets]"

    if {![llength $eco_nets]} {
        global_route -end_incremental
        return 0
    }
    foreach name $eco_nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route -output_drc $::reports/drc.rpt -verbose 1

    # An incremental route stops after a few rounds in the crowded channel mouths. Further calls start
    # from what is left, up to three times.
    for {set round 0} {$round < 3} {incr round} {
        set channel [open $::reports/drc.rpt]
        set left [regexp -all -line {^\s*violation type} [read $channel]]
        close $channel
        puts "router violations after the ECO route: $left"
        if {$left == 0} break
        detailed_route -output_drc $::reports/drc.rpt -verbose 1
    }
    if {[info exists ::env(ECO_RIP_UP)] && $::env(ECO_RIP_UP)} { rip_up_violations }
    return [llength $eco_nets]
}

# RIP-UP
# A crowded channel mouth can leave a few violations that further calls of the router do not clear.
# With ECO_RIP_UP set, the nets that the report names lose their wires and are routed again from
# new global routes, up to three times. An incremental global route takes only nets whose pins were
# touched, so one pin of each is connected again.
proc rip_up_violations {} {
    set block $::block
    for {set round 0} {$round < 3} {incr round} {
        set channel [open $::reports/drc.rpt]
        set report [read $channel]
        close $channel
        set names [lsort -unique [regexp -all -inline {net:[^ \n]+} $report]]
        set nets {}
        foreach name $names {
            set net [$block findNet [string map {\\ {}} [string range $name 4 end]]]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
            lappend nets $net
        }
        puts "router violations before rip-up round $round: [regexp -all -line {^\s*violation type} $report], on [llength $nets] nets"
        if {![llength $nets]} return

        global_route -start_incremental
        foreach net $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            set iterm [lindex [$net getITerms] 0]
            if {$iterm eq ""} continue
            set inst [$iterm getInst]
            set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
            $net setDoNotTouch 0
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            $net setDoNotTouch [lindex $held 0]
            $inst setDoNotTouch [lindex $held 1]
        }
        global_route -end_incremental
        detailed_route -output_drc $::reports/drc.rpt -verbose 1
    }
    set channel [open $::reports/drc.rpt]
    puts "router violations after rip-up: [regexp -all -line {^\s*violation type} [read $channel]]"
    close $channel
}

# CLOCK LEAVES
# A few leaf nets of the tree reach sinks far from their buffer over met1 and met2, and their slew at
# the typical corner passed the clock limit of 150 ps at the sign-off (R17). Every sink over 0.20 ns at
# the slow corner, about 125 ps at the typical one, and over 100 um from its leaf buffer gets a buffer
# of its own, one for each group of up to 16 such sinks on a net within 60 um, placed in the middle of
# the group. Sinks near their buffer slew by their load, which a split would only move.
proc split_clock_leaves {bound} {
    set groups {}
    set far [dict create]
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $bound} continue
        set db_net [[sta::sta_to_db_pin $pin] getNet]
        set driver [$db_net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [$inst getLocation] x y
        lassign [[$driver getInst] getLocation] driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= 100000} continue
        dict lappend far [$db_net getName] [list [get_full_name $pin] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    set count 0
    dict for {net sinks} $far {
        while {[llength $sinks]} {
            lassign [lindex $sinks 0] -> x0 y0
            set group {}
            set rest {}
            foreach sink $sinks {
                lassign $sink name x y
                if {[llength $group] < 16 && abs($x - $x0) + abs($y - $y0) <= 60.0} { lappend group $sink } else { lappend rest $sink }
            }
            set sinks $rest
            set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [get_pins [lmap sink $group {lindex $sink 0}]] \
                -location [list $x $y] -buffer_name clock_split -net_name clock_split
            incr count
        }
    }
    puts "clock leaf buffers added: $count"
}

# EDITS
# Slew and load misses that only the extracted wires show are repaired first, then hold is padded at
# the fast corner and setup repaired at the slow one. With ECO_HOLD_ONLY_MISSES set, hold is repaired
# only if an endpoint misses the margin, since the repair otherwise pads endpoints that meet it. The slew and load margin covers the sign-off's
# 5% net derate. The setup margin covers the difference between these parasitics and the sign-off
# extraction, which left one builder path 0.13 ns short after a repair without margin.
# ECO_LIMIT_MARGIN widens the slew and load margin, in percent. With ECO_SETUP_ONLY_MISSES set, setup
# is repaired only where an endpoint comes within 0.05 ns of missing, so that a last round on a clean
# database changes nothing.
set ::limit_margin [expr {[info exists ::env(ECO_LIMIT_MARGIN)] ? $::env(ECO_LIMIT_MARGIN) : 10}]
set eco_nets [eco_round {
    if {![info exists ::env(ECO_CLOCK_SPLIT)] || $::env(ECO_CLOCK_SPLIT)} { split_clock_leaves 0.20 }
    repair_design -slew_margin $::limit_margin -cap_margin $::limit_margin
    if {![info exists ::env(ECO_HOLD_ONLY_MISSES)] || !$::env(ECO_HOLD_ONLY_MISSES) || [worst_slack -min -corner fast] < 0.05} {
        repair_timing -hold -hold_margin 0.05
    }
    if {![info exists ::env(ECO_SETUP_ONLY_MISSES)] || !$::env(ECO_SETUP_ONLY_MISSES) || [worst_slack -max -corner slow] < 0.05} {
        repair_timing -setup -setup_margin 0.15
    }
}]

# LIMITS AFTER THE REROUTE
# Up to two more rounds mend slew and load on nets that the reroute lengthened.
for {set round 0} {$round < 3} {incr round} {
    extract_corners $reports
    set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "slew and load misses after the reroute: $misses"
    if {$misses == 0 || $round == 2} break
    incr eco_nets [eco_round { repair_design -slew_margin $::limit_margin -cap_margin $::limit_margin }]
}

# SETUP AFTER THE REROUTE
# With ECO_AFTER_SETUP set, up to two more rounds repair setup while the extracted wires of the
# rerouted database still miss it at the slow corner: a rerouted net can take a detour round a crowded
# channel mouth, which only the extraction after the route shows (R65, 2.3 mm for a 90 um net).
set after_setup ""
if {[info exists ::env(ECO_AFTER_SETUP)] && $::env(ECO_AFTER_SETUP)} {
    for {set round 0} {$round < 3} {incr round} {
        set after_setup [format %.3f [worst_slack -max -corner slow]]
        puts "setup after the reroute: $after_setup ns, slew and load misses $misses"
        if {($after_setup >= 0 && $misses == 0) || $round == 2} break
        incr eco_nets [eco_round {
            repair_design -slew_margin $::limit_margin -cap_margin $::limit_margin
            repair_timing -setup -setup_margin 0.15
        }]
        extract_corners $reports
        set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    }
}

set channel [open $reports/figures.txt w]
dict for {name value} $before { puts $channel "before_$name $value" }
if {$after_setup ne ""} { puts $channel "after_setup_wns_ns $after_setup" }
puts $channel "eco_nets $eco_nets"
puts $channel "after_slew_load_misses $misses"
close $channel

save_stage $to
