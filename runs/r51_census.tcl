# Reports the worst path of each census group (r51_census.py group) on a final layout, with the
# sign-off's parasitics of the slow corner and the 1.4 constraints, at full detail: every input and
# output pin, so that cell and wire delay can be told apart. Also reports the worst path of each APB
# crossing, which the sign-off's endpoint table does not name by clock.
foreach name {CENSUS_LIBS CENSUS_ODB CENSUS_SPEF CENSUS_SDC CENSUS_GROUPS CENSUS_OUT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
foreach lib $::env(CENSUS_LIBS) { read_liberty $lib }
read_db $::env(CENSUS_ODB)
read_spef $::env(CENSUS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CENSUS_SDC)
set_propagated_clock [all_clocks]

proc pin_of {name} {
    if {[regexp {^[a-z_]+(\[[0-9]+\])?$} $name]} { return [get_ports -quiet [string map {[ \\[ ] \\]} $name]] }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "no pin or port $name" }
    return $pin
}

set options {-path_delay max -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 4}
set channel [open $::env(CENSUS_GROUPS)]
gets $channel header
set index 0
while {[gets $channel line] >= 0} {
    lassign [split $line \t] group failing total worst kind start end
    report_checks -from [pin_of $start] -to [pin_of $end] {*}$options > $::env(CENSUS_OUT)/path_$index.rpt
    incr index
}
close $channel
if {$index == 0} { error "no group in $::env(CENSUS_GROUPS)" }
foreach {from to} {apb_clk core_clk core_clk apb_clk} {
    report_checks -from [get_clocks $from] -to [get_clocks $to] {*}$options > $::env(CENSUS_OUT)/crossing_${from}_$to.rpt
}
puts "census paths: $index"
