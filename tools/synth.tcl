# SETTINGS FROM MAKE
set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# The slow corner comes first because it sets the time unit; the macro view comes last.
read_liberty $::env(SLOW_LIB)
read_liberty $::env(MACRO_LIB)
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF) $::env(MACRO_LEF)

# Scan cells are swapped in after the floorplan, and the plain gate without a test pin is never used,
# so that every gate can take scan_en. Latches, probes and the low-power cells have no use here.
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
}

# SOURCES
read_rtl -top $top {*}$::env(RTL_SOURCES)

# REGISTERS AND CLOCK GATES
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells
# A build that takes over another netlist's clock tree turns automatic gating off, so that its
# registers keep the clock roots they have there.
if {![info exists ::env(SYNTH_CLOCK_GATING)] || $::env(SYNTH_CLOCK_GATING)} {
    set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_1 -min_bits 8
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# CONSTRAINTS
link_design $top
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# BUILD
synthesize -stages $out/stages
write_netlist $out/$top.v
write_hints $out/hints
write_register_record $out/registers.tsv

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
