source flow/setup.tcl
set ::clock_tree_built 1
load_stage route $::env(FUNC_SDC)
set reports $build/eco
file mkdir $reports

set_routing_layers -signal met1-met4 -clock met1-met4
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlclkp_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# EDITS
# Each fix is a plain database edit here, and every net whose pins it changes or moves is added to
# eco_nets. The routed database passes through unchanged while the list is empty.
set eco_nets {}

# REROUTE
if {[llength $eco_nets]} {
    global_route -start_incremental
    detailed_placement
    foreach name $eco_nets { odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire] }
    global_route -end_incremental
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route -output_drc $reports/drc.rpt -verbose 1
}

set channel [open $reports/figures.txt w]
puts $channel "eco_nets [llength $eco_nets]"
close $channel

save_stage eco
