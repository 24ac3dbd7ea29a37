source eco/common.tcl
load_eco $::env(ECO_FROM) $::env(FUNC_SDC)
set reports $::env(ECO_STAGE)
file mkdir $reports
set block [ord::get_db_block]

# NETS WITHOUT WIRES
# The earlier ECO stages removed the wires of every net whose pins changed. An incremental global
# route updates only nets that are edited inside it, so each such net has one pin taken off and put
# back after the start.
set open_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] ne "NULL"} continue
    lappend open_nets $net
}
puts "nets without wires: [llength $open_nets]"
# With eco_keep_wires the nets that the logic stage left with their wires, which it lists beside its
# database, are updated too.
if {$::eco_keep_wires} {
    set listed [file join [file dirname $::env(ECO_FROM)] nets_to_route.txt]
    set channel [open $listed]
    set kept 0
    foreach name [split [string trim [read $channel]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "no net $name of $listed" }
        if {[$net getWire] eq "NULL"} continue
        lappend open_nets $net
        incr kept
    }
    close $channel
    puts "nets with kept wires: $kept"
}

global_route -start_incremental
foreach net $open_nets {
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $net setDoNotTouch [lindex $held 0]
    $inst setDoNotTouch [lindex $held 1]
}
global_route -end_incremental
read_start_cells $::env(ECO_START_CELLS)

# ANTENNAS AND DETAILED ROUTE
set places [cell_places]
repair_eco_antennas [lmap net $open_nets { $net getName }]
place_new_cells $places
set left [route_detail $reports/drc.rpt]
check_antennas -verbose

set missing 0
foreach net $open_nets {
    if {[$net getWire] eq "NULL"} { incr missing }
}
set channel [open $reports/figures.txt w]
puts $channel "nets_routed [llength $open_nets]"
puts $channel "nets_left_without_wires $missing"
puts $channel "router_violations $left"
close $channel
if {$missing} { error "$missing nets have no wires after the route" }

release_start_cells
write_db $reports/$design.odb
write_def $reports/$design.def
