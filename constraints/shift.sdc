source /opt/signoff/sdc.tcl

# TEST CLOCK
# In shift the APB domain runs on core_clk through the clock mux, so core_clk is the only clock.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.5 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# The falling edge may come 2% of the period late, as in functional operation.
set_clock_uncertainty -setup -fall_from [get_clocks core_clk] -rise_to [get_clocks core_clk] 2.5

# TEST CONTROLS
# Shift holds both test inputs at 1. This selects core_clk at the APB clock mux and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macro has a typical view only and is used at every corner, so its arcs are derated by 20%
# both ways to stand in for the slow and fast corners.
set_timing_derate -late 1.20 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.80 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# ELECTRICAL
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.030 [all_outputs]
set_max_transition 1.5 [current_design]

# SCAN PORTS
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The tester drives and strobes every other port on the test clock, at 40% of the period.
set stream_inputs [get_ports {chip_valid chip_data[*] chip_last tap_valid tap_data[*] tap_last sym_ready}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set stream_outputs [get_ports {chip_ready tap_ready sym_valid sym_i[*] sym_q[*] sym_code[*] sym_index[*] sym_last}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$core_outside -max 20.0 [concat $stream_inputs $apb_inputs]
set_input_delay {*}$core_outside -min 0.0 [concat $stream_inputs $apb_inputs]
set_output_delay {*}$core_outside -max 20.0 [concat $stream_outputs $apb_outputs]
set_output_delay {*}$core_outside -min 0.0 [concat $stream_outputs $apb_outputs]

# RESETS
# The resets stay asynchronous in shift and now reach every register through the bypass, and the
# synchronized core reset also reaches the data pin of its copy in the APB domain. The input delay
# starts those paths, so that the bound times them. They are held inactive while shifting, so hold
# is left out.
set_input_delay {*}$core_outside 0.0 [get_ports {core_rst_n apb_rst_n}]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
