source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name core_clk -period 12.82 [get_ports core_clk]
set_clock_uncertainty -setup 0.385 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# The high phase may last up to 52% of the period, so the falling edge can come 0.26 ns late.
# Paths launched on the falling edge (macro read data) carry that on top of the normal setup uncertainty.
set_clock_uncertainty -setup -fall_from [get_clocks core_clk] -rise_to [get_clocks core_clk] 0.645

# APB CLOCK
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]
set_clock_uncertainty -setup 1.2 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

# TEST CONTROLS
# Both test inputs are 0 in functional operation, which also selects apb_clk at the APB clock mux.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# CHIP SAMPLES, WEST
set core_outside [at_mean_arrival core_clk]
set chip_inputs [get_ports {chip_valid chip_data[*] chip_last}]
set_input_delay {*}$core_outside -max 5.1 $chip_inputs
set_input_delay {*}$core_outside -min 0.0 $chip_inputs
set_output_delay {*}$core_outside -max 5.1 [get_ports chip_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports chip_ready]

# CHANNEL TAPS, NORTH
set tap_inputs [get_ports {tap_valid tap_data[*] tap_last}]
set_input_delay {*}$core_outside -max 5.8 $tap_inputs
set_input_delay {*}$core_outside -min 0.0 $tap_inputs
set_output_delay {*}$core_outside -max 5.8 [get_ports tap_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports tap_ready]

# SOFT SYMBOLS, EAST
set sym_outputs [get_ports {sym_valid sym_i[*] sym_q[*] sym_code[*] sym_index[*] sym_last}]
set_input_delay {*}$core_outside -max 6.4 [get_ports sym_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports sym_ready]
set_output_delay {*}$core_outside -max 6.4 $sym_outputs
set_output_delay {*}$core_outside -min 0.0 $sym_outputs

# SCAN PORTS
# The chains are idle in functional operation, but the ports keep a delay so that their paths stay timed.
set_input_delay {*}$core_outside -max 6.4 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 6.4 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# APB, SOUTH
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 20.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 20.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# RESETS
# Both resets are asynchronous and reach only their two-flop synchronizers. The bound keeps the wire to
# those flops short, and hold has no meaning for a signal with no clock.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# CLOCK CROSSINGS
# Every crossing is a synchronizer or data held stable across a four-phase handshake, so setup against
# the other clock means nothing. The bound of one core period keeps held data ahead of its request,
# and hold is left out because the edges have no fixed phase.
set_max_delay 12.82 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 12.82 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# The scan chains pass into the APB domain, so scan_in reaches the scan pins of APB flops. Functional
# mode holds scan_en at 0 and those pins capture nothing, while the core-clock bound above would leave
# under a nanosecond after the port budget and the tree's latency. A bound of 20 ns keeps the path
# timed without that conflict.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks apb_clk]
