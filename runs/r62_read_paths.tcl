# The worst read path of each macro, re-timed on a sign-off run's parasitics and effective constraints.
# READ_ODB, READ_SPEF and READ_SDC name the final database, the slow-corner SPEF and the effective SDC.
read_liberty /opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/flow/kit/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_db $::env(READ_ODB)
set ::clock_tree_built 1
read_sdc $::env(READ_SDC)
read_spef $::env(READ_SPEF)

foreach macro {u_chan_b0 u_chan_b1 u_res_a0_b0 u_res_a0_b1 u_res_a1_b0 u_res_a1_b1 u_res_a2_b0 u_res_a2_b1 u_res_a3_b0 u_res_a3_b1} {
    set path [lindex [find_timing_paths -through [get_pins $macro.u_macro/dout0*] -path_delay max -group_path_count 1] 0]
    if {$path eq ""} { error "no read path through $macro" }
    puts [format "read %s slack %.3f ns to %s" $macro [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
