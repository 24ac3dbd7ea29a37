source flow/setup.tcl
set sdc $::env(CHECK_SDC)
load_stage place $sdc

# UNTIMED POINTS
# Every endpoint must be timed. The only pins let through are the clocks of the unused macro port 1,
# which the wrappers tie low.
sta::with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
set untimed {}
foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning:*" $line]} continue
    if {[string match "*u_macro/clk1" $line]} continue
    lappend untimed $line
}
puts $text
if {[llength $untimed]} {
    puts "constraint check [file tail $sdc]: [llength $untimed] points untimed, such as [lrange $untimed 0 9]"
    exit 1
}
puts "constraint check [file tail $sdc]: pass"
