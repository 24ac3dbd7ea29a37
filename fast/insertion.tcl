# PORT-REGISTER INSERTION EDITS OF 1.4
# Judged on the 1.4 tree after the shift round, by the clock table without routing again (R53). On
# this routing the smaller APB clock mux and the smaller buffer at its shift input put the APB
# registers 29 ps late at the slow corner in func and the core_clk shift mean 27 ps late, so both
# keep their 1.2 sizes. The smaller branch and leaf buffers of clknet_4_0 still bring the two early
# APB registers at the south edge within 44 ps of the APB mean.
set edits {
    clkbuf_4_0__f__00653_    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
    clkbuf_leaf_1__00653_    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
}
