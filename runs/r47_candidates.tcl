# Generator of the candidate table in the R47 record: resizes of 1.3 tree cells judged by the
# port-register clock table on an extracted final layout, without routing again.
#
# It runs lp/clock_table.tcl first, with that script's environment (see lp/checks.mk), and then, for
# each candidate in CANDIDATES (separated by ';', each a list of CELL=MASTER), resizes the cells, prints
# one line of means and largest offsets, and restores the cells. A cell or master that is not found
# stops the run.
source lp/clock_table.tcl

proc candidate_row {label} {
    set line "CANDIDATE $::mode $::corner $label:"
    foreach name $::env(CLOCK_TABLE_CLOCKS) {
        set clock [get_clocks $name]
        set latencies [dict create]
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [$pin instance]
            if {![dict exists $::port_cells [get_full_name $cell]] || [is_clock_cell $cell]} continue
            set latency [rise_latency $pin $clock]
            if {$latency ne ""} { dict set latencies [get_full_name $cell] $latency }
        }
        set values [dict values $latencies]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set largest 0.0
        foreach value $values { set largest [expr {max($largest, abs($value - $mean))}] }
        append line [format " %s mean %.1f offset %.1f" $name $mean $largest]
    }
    puts $line
}

candidate_row none
foreach candidate [split $::env(CANDIDATES) ";"] {
    set restore {}
    foreach edit $candidate {
        lassign [split $edit =] name master
        set cell [get_cells -quiet $name]
        set lib_cell [get_lib_cells -quiet */sky130_fd_sc_hd__$master]
        if {![llength $cell] || ![llength $lib_cell]} { fail "no cell $name or master $master" }
        lappend restore $cell [get_lib_cells */[get_property $cell ref_name]]
        replace_cell $cell $lib_cell
    }
    candidate_row [join $candidate " "]
    foreach {cell lib_cell} $restore { replace_cell $cell $lib_cell }
}
