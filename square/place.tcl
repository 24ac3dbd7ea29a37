source flow/setup.tcl
source square/settings.tcl
load_stage grid $::env(FUNC_SDC)
set reports $build/place
file mkdir $reports

set_routing_layers -signal met1-met4 -clock met1-met4
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlclkp_*}

# FIRST PLACEMENT
# A quick wire-length placement gives the flops places, so that the chains can follow them.
# The blockages leave about 855,000 um2 to the cells, so the target sits just above their share.
global_placement -density 0.60 -skip_io
source flow/scan.tcl
scan_stitch

# TIMING- AND ROUTABILITY-DRIVEN PLACEMENT
# The pair channels of the square are narrower than 1.2's, and a placement driven by timing alone
# packed their mouths until the global route overflowed there (R57).
global_placement -timing_driven -routability_driven -density 0.60 -skip_initial_place

# REPAIR
# scan_en and test_mode are held by case analysis in the functional constraints, which would leave their
# nets and ports unbuffered. The case analysis is lifted for the port buffers and the design repair and
# then set again.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_ports
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# TIMING REPORTS
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $reports/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/hold_fast.rpt
set figures [dict create \
    setup_wns_ns [format %.3f [worst_slack -max -corner slow]] \
    setup_tns_ns [format %.3f [total_negative_slack -max -corner slow]] \
    hold_wns_ns [format %.3f [worst_slack -min -corner fast]]]

# GLOBAL ROUTE
# Routes stay on the tracks, because detailed routing can use no others. The router writes its report
# only where it finds congestion, so an empty report stands for none.
set congestion_report $reports/congestion.rpt
file delete $congestion_report
global_route -allow_congestion {*}$::global_route_track_options -congestion_report_file $congestion_report -verbose
if {![file exists $congestion_report]} { close [open $congestion_report w] }

# UTILIZATION
# Standard-cell area over the core outside the macro footprints, with taps and fill left out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
set macro_area 0.0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![string match *tapvpwrvgnd* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
dict set figures cells $cells
dict set figures cell_area_um2 [format %.0f $cell_area]
dict set figures macro_area_um2 [format %.0f $macro_area]
dict set figures core_area_um2 [format %.0f $core_area]
dict set figures utilization_pct [format %.2f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
dict set figures core_for_48_pct_um2 [format %.0f [expr {$macro_area + $cell_area / 0.48}]]

set channel [open $reports/figures.txt w]
dict for {name value} $figures { puts $channel "$name $value" }
close $channel
puts "placement figures: $figures"

save_stage place
