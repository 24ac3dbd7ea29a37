set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
set design $::env(DESIGN_TOP)

# ONE CORNER
# Each corner's model is written in a session of its own, because with several corners loaded the
# fast model takes the slow clock-to-output times.
read_liberty $::env(VIEW_LIB)
read_liberty $::env(MACRO_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
read_def $::env(FINAL_DEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM)/setRC.tcl

# PARASITICS AND TIMING MODEL
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# CORNER-FREE VIEWS
if {$corner eq "tt_025C_1v80"} {
    write_abstract_lef $views/$design.lef
    write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $views/$design.v
    write_sdc $views/$design.sdc
}
