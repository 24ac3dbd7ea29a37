source flow/setup.tcl
source lp/correlate/endpoints.tcl
set ::clock_tree_built 1
read_def $::env(CORRELATE_LAYOUT)
read_sdc $::env(CORRELATE_SDC)
source flow/wire_rc.tcl
set_routing_layers -signal met1-met4 -clock met1-met4
set channel [open $::env(CORRELATE_TABLE).new w]
write_instances $channel instances

# REGISTER DOMAINS
# Shift runs both domains on core_clk, so the functional session lists the clock of each register for
# both.
if {$::env(CORRELATE_MODE) eq "func"} {
    puts $channel "section domains"
    set count 0
    foreach clock [all_clocks] {
        foreach cell [all_registers -cells -clock $clock] {
            puts $channel [join [list domain [get_full_name $cell] [get_full_name $clock]] "\t"]
            incr count
        }
    }
    puts $channel "end domains $count"
}

# EXTRACTED WIRES
# The flow's own extraction, written by the first session into the folder given and read by the second.
if {$::env(CORRELATE_SPEF_READ)} {
    foreach corner {slow fast} { read_spef -corner $corner $::env(CORRELATE_SPEF_FOLDER)/$corner.spef }
} else {
    file mkdir $::env(CORRELATE_SPEF_FOLDER)
    extract_corners $::env(CORRELATE_SPEF_FOLDER)
}

# PARASITICS ON EVERY NET
# A net without parasitics times as an ideal wire and would pass as a loss of zero. The annotation
# report looks at one corner only, so each corner's file is also read for the nets it holds, and every
# signal net with wires and loads must be among them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    error "the parasitic annotation report has no count of unannotated drivers"
}

# Drivers of nets without loads (the unused read port of the macros, unused adder outputs) and tie
# cells carry no timing, and extraction writes nothing for them.
set unannotated 0
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { incr unannotated; continue }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[string match *conb* [[[$iterm getInst] getMaster] getName]]} continue
    incr unannotated
    if {$unannotated <= 10} { puts "no parasitics: $name" }
}
puts "unannotated drivers: $listed listed, $unannotated with loads"

set wired {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    lappend wired [string map {\\ ""} [$net getName]]
}
foreach corner {slow fast} {
    set names [dict create]
    set held [dict create]
    set spef [open $::env(CORRELATE_SPEF_FOLDER)/$corner.spef]
    while {[gets $spef line] >= 0} {
        if {[regexp {^\*D_NET (\S+)} $line -> name]} {
            if {[dict exists $names $name]} { set name [dict get $names $name] }
            dict set held [string map {\\ ""} $name] 1
        } elseif {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
            dict set names $index $name
        }
    }
    close $spef
    set missing [lmap name $wired { if {[dict exists $held $name]} continue; set name }]
    puts "$corner.spef: [dict size $held] nets, [llength $missing] of [llength $wired] wired nets with loads missing"
    incr unannotated [llength $missing]
}
if {$unannotated > 0} { error "$unannotated drivers or nets with loads have no parasitics" }
puts $channel "annotation $listed $unannotated"

# SLACK ON EXTRACTED WIRES AND ON THE ESTIMATES
# The estimates on the final cells and places give the share of the loss that the wire model makes
# alone, apart from the cells that later stages add and resize. The global router routes only nets
# without wires, so the routed wires are dropped first.
if {$::env(CORRELATE_MODE) eq "shift"} {
    write_endpoints $channel hold_extracted min fast
    estimate_parasitics -placement
    write_endpoints $channel hold_placement_final min fast
} else {
    write_endpoints $channel setup_extracted max slow
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -allow_congestion -verbose
    estimate_parasitics -global_routing
    write_endpoints $channel setup_global_final max slow
}

close $channel
file rename -force $::env(CORRELATE_TABLE).new $::env(CORRELATE_TABLE)
