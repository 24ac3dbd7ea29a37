source flow/setup.tcl
source lp/settings.tcl
set ::clock_tree_built 1
load_stage cts $::env(FUNC_SDC)
set reports $build/route
file mkdir $reports

set_routing_layers -signal met1-met4 -clock met1-met4
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlclkp_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# GLOBAL ROUTE
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Slew and load are repaired with a tenth of the limit in hand before the detailed route, as in 1.0.
# The setup margin covers only the detours of the detailed route, and lp/settings.tcl gives its value.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
if {$::lp_route_setup_repair} { repair_timing -setup -setup_margin $::lp_route_setup_margin }
repair_timing -hold -hold_margin $::lp_route_hold_margin

# MACRO TIES
# The setup repair can rebuild a tied macro input into a buffered net, whose slew at the pin then
# passes the 0.5 ns bound of the floorplan notes. Every tied input of a macro gets a tie cell of its own
# beside the pin, as after the floorplan.
set block [ord::get_db_block]
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set retied 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match {addr1*} $pin] || $pin eq "clk1"} {
            set output LO
        } elseif {[string match {wmask0*} $pin] || $pin eq "csb1"} {
            set output HI
        } else {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getFirstOutput] ne "NULL" && [string match *conb* [[[[$net getFirstOutput] getInst] getMaster] getName]]} continue
        set tie [odb::dbInst_create $block $tie_master "[$macro getName]_tie_$retied"]
        set box [$iterm getBBox]
        $tie setLocation [$box xMin] [$box yMin]
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block "[$macro getName]_tie_net_$retied"]
        $iterm disconnect
        $iterm connect $tie_net
        [$tie findITerm $output] connect $tie_net
        incr retied
    }
}
puts "macro inputs tied again: $retied"

detailed_placement
global_route -end_incremental

# ANTENNAS
# The margin of 30% covers what the detailed route adds to each net's metal after this check.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30

# The diodes and antenna buffers load their nets again, so slew and load are repaired once more.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $reports/setup_global_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/hold_global_fast.rpt
set figures [dict create \
    global_setup_wns_ns [format %.3f [worst_slack -max -corner slow]] \
    global_setup_tns_ns [format %.3f [total_negative_slack -max -corner slow]] \
    global_hold_wns_ns [format %.3f [worst_slack -min -corner fast]]]
puts "global route figures: $figures"

# DETAILED ROUTE
# A time limit can be given for trial runs on a congested placement. The route then stops with its
# violations left, and the count shows in the report.
set route_options [list -output_drc $reports/drc.rpt -verbose 1]
if {[info exists ::env(ROUTE_SECONDS)]} { lappend route_options -droute_time_limit $::env(ROUTE_SECONDS) }
detailed_route {*}$route_options
check_antennas -verbose

# The shift hold buffers are free again for the ECO rounds.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch]} continue
    $inst setDoNotTouch 0
    incr released
}
puts "shift hold buffers released: $released"

# REPORTS
set violations 0
if {[file exists $reports/drc.rpt]} {
    set channel [open $reports/drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
dict set figures router_violations $violations
set channel [open $reports/figures.txt w]
dict for {name value} $figures { puts $channel "$name $value" }
close $channel
puts "route figures: $figures"

save_stage route
