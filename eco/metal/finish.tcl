source eco/common.tcl
load_eco $::env(METAL_FROM) $::env(FUNC_SDC)
set reports $::env(METAL_STAGE)
file mkdir $reports

# CHECKS
# The fill of 1.1 stays: the placement check sees every cell where 1.1 left it.
check_placement -verbose
set antennas [check_antennas -verbose]
detailed_route {*}$::route_check_options -output_drc $reports/drc.rpt

write_db $reports/$design.odb
write_def $reports/$design.def

# TIMING ON EXTRACTED WIRES
extract_corners $reports
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $reports/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $reports/hold_fast.rpt
report_checks -path_delay max -corner slow -through [get_pins {u_apb.prdata[*]$_DFF_PP0_/D}] -group_path_count 3 > $reports/setup_patch.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

set channel [open $reports/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set channel [open $reports/figures.txt w]
puts $channel "setup_wns_ns [format %.3f [worst_slack -max -corner slow]]"
puts $channel "hold_wns_ns [format %.3f [worst_slack -min -corner fast]]"
puts $channel "slew_load_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]"
puts $channel "router_violations $violations"
puts $channel "antenna_violations $antennas"
close $channel
