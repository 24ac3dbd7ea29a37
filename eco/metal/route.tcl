source eco/common.tcl
source $::env(METAL_ROUTER_OPTIONS)
load_eco $::env(METAL_FROM) $::env(FUNC_SDC)
set reports $::env(METAL_STAGE)
file mkdir $reports
set block [ord::get_db_block]
read_start_cells $::env(METAL_START_CELLS)
set places [cell_places]

# NETS WITHOUT WIRES
# As in the 1.1 ECO, each such net has one pin taken off and put back inside the incremental global
# route, which updates only nets edited there.
set open_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] ne "NULL"} continue
    lappend open_nets $net
}
puts "nets without wires: [llength $open_nets]"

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

# ANTENNAS AND DETAILED ROUTE
# Antennas are cured by jumpers to a higher layer alone: a diode would change the base layers.
repair_antennas -jumper_only -ratio_margin 30
detailed_route {*}$::antenna_jumper_options -output_drc $reports/drc.rpt -verbose 1
for {set round 0} {$round < 3} {incr round} {
    set channel [open $reports/drc.rpt]
    set left [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    puts "router violations: $left"
    if {$left == 0} break
    detailed_route {*}$::antenna_jumper_options -output_drc $reports/drc.rpt -verbose 1
}
set antennas [check_antennas -verbose]

# No cell may have been added, removed, resized or moved by the route.
set now [cell_places]
if {[dict size $now] != [dict size $places]} { error "the route changed the cell count from [dict size $places] to [dict size $now]" }
dict for {name place} $places {
    if {![dict exists $now $name] || [dict get $now $name] ne $place} { error "the route changed cell $name" }
}

set missing 0
foreach net $open_nets {
    if {[$net getWire] eq "NULL"} { incr missing }
}
set channel [open $reports/figures.txt w]
puts $channel "nets_routed [llength $open_nets]"
puts $channel "nets_left_without_wires $missing"
puts $channel "router_violations $left"
puts $channel "antenna_violations $antennas"
close $channel
if {$missing} { error "$missing nets have no wires after the route" }

release_start_cells
write_db $reports/$design.odb
write_def $reports/$design.def
