set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set table_file $::env(CLOCK_TABLE)
file mkdir [file dirname $table_file]
file delete $table_file

proc fail {text} {
    puts "CLOCK TABLE FAIL $::mode $::corner: $text"
    exit 1
}

# LAYOUT AND ONE CORNER
foreach file [list $::env(CLOCK_LIB) $::env(MACRO_LIB) $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF) $::env(CLOCK_DEF) $::env(CLOCK_SDC)] {
    if {![file exists $file]} { fail "$file is missing" }
}
read_liberty $::env(CLOCK_LIB)
read_liberty $::env(MACRO_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted with the kit's rules and cut resistances as the clock check on the final layout does, and
# read back as SPEF, because the timer sees no extracted wire before that.
set rules [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/sky130A/libs.tech/openlane/rules.openrcx.sky130A
if {![dict exists {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]} { fail "no extraction rules for corner $corner" }
set rc [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} { [$tech findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules.$rc.calibre
set spef [file rootname $table_file].spef
write_spef $spef
read_spef $spef
file delete $spef

# ARRIVALS
# The latency of a pin is taken midway between its early and late rising arrival, as the port budgets
# count it. A pin that this clock does not reach gives an empty latency.
proc rise_latency {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    set times [lindex [string range $text $at+[string length $head] end] 0]
    if {$times eq "---:---"} { return "" }
    if {[scan $times %f:%f early late] != 2} {
        fail "unreadable arrival '$times' of [get_name $clock] at [get_full_name $pin]"
    }
    expr {1000.0 * ($early + $late) / 2}
}

proc is_clock_cell {cell} {
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $out]} { return 1 }
    }
    return 0
}

# PORT REGISTERS
# The registers of a clock that an input port other than a clock or reset fans out to, or that fan in
# to an output port.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set skipped_ports [concat {core_rst_n apb_rst_n} $clock_ports]
set port_cells {}
foreach port [all_inputs] {
    if {[get_full_name $port] in $skipped_ports} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] { dict set port_cells [get_full_name [$pin instance]] 1 }
}
foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] { dict set port_cells [get_full_name [$pin instance]] 1 }
}

# INSERTION AND LARGEST OFFSET
# The mean is over the port registers alone, and the offset is the largest distance of one of them
# from that mean, either way.
set rows {}
foreach name $::env(CLOCK_TABLE_CLOCKS) {
    set clock [get_clocks -quiet $name]
    if {![llength $clock]} { fail "the constraints define no clock $name" }
    set latencies [dict create]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {![dict exists $port_cells [get_full_name $cell]] || [is_clock_cell $cell]} continue
        set latency [rise_latency $pin $clock]
        if {$latency ne ""} { dict set latencies [get_full_name $cell] $latency }
    }
    if {![dict size $latencies]} { fail "$name reaches no port register" }
    set values [dict values $latencies]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set largest -1.0
    set largest_cell ""
    dict for {cell latency} $latencies {
        if {abs($latency - $mean) > $largest} { set largest [expr {abs($latency - $mean)}]; set largest_cell $cell }
    }
    lappend rows [format "%s,%s,%s,%d,%.1f,%.1f,%s" $name $mode $corner [dict size $latencies] $mean $largest $largest_cell]
}

set channel [open $table_file w]
foreach row $rows { puts $channel $row; puts $row }
close $channel
