source flow/setup.tcl
source lp/settings.tcl
load_stage grid $::env(FUNC_SDC)
set reports $build/place
file mkdir $reports

# PINS OF 1.2
# The pin placer of the floorplan stage orders the pins of a group by the netlist it sees, so 1.3's
# synthesis would move them. Every signal pin takes its 1.2 shape and place instead.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set channel [open $::env(LP_SINKS_DEF)]
set in_pins 0
set statement ""
set moved_pins 0
while {[gets $channel line] >= 0} {
    if {[string match "PINS *" $line]} { set in_pins 1; continue }
    if {[string match "END PINS*" $line]} break
    if {!$in_pins} continue
    if {[regexp {^\s*- } $line]} { set statement $line } else { append statement " " $line }
    if {![regexp {;\s*$} $line] || [string match "*+ SPECIAL*" $statement]} continue
    if {![regexp {^\s*- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
        $statement -> name layer x1 y1 x2 y2 status x y]} {
        error "pin statement not read: $statement"
    }
    set bterm [$block findBTerm [string map {\\ {}} $name]]
    if {$bterm eq "NULL"} { error "1.2 pin $name is not a port of 1.3" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus [string map {PLACED PLACED FIXED FIRM} $status]
    incr moved_pins
}
close $channel
puts "pins placed as in 1.2: $moved_pins"
if {$moved_pins != 305} { error "$moved_pins signal pins read from $::env(LP_SINKS_DEF), not 305" }

# SINKS AND TREE AT THEIR 1.2 PLACES
# The chip clocks its neighbours by 1.2's insertion delays, so 1.3 takes over 1.2's clock tree. Every
# register, clock gate and clock mux keeps its place in the 1.2 final layout, and the tree cells are
# reserved at theirs. Both stay locked through placement and legalization. A sink takes its 1.2 drive
# strength too, so that the locked cells fit together as they did in 1.2.
source lp/clock_tree.tcl
set block [ord::get_db_block]
set channel [open $::env(LP_SINKS_DEF)]
set kept {}
set resized 0
set places [dict create]
set in_components 0
while {[gets $channel line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {!$in_components} continue
    if {![regexp {^\s*- (\S+) (sky130_fd_sc_hd__(sdf|sdlclkp|mux2)\S*) (?:\+ SOURCE \S+ )?\+ PLACED \( (\d+) (\d+) \) (\S+)} $line -> name master kind x y orient]} continue
    if {[string match {clockgate$*} $name]} continue
    set inst [find_instance $block $name]
    if {$inst eq "NULL"} continue
    if {$kind eq "mux2" && ![string match *clock_mux* $name]} continue
    if {[[$inst getMaster] getName] ne $master} {
        if {[regsub {_\d+$} [[$inst getMaster] getName] ""] ne [regsub {_\d+$} $master ""]} continue
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr resized
    }
    $inst setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend kept $inst
    dict set places [$inst getName] [list $x $y]
}
close $channel
puts "sinks placed as in 1.2: [llength $kept], $resized of them given their 1.2 size"
if {[llength $kept] < 8000} { error "only [llength $kept] sinks found in $::env(LP_SINKS_DEF)" }
set tree_cells [reserve_clock_tree $::env(LP_SINKS_DEF)]

set_routing_layers -signal met1-met4 -clock met1-met4
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlclkp_*}

# FIRST PLACEMENT
# A quick wire-length placement gives the flops places, so that the chains can follow them.
# The blockages leave about 855,000 um2 to the cells, so the target sits just above their share.
global_placement -density 0.60 -skip_io
source flow/scan.tcl
scan_stitch

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density 0.60 -skip_initial_place

# REPAIR
# scan_en and test_mode are held by case analysis in the functional constraints, which would leave their
# nets and ports unbuffered. The case analysis is lifted for the port buffers and the design repair and
# then set again.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_ports
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
foreach inst [concat $kept $tree_cells] { $inst setPlacementStatus PLACED }

# TIMING REPORTS
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $reports/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/hold_fast.rpt
set figures [dict create \
    setup_wns_ns [format %.3f [worst_slack -max -corner slow]] \
    setup_tns_ns [format %.3f [total_negative_slack -max -corner slow]] \
    hold_wns_ns [format %.3f [worst_slack -min -corner fast]]]

# GLOBAL ROUTE
# Routes stay on the tracks, because detailed routing can use no others. The router writes its report
# only where it finds congestion, so an empty report stands for none.
set congestion_report $reports/congestion.rpt
file delete $congestion_report
global_route -allow_congestion {*}$::global_route_track_options -congestion_report_file $congestion_report -verbose
if {![file exists $congestion_report]} { close [open $congestion_report w] }

# UTILIZATION
# Standard-cell area over the core outside the macro footprints, with taps and fill left out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
set macro_area 0.0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![string match *tapvpwrvgnd* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
dict set figures cells $cells
dict set figures cell_area_um2 [format %.0f $cell_area]
dict set figures macro_area_um2 [format %.0f $macro_area]
dict set figures core_area_um2 [format %.0f $core_area]
dict set figures utilization_pct [format %.2f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
dict set figures core_for_48_pct_um2 [format %.0f [expr {$macro_area + $cell_area / 0.48}]]
set moved 0
foreach inst $kept { if {[$inst getLocation] ne [dict get $places [$inst getName]]} { incr moved } }
dict set figures sinks_kept [llength $kept]
dict set figures sinks_moved $moved

set channel [open $reports/figures.txt w]
dict for {name value} $figures { puts $channel "$name $value" }
close $channel
puts "placement figures: $figures"

save_stage place
