source eco/common.tcl
load_eco $::env(ECO_FROM) $::env(FUNC_SDC)
set reports $::env(ECO_STAGE)
file mkdir $reports

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# CHECKS
check_antennas -verbose
detailed_route {*}$::route_check_options -output_drc $reports/drc.rpt

# The database and DEF are written before extraction, which drops the router's patches.
write_db $reports/$design.odb
write_def $reports/$design.def

# TIMING ON EXTRACTED WIRES
extract_corners $reports
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $reports/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $reports/hold_fast.rpt

set channel [open $reports/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set channel [open $reports/figures.txt w]
puts $channel "setup_wns_ns [format %.3f [worst_slack -max -corner slow]]"
puts $channel "hold_wns_ns [format %.3f [worst_slack -min -corner fast]]"
puts $channel "router_violations $violations"
close $channel
