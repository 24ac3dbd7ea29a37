source eco/common.tcl
# One session for each mode, as in the 1.0 ECO: the functional constraints hold scan_en at 0 and
# hide the scan-in hold paths.
load_eco $::env(ECO_FROM) $::env(ECO_SDC)
set reports $::env(ECO_STAGE)
file mkdir $reports
read_start_cells $::env(ECO_START_CELLS)
set block [ord::get_db_block]

# PARASITICS
extract_corners $reports
report_checks -path_delay max -corner slow -group_path_count 5 > $reports/setup_slow_before.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/hold_fast_before.rpt
set before [dict create \
    setup_wns_ns [format %.3f [worst_slack -max -corner slow]] \
    hold_wns_ns [format %.3f [worst_slack -min -corner fast]] \
    slew_load_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
puts "before the repair: $before"

# ROUNDS
# The repairs of the 1.0 ECO with its margins. Start cells are dont_touch, so only buffers are added
# and only new cells are sized. A round that changes nothing routes nothing.
proc repair_round {edits} {
    set places [cell_places]
    global_route -start_incremental
    uplevel #0 $edits
    place_new_cells $places
    set nets [changed_nets $places]
    puts "nets to route again: [llength $nets]"
    if {![llength $nets]} {
        global_route -end_incremental
        return {}
    }
    foreach name $nets {
        set wire [[$::block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    set places [cell_places]
    repair_eco_antennas $nets
    place_new_cells $places
    set left [route_detail $::reports/drc.rpt]
    if {$left} { error "$left router violations after the repair round" }
    return $nets
}

set rerouted [repair_round {
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -hold -hold_margin 0.05
    repair_timing -setup -setup_margin 0.15
}]

# LIMITS AFTER THE REROUTE
for {set round 0} {$round < 3} {incr round} {
    extract_corners $reports
    set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "slew and load misses after the reroute: $misses"
    if {$misses == 0 || $round == 2} break
    lappend rerouted {*}[repair_round { repair_design -slew_margin 10 -cap_margin 10 }]
}
report_checks -path_delay max -corner slow -group_path_count 5 > $reports/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/hold_fast.rpt

set channel [open $reports/figures.txt w]
dict for {name value} $before { puts $channel "before_$name $value" }
puts $channel "setup_wns_ns [format %.3f [worst_slack -max -corner slow]]"
puts $channel "hold_wns_ns [format %.3f [worst_slack -min -corner fast]]"
puts $channel "slew_load_misses $misses"
puts $channel "nets_rerouted [llength [lsort -unique $rerouted]]"
close $channel

release_start_cells
write_db $reports/$design.odb
write_def $reports/$design.def
