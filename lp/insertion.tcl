source flow/setup.tcl
set ::clock_tree_built 1
# PORT-REGISTER INSERTION
# The chip keeps the clock offsets of 1.2 at the ports: for each clock, mode and corner of the
# integration notes' clock table, the mean insertion to the port registers stays within 20 ps of 1.2's
# and the largest offset no larger than 1.2's. 1.3 takes over 1.2's tree cells, but its new routing
# moved the APB registers' insertion, and in shift that of the APB registers that core_clk reaches
# through the clock mux (R47). This last stage resizes four cells of the routed tree, each in
# its own place, and routes again only the nets on their pins.
load_stage $::env(INSERTION_FROM) $::env(FUNC_SDC)
set to $::env(INSERTION_TO)
set reports $build/$to
file mkdir $reports
set_routing_layers -signal met1-met4 -clock met1-met4

proc fail {text} {
    puts "INSERTION FAIL: $text"
    exit 1
}

# EDITS
# Each row names the cell, the master it must have now, its new master and the reason. A cell that is
# missing or has another master stops the stage, since the edits were judged on that tree alone.
#  - The APB clock mux drives the APB tree's root in both modes: the smaller mux puts the APB registers
#    43 ps later at the slow corner, where they were 29 ps early in func, and 5 ps later at the typical
#    one.
#  - The branch clknet_4_0 of the APB tree reaches two registers at the south edge, 87 and 123 ps ahead
#    of the APB mean at the slow corner: the smaller branch buffer and leaf buffer bring both within
#    40 ps of it.
#  - The mux's shift input hangs on clkbuf_leaf_8_core_clk. The smaller buffer there delays the APB
#    registers in shift, whose core_clk mean was 21 ps early at the slow and typical corners even with
#    the smaller mux. The only other load of that buffer is one tree buffer of the core.
set edits {
    u_apb_clock_mux.u_cell   sky130_fd_sc_hd__mux2_8   sky130_fd_sc_hd__mux2_4
    clkbuf_4_0__f__00653_    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
    clkbuf_leaf_1__00653_    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
    clkbuf_leaf_8_core_clk   sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
}

# A later release judges the edits on its own routed tree, and names a file that sets them.
if {[info exists ::env(INSERTION_EDITS)]} { source $::env(INSERTION_EDITS) }

set block [ord::get_db_block]
set db [ord::get_db]
foreach {name now new} $edits {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "no cell $name" }
    if {[[$inst getMaster] getName] ne $now} { fail "$name is a [[$inst getMaster] getName], not a $now" }
    if {[$db findMaster $new] eq "NULL"} { fail "no master $new" }
}

extract_corners $reports
set before [dict create \
    setup_wns_ns [format %.3f [worst_slack -max -corner slow]] \
    hold_wns_ns [format %.3f [worst_slack -min -corner fast]]]
puts "before the edits: $before"

# The smaller masters keep their cells' origins, inside the rows that the larger ones took, so no cell
# moves. Every signal net on a resized cell is routed again.
global_route -start_incremental
set nets {}
foreach {name now new} $edits {
    set inst [$block findInst $name]
    set location [$inst getLocation]
    if {![replace_cell [get_cells $name] [get_lib_cells */$new]]} { fail "$name was not resized to $new" }
    if {[$inst getLocation] ne $location} { fail "$name moved from $location to [$inst getLocation]" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[lsearch -exact $nets [$net getName]] < 0} { lappend nets [$net getName] }
    }
}
check_placement -verbose
puts "nets to route again: [llength $nets] ([join $nets { }])"
foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
detailed_route -output_drc $reports/drc.rpt -verbose 1
for {set round 0} {$round < 3} {incr round} {
    set channel [open $reports/drc.rpt]
    set left [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    puts "router violations after the route: $left"
    if {$left == 0} break
    detailed_route -output_drc $reports/drc.rpt -verbose 1
}
if {$left} { fail "$left router violations are left" }

extract_corners $reports
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set channel [open $reports/figures.txt w]
dict for {name value} $before { puts $channel "before_$name $value" }
puts $channel "setup_wns_ns [format %.3f [worst_slack -max -corner slow]]"
puts $channel "hold_wns_ns [format %.3f [worst_slack -min -corner fast]]"
puts $channel "resized_cells [expr {[llength $edits] / 3}]"
puts $channel "rerouted_nets [llength $nets]"
puts $channel "slew_load_misses $misses"
close $channel

save_stage $to
