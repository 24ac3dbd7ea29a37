source flow/setup.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place/$design.odb"}]
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
proc fault {text} { lappend ::faults $text; puts "FAIL $text" }
proc microns {value} { expr {$value / double($::dbu)} }

# MACRO SET AND ORIENTATION
# Residual bank 0 and channel bank 0 face east with port 0, bank 1 of each faces west.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $macro_master} { fault "$name is a [[$inst getMaster] getName], not a $macro_master" }
    if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} { fault "$name is not turned a quarter ([$inst getOrient])" }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { fault "$name is not fixed" }
    lassign [$inst getLocation] x y
    if {$x % 5 || $y % 5} { fault "$name is off the manufacturing grid" }
    set box [$inst getBBox]
    set core [$block getCoreArea]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "$name leaves the core"
    }
    set clock [[$inst findITerm clk0] getBBox]
    set east [expr {([$clock xMin] + [$clock xMax]) / 2 > ([$box xMin] + [$box xMax]) / 2}]
    set wanted [expr {[string match *_b0?u_macro $name] ? 1 : 0}]
    if {$east != $wanted} { fault "$name has port 0 on the [expr {$east ? "east" : "west"}] edge" }
}
if {[llength $macros] != 10} { fault "[llength $macros] macros, not 10" }

# CHANNELS AND KEEP-OUTS
# No two macros closer than 14 um unless they abut, and no standard cell within the halo of a macro.
set halo_x [expr {round(2.0 * $dbu)}]
set halo_y [expr {round(2.72 * $dbu)}]
foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
        if {$first eq $second} continue
        set b [$second getBBox]
        set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        set gap [expr {max($gap_x, $gap_y)}]
        if {$gap < 0} { fault "[$first getName] overlaps [$second getName]" }
        if {$gap > 0 && $gap < 14 * $dbu} { fault "channel of [microns $gap] um between [$first getName] and [$second getName]" }
    }
}
set crowded 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set m [$macro getBBox]
        if {[$box xMax] > [$m xMin] - $halo_x && [$box xMin] < [$m xMax] + $halo_x &&
            [$box yMax] > [$m yMin] - $halo_y && [$box yMin] < [$m yMax] + $halo_y} { incr crowded }
    }
}
if {$crowded} { fault "$crowded cells within a macro halo" }
set soft 0
foreach blockage [$block getBlockages] { if {[$blockage isSoft]} { incr soft } }
if {$soft < 6} { fault "$soft soft blockages at the channel mouths, not 6" }

# PIN SIDES
set die [$block getDieArea]
set sides {chip_* west tap_* north sym_* east apb_p* south core_* south apb_clk south apb_rst_n south test_mode south scan_* south}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    foreach {pattern side} $sides { if {$wanted eq "" && [string match $pattern $name]} { set wanted $side } }
    if {$wanted eq ""} { fault "port $name has no side"; continue }
    set pins [$bterm getBPins]
    if {![llength $pins]} { fault "port $name has no pin"; continue }
    set box [[lindex $pins 0] getBBox]
    set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                    [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
    if {$side ne $wanted} { fault "port $name is on the $side side, not $wanted" }
    foreach pin $pins {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getName] ni {met2 met3}} { fault "port $name has a pin on [[$shape getTechLayer] getName]" }
        }
    }
}

# ROUTING LAYERS
# Signals stay on met4 and below, the supply straps on met1, met4 and met5, and the block's supply pins on met5.
set top_signal [$block getMaxRoutingLayer]
if {$top_signal < 1 || [[[[ord::get_db] getTech] findRoutingLayer $top_signal] getName] ne "met4"} {
    fault "signal routing does not end at met4"
}
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    if {$supply eq "NULL"} { fault "no $net net"; continue }
    foreach swire [$supply getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || max([$wire getDX], [$wire getDY]) < 10 * $dbu} continue
            if {[[$wire getTechLayer] getName] ni {met1 met4 met5}} {
                fault "$net has a strap on [[$wire getTechLayer] getName]"
            }
        }
    }
    set pin_layers {}
    foreach bterm [$supply getBTerms] { foreach pin [$bterm getBPins] { foreach shape [$pin getBoxes] { lappend pin_layers [[$shape getTechLayer] getName] } } }
    if {![llength $pin_layers] || [lsort -unique $pin_layers] ne "met5"} { fault "$net pins are on [lsort -unique $pin_layers], not met5" }
}

# UTILIZATION
# Standard-cell area over the core outside the macros, taps left out.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
    if {[string match *tapvpwrvgnd* [$master getName]] || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "utilization %.2f%% (cells %.0f um2, core %.0f um2, macros %.0f um2)" $utilization $cell_area $core_area $macro_area]
if {abs($utilization - 48.0) > 2.0} { fault [format "utilization %.2f%% is off the 48%% target by more than 2 points" $utilization] }
set width [microns [$core dx]]
set height [microns [$core dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
if {$aspect > 1.4} { fault [format "core aspect %.2f is over 1.4" $aspect] }

# SCAN CHAINS
# Every flop is a scan flop on exactly one of eight chains from scan_in to scan_out, with its enable
# on scan_en through buffers, and no chain ends on a synchronizer's first stage.
# Repair puts buffers and inverter pairs on scan_en and on the chain nets, so both traces pass
# through them and count the inversions.
proc is_repeater {inst} { regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName] }
proc is_inverter {inst} { regexp {__(clk)?inv_[0-9]+$} [[$inst getMaster] getName] }

proc source_port {iterm} {
    set inverted 0
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        if {[llength [$net getBTerms]]} { return [expr {$inverted ? "" : [[lindex [$net getBTerms] 0] getName]}] }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst] } }
        if {$driver eq "" || ![is_repeater $driver]} { return "" }
        set inverted [expr {$inverted ^ [is_inverter $driver]}]
        set iterm [$driver findITerm A]
    }
    return ""
}

# The scan data pins and scan outputs that a net reaches through repeaters, each as {object inverted}.
proc scan_loads {net} {
    set found {}
    set front [list [list $net 0]]
    while {[llength $front]} {
        set front [lassign $front entry]
        lassign $entry net inverted
        foreach bterm [$net getBTerms] { if {[string match "scan_out*" [$bterm getName]]} { lappend found [list [$bterm getName] $inverted] } }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} { lappend found [list $inst $inverted] }
            if {[is_repeater $inst]} {
                set output [lindex [lmap candidate [$inst getITerms] { if {[$candidate isOutputSignal]} { set candidate } else continue }] 0]
                if {[$output getNet] ne "NULL"} { lappend front [list [$output getNet] [expr {$inverted ^ [is_inverter $inst]}]] }
            }
        }
    }
    return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__df} $master_name]} { fault "[$inst getName] is a plain $master_name" }
    if {[string match sky130_fd_sc_hd__sdlclkp_* $master_name] && [source_port [$inst findITerm SCE]] ne "scan_en"} {
        fault "clock gate [$inst getName] has its test enable off scan_en"
    }
    if {![regexp {^sky130_fd_sc_hd__s[e]?df} $master_name]} continue
    dict set scan_flops [$inst getName] 0
    if {[source_port [$inst findITerm SCE]] ne "scan_en"} { fault "[$inst getName] has its scan enable off scan_en" }
}

for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fault "scan_in\[$chain\] drives nothing"; continue }
    set net [$port getNet]
    set length 0
    set last ""
    while 1 {
        set loads [scan_loads $net]
        set flops [lmap load $loads { if {[string match "scan_out*" [lindex $load 0]]} continue; set load }]
        set ends [lmap load $loads { if {[string match "scan_out*" [lindex $load 0]]} { set load } else continue }]
        if {[llength $flops] + [llength $ends] != 1} {
            fault "chain $chain branches or stops after [expr {$last eq "" ? "scan_in" : $last}] ([llength $loads] loads)"
            break
        }
        lassign [lindex [concat $flops $ends] 0] next inverted
        if {$inverted} { fault "chain $chain is inverted after [expr {$last eq "" ? "scan_in" : $last}]" }
        if {[llength $ends]} {
            if {$next ne "scan_out\[$chain\]"} { fault "chain $chain ends at $next" }
            break
        }
        set name [$next getName]
        if {![dict exists $scan_flops $name]} { fault "chain $chain reaches $name, which is no scan flop"; break }
        if {[dict get $scan_flops $name]} { fault "chain $chain reaches $name a second time"; break }
        dict set scan_flops $name 1
        incr length
        set last $name
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} { fault "chain $chain stops at $name"; break }
    }
    if {[string first sync_stage1 $last] >= 0} { fault "chain $chain ends on the synchronizer stage $last" }
    puts "chain $chain: $length flops"
}
set missed [llength [lmap {name seen} $scan_flops { if {$seen} continue; set name }]]
if {$missed} { fault "$missed scan flops are on no chain" }

if {[llength $faults]} {
    puts "floorplan and scan check: [llength $faults] faults"
    exit 1
}
puts "floorplan and scan check: pass"
