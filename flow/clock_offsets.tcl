set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)
file mkdir [file dirname $report_file]
file delete $report_file
set report [open $report_file w]

proc fail {text} {
    puts $::report "CLOCK OFFSETS FAIL $::mode $::corner: $text"
    close $::report
    puts "CLOCK OFFSETS FAIL $::mode $::corner: $text"
    exit 1
}

proc note {text} {
    puts $::report $text
    puts $text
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
# Extracted as the flow's final timing and the sign-off extract this corner, and read back as SPEF,
# because the timer sees no extracted wire before that.
set rules [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/sky130A/libs.tech/openlane/rules.openrcx.sky130A
if {![dict exists {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]} { fail "no extraction rules for corner $corner" }
set rc [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} { [$tech findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules.$rc.calibre
set spef [file rootname $report_file].spef
write_spef $spef
read_spef $spef
file delete $spef

# ARRIVALS
# A latency is taken midway between the early and late arrival, as the port budgets count it, and
# from the clock edge that causes it. A pin that the edge does not reach gives an empty latency.
proc latency {pin clock edge transition} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head "([get_name $clock] $edge) "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    lassign [string range $text [expr {$at + [string length $head]}] end] rise_tag rise fall_tag fall
    if {$rise_tag ne "r" || $fall_tag ne "f"} {
        fail "unreadable arrival of ([get_name $clock] $edge) at [get_full_name $pin]: '[string trim $text]'"
    }
    set times [expr {$transition eq "r" ? $rise : $fall}]
    if {$times eq "---:---"} { return "" }
    if {[scan $times {%f:%f} early late] != 2} {
        fail "unreadable arrival '$times' at [get_full_name $pin]"
    }
    set edge_time 0.0
    if {$edge eq "v"} {
        # The clock object gives its waveform in seconds, so the fall is scaled to the SDC's unit.
        set edge_time [expr {[get_property $clock period] * [lindex [$clock waveform] 1] / [$clock period]}]
    }
    expr {($early + $late) / 2 - $edge_time}
}

proc is_clock_cell {cell} {
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $out]} { return 1 }
    }
    return 0
}

note "CLOCK OFFSETS $mode $corner"

# INSERTION AND GLOBAL SKEW
# Over the clock pins of flops, so clock gates and macros are left out.
if {![llength [all_clocks]]} { fail "the constraints define no clock" }
set flops [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks [dict create]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [is_clock_cell $cell]} continue
        set value [latency $pin $clock ^ r]
        if {$value ne ""} { dict set sinks [get_full_name $cell] [list $value [get_full_name $pin]] }
    }
    if {![dict size $sinks]} { fail "$name reaches no flop" }
    set values {}
    set earliest ""
    set latest ""
    dict for {cell entry} $sinks {
        lassign $entry value pin
        lappend values $value
        if {$earliest eq "" || $value < [lindex $earliest 0]} { set earliest $entry }
        if {$latest eq "" || $value > [lindex $latest 0]} { set latest $entry }
        dict set flops $name $cell $value
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    note [format "insertion %s flops %d min %.3f mean %.3f max %.3f ns" $name [llength $values] \
        [lindex $earliest 0] $mean [lindex $latest 0]]
    note [format "skew %s %.3f ns from %s at %.3f to %s at %.3f" $name [expr {[lindex $latest 0] - [lindex $earliest 0]}] \
        [lindex $earliest 1] [lindex $earliest 0] [lindex $latest 1] [lindex $latest 0]]
}

# MACRO READ CAPTURE
# The macro launches read data on the falling edge at clk0 and the capture flop takes it on the
# next rising edge at its own pin, so the offset is the clk0 fall latency less the flop's rise
# latency. A positive offset comes straight off the half-cycle read path.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
if {![llength $macros]} { fail "the layout holds no macro" }
foreach macro [lsort $macros] {
    set clock_pin [get_pins -quiet $macro/clk0]
    if {![llength $clock_pin]} { fail "$macro has no clk0 pin" }
    set launch ""
    foreach clock [all_clocks] {
        set value [latency $clock_pin $clock v f]
        if {$value ne ""} { set launch $value; set macro_clock [get_name $clock]; break }
    }
    if {$launch eq ""} { fail "no clock falls at $macro/clk0" }

    set outputs {}
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == output"] {
        if {[string match dout0* [get_name $pin]]} { lappend outputs $pin }
    }
    if {![llength $outputs]} { fail "$macro has no dout0 pins" }
    # Each offset is rounded to the picosecond, so that none prints as -0.000.
    set offsets {}
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        set cell [get_full_name [$pin instance]]
        if {![dict exists $flops $macro_clock $cell]} continue
        lappend offsets [expr {round(1000 * ($launch - [dict get $flops $macro_clock $cell])) / 1000.0}]
    }
    if {![llength $offsets]} { fail "no flop of $macro_clock captures the read data of $macro" }
    note [format "macro %s clk0 %.3f ns capture flops %d offset min %+.3f max %+.3f ns" $macro $launch [llength $offsets] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

note "END CLOCK OFFSETS $mode $corner"
close $report
