source flow/setup.tcl
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} { error "no database to check (CHECK_DB)" }
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}
proc fault {text} { lappend ::faults $text; puts "FAIL $text" }
proc microns {value} { expr {$value / double($::dbu)} }

# Box of an instance or pin in dbu: left bottom right top.
proc box {object} {
    set rect [$object getBBox]
    list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# Where box b lies from box a, for boxes that face each other across a gap: the side, the gap and
# the length over which they face. A diagonal pair gives no side.
proc facing {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set overlap_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set overlap_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
    if {$overlap_x > 0} {
        return [expr {$by1 >= $ay2 ? [list north [expr {$by1 - $ay2}] $overlap_x] :
                      $ay1 >= $by2 ? [list south [expr {$ay1 - $by2}] $overlap_x] : [list inside -1 $overlap_x]}]
    }
    if {$overlap_y > 0} {
        return [expr {$bx1 >= $ax2 ? [list east [expr {$bx1 - $ax2}] $overlap_y] :
                      $ax1 >= $bx2 ? [list west [expr {$ax1 - $bx2}] $overlap_y] : [list inside -1 $overlap_y]}]
    }
    return [list "" [expr {max($bx1 - $ax2, $ax1 - $bx2, $by1 - $ay2, $ay1 - $by2)}] 0]
}

# SLOT TABLE
set slots {}
set channels {}
set table [open square/slots.txt]
set number 0
while {[gets $table line] >= 0} {
    incr number
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[lindex $line 0] eq "slot" && [llength $line] == 5 && [string is double [lindex $line 3]] && [string is double [lindex $line 4]]} {
        if {[dict exists $slots [lindex $line 1]]} { fault "square/slots.txt gives [lindex $line 1] two slots" }
        dict set slots [lindex $line 1] [lrange $line 2 4]
    } elseif {[lindex $line 0] eq "channel" && [llength $line] == 5 && [string is double [lindex $line 4]]} {
        lappend channels [lrange $line 1 4]
    } else {
        fault "square/slots.txt line $number is not read: $line"
    }
}
close $table
if {[dict size $slots] != 10} { fault "square/slots.txt gives [dict size $slots] slots, not 10" }

# MACRO SET
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 0}]
if {$grid <= 0} { fault "the technology has no manufacturing grid" }
set blocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend blocks $inst
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $macro_master} { fault "$name is a [[$inst getMaster] getName], not a $macro_master" }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { fault "$name is [$inst getPlacementStatus], not firm or fixed" }
    lassign [box $inst] left bottom right top
    if {$grid > 0 && ($left % $grid || $bottom % $grid)} { fault "$name is off the manufacturing grid" }
    if {$left < [$core xMin] || $bottom < [$core yMin] || $right > [$core xMax] || $top > [$core yMax]} { fault "$name leaves the core" }
}
if {[llength $blocks] != 10} { fault "[llength $blocks] macros, not 10" }

# The wrapper and macro names may be joined by an escaped dot or by another separator.
set macros {}
set block_names [lmap inst $blocks {$inst getName}]
foreach wrapper [dict keys $slots] {
    set found [lsearch -all -inline -regexp $block_names "^[string map {. \\.} $wrapper]\\\\?.u_macro\$"]
    if {[llength $found] != 1} { fault "slot $wrapper matches [llength $found] macros"; continue }
    dict set macros $wrapper [$block findInst [lindex $found 0]]
}
set slotted [lmap inst [dict values $macros] {$inst getName}]
foreach name $block_names { if {$name ni $slotted} { fault "macro $name stands in no slot of square/slots.txt" } }

# SLOTS
dict for {wrapper inst} $macros {
    lassign [dict get $slots $wrapper] orient x y
    if {[$inst getOrient] ne $orient} { fault "$wrapper is [$inst getOrient], not $orient as in its slot" }
    lassign [box $inst] left bottom
    if {abs($left - round($x * $dbu)) >= $grid || abs($bottom - round($y * $dbu)) >= $grid} {
        fault [format "%s has its lower-left corner at (%.3f, %.3f), not at its slot (%.3f, %.3f) um" $wrapper [microns $left] [microns $bottom] $x $y]
    }
}

# ORIENTATIONS
# The A0 and A2 pairs form the north row, turned a quarter and flush with the core's top edge. The
# A1 and A3 corner stacks and the channel banks stand upright.
set north_row {u_res_a0_b0 u_res_a0_b1 u_res_a2_b0 u_res_a2_b1}
dict for {wrapper inst} $macros {
    if {$wrapper in $north_row} {
        if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} { fault "$wrapper in the north row is not turned a quarter ([$inst getOrient])" }
        if {[lindex [box $inst] 3] != [$core yMax]} { fault "$wrapper in the north row does not touch the core's top edge" }
    } elseif {[$inst getOrient] ni {R0 R180 MX MY}} {
        fault "$wrapper is not upright ([$inst getOrient])"
    }
}

# PORT 0 OF EACH RESIDUAL PAIR
# Both clk0 pins lie on the macro edges that face the partner, and directly across the pair channel
# from each other, so that the two port-0 pin fields share one channel.
proc pin_edge {inst} {
    lassign [box $inst] left bottom right top
    lassign [box [$inst findITerm clk0]] pin_left pin_bottom pin_right pin_top
    expr {$pin_left == $left ? "west" : $pin_right == $right ? "east" : $pin_bottom == $bottom ? "south" : $pin_top == $top ? "north" : "inside"}
}
foreach pair {a0 a1 a2 a3} {
    set first u_res_${pair}_b0
    set second u_res_${pair}_b1
    if {![dict exists $macros $first] || ![dict exists $macros $second]} { fault "pair $pair not checked, a macro is missing"; continue }
    set first_inst [dict get $macros $first]
    set second_inst [dict get $macros $second]
    set toward [lindex [facing [box $first_inst] [box $second_inst]] 0]
    if {$toward ni {north south east west}} { fault "$first and $second do not face each other across a channel"; continue }
    set away [dict get {north south south north east west west east} $toward]
    set facing_pins 1
    foreach {wrapper inst side} [list $first $first_inst $toward $second $second_inst $away] {
        set edge [pin_edge $inst]
        if {$edge ne $side} { fault "$wrapper has clk0 on its $edge edge, not on the $side edge that faces its partner"; set facing_pins 0 }
    }
    if {!$facing_pins} continue
    lassign [facing [box [$first_inst findITerm clk0]] [box [$second_inst findITerm clk0]]] side gap overlap
    if {$side ne $toward} {
        lassign [box [$first_inst findITerm clk0]] x1 y1
        lassign [box [$second_inst findITerm clk0]] x2 y2
        fault [format "clk0 of %s at (%.2f, %.2f) and of %s at (%.2f, %.2f) um are not across the pair channel from each other" \
            $first [microns $x1] [microns $y1] $second [microns $x2] [microns $y2]]
    }
}

# SPACING
# Every two macros stand at least 14 um apart.
set spacing_min 14.0
set insts [dict values $macros]
for {set i 0} {$i < [llength $insts]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $insts]} {incr j} {
        set a [lindex $insts $i]
        set b [lindex $insts $j]
        set pair [lsort [list [lindex [dict keys $macros] $i] [lindex [dict keys $macros] $j]]]
        lassign [facing [box $a] [box $b]] side gap overlap
        if {$side eq "inside" || $gap < 0} {
            fault "[join $pair " and "] overlap"
        } elseif {$gap < $spacing_min * $dbu} {
            fault "[join $pair " and "] stand [microns $gap] um apart, less than $spacing_min um"
        }
    }
}

# CHANNEL WIDTHS
foreach channel $channels {
    lassign $channel name first second minimum
    if {![dict exists $macros $first] || ![dict exists $macros $second]} { fault "channel $name not checked, a macro is missing"; continue }
    lassign [facing [box [dict get $macros $first]] [box [dict get $macros $second]]] side gap overlap
    if {$side in {"" inside}} { fault "channel $name: $first and $second do not face each other"; continue }
    puts [format "channel %s %.2f um (at least %.2f)" $name [microns $gap] $minimum]
    if {[microns $gap] < $minimum} { fault [format "channel %s is %.2f um, less than %.2f um" $name [microns $gap] $minimum] }
}

# HALOS AND BLOCKAGES
set halo_x [expr {round(2.0 * $dbu)}]
set halo_y [expr {round(2.72 * $dbu)}]
set keep_outs [lmap inst $blocks {
    lassign [box $inst] left bottom right top
    list [expr {$left - $halo_x}] [expr {$bottom - $halo_y}] [expr {$right + $halo_x}] [expr {$top + $halo_y}]
}]
set crowded {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box $inst] left bottom right top
    foreach keep_out $keep_outs {
        lassign $keep_out x1 y1 x2 y2
        if {$right > $x1 && $left < $x2 && $top > $y1 && $bottom < $y2} { lappend crowded [$inst getName]; break }
    }
}
if {[llength $crowded]} { fault "[llength $crowded] cells within a macro halo, first [lindex $crowded 0]" }
# The middle channel, four pair channel mouths, the channel bank channel's mouth, two turns in front
# of the north mouths, two upper strips and the far ends of the two corner pair channels.
set soft 0
foreach blockage [$block getBlockages] { if {[$blockage isSoft]} { incr soft } }
if {$soft != 12} { fault "$soft soft blockages, not 12" }

# PIN ORDER TABLE
set order {}
set listed {}
set table [open square/pin_order.txt]
set number 0
while {[gets $table line] >= 0} {
    incr number
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 3 || [lindex $line 0] ni {west north east south}} { fault "square/pin_order.txt line $number is not read: $line"; continue }
    lassign $line edge layer name
    if {[dict exists $listed $name]} { fault "square/pin_order.txt lists $name twice" }
    dict set listed $name [list $edge $layer]
    dict lappend order $edge $name
}
close $table

# PINS
# Every signal pin stands on the die edge of its side, in the open stretch of that edge: west and
# east between the corner stack and the north row, north within the middle channel, south between
# the corner stacks.
set sides {chip_* west tap_* north sym_* east apb_* south core_* south test_mode south scan_* south}
set side_layers {west met3 east met3 north met2 south met2}
proc edges_of {wrapper} { box [dict get $::macros $wrapper] }
set stretches {}
set bounding [concat $north_row {u_res_a1_b0 u_res_a1_b1 u_res_a3_b0 u_res_a3_b1}]
if {[llength [lmap wrapper $bounding { if {[dict exists $macros $wrapper]} { set wrapper } else continue }]] == [llength $bounding]} {
    set north_bottom [tcl::mathfunc::min {*}[lmap wrapper $north_row {lindex [edges_of $wrapper] 1}]]
    dict set stretches west [list [lindex [edges_of u_res_a1_b1] 3] $north_bottom]
    dict set stretches east [list [lindex [edges_of u_res_a3_b1] 3] $north_bottom]
    dict set stretches north [list [lindex [edges_of u_res_a0_b1] 2] [lindex [edges_of u_res_a2_b0] 0]]
    dict set stretches south [list [lindex [edges_of u_res_a1_b0] 2] [lindex [edges_of u_res_a3_b0] 0]]
} else {
    fault "pin stretches not checked, a macro is missing"
}

set placed {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    foreach {pattern candidate} $sides { if {$side eq "" && [string match $pattern $name]} { set side $candidate } }
    if {$side eq ""} { fault "port $name has no side"; continue }
    if {![dict exists $listed $name]} {
        fault "port $name is not in square/pin_order.txt"
    } elseif {[dict get $listed $name] ne [list $side [dict get $side_layers $side]]} {
        fault "square/pin_order.txt puts $name on [dict get $listed $name], not $side [dict get $side_layers $side]"
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { fault "port $name has [llength $pins] pins"; continue }
    set shapes [[lindex $pins 0] getBoxes]
    if {[llength $shapes] != 1} { fault "port $name has [llength $shapes] pin shapes"; continue }
    set shape [lindex $shapes 0]
    set layer [[$shape getTechLayer] getName]
    if {$layer ne [dict get $side_layers $side]} { fault "port $name is on $layer, not [dict get $side_layers $side]" }
    lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] left bottom right top
    set on_edge [dict get [list west [expr {$left == [$die xMin]}] east [expr {$right == [$die xMax]}] \
        north [expr {$top == [$die yMax]}] south [expr {$bottom == [$die yMin]}]] $side]
    if {!$on_edge} { fault "port $name is not on the $side edge of the die" }
    if {$side in {west east}} {
        set low $bottom
        set high $top
    } else {
        set low $left
        set high $right
    }
    if {[dict exists $stretches $side]} {
        lassign [dict get $stretches $side] open_low open_high
        if {$low < $open_low || $high > $open_high} {
            fault [format "port %s at %.2f um is outside the open stretch of the %s edge (%.2f to %.2f um)" \
                $name [microns [expr {($low + $high) / 2}]] $side [microns $open_low] [microns $open_high]]
        }
    }
    dict lappend placed $side [list [expr {$low + $high}] $name]
}
dict for {name entry} $listed {
    if {[$block findBTerm $name] eq "NULL"} { fault "square/pin_order.txt lists $name, which is not a port" }
}

# The order along each edge is compared over the pins that are both listed and placed on that edge,
# so that a pin on the wrong edge is reported once.
foreach side {west north east south} {
    set found [lmap entry [lsort -integer -index 0 [expr {[dict exists $placed $side] ? [dict get $placed $side] : {}}]] {lindex $entry 1}]
    set wanted [expr {[dict exists $order $side] ? [dict get $order $side] : {}}]
    set found_common [lmap name $found { if {$name ni $wanted} continue; set name }]
    set wanted_common [lmap name $wanted { if {$name ni $found} continue; set name }]
    set moved 0
    set first ""
    foreach have $found_common want $wanted_common {
        if {$have ne $want} {
            if {!$moved} { set first "position [expr {[lsearch -exact $found_common $have] + 1}] holds $have where $want is listed" }
            incr moved
        }
    }
    puts "pins $side: [llength $found] placed, [llength $wanted] listed"
    if {$moved} { fault "$side pins out of order: $moved of [llength $found_common] differ from square/pin_order.txt, first at $first" }
}

# ROUTING LAYERS
# Signals end at met4, the supply straps stand on met1, met4 and met5, and the supply pins on met5.
set met4 [$tech findLayer met4]
set top_signal [$block getMaxRoutingLayer]
if {$top_signal < 1 || [[$tech findRoutingLayer $top_signal] getName] ne "met4"} { fault "signal routing does not end at met4" }
set decoder [odb::dbWireDecoder]
set routed 0
set high_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} continue
    incr routed
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set layer [$decoder getLayer]
        } elseif {$step == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$step == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } else {
            continue
        }
        if {[$layer getRoutingLevel] > [$met4 getRoutingLevel]} { lappend high_nets [$net getName]; break }
    }
}
puts "routed signal nets: $routed, above met4: [llength $high_nets]"
if {[llength $high_nets]} { fault "[llength $high_nets] signal nets are routed above met4, first [lindex $high_nets 0]" }
foreach name {VDD VSS} {
    set supply [$block findNet $name]
    if {$supply eq "NULL"} { fault "no $name net"; continue }
    set strap_layers {}
    foreach swire [$supply getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || max([$wire getDX], [$wire getDY]) < 10 * $dbu} continue
            dict set strap_layers [[$wire getTechLayer] getName] 1
        }
    }
    set stray [lmap layer [dict keys $strap_layers] { if {$layer in {met1 met4 met5}} continue; set layer }]
    if {![dict size $strap_layers]} { fault "$name has no straps" }
    if {[llength $stray]} { fault "$name has straps on [join $stray {, }]" }
    set pin_layers {}
    foreach bterm [$supply getBTerms] { foreach pin [$bterm getBPins] { foreach shape [$pin getBoxes] { lappend pin_layers [[$shape getTechLayer] getName] } } }
    if {[lsort -unique $pin_layers] ne "met5"} { fault "$name pins are on [expr {[llength $pin_layers] ? [lsort -unique $pin_layers] : "no layer"}], not met5" }
}

# SCAN ENABLE
# Repair puts buffers, inverter pairs and hold delay cells on scan_en and on the chain nets, so both
# traces pass through them and count the inversions. Flops whose names begin with a prefix in
# SCAN_UNCHAINED are spares, which stand on no chain and have their scan enable on a tie net.
set unchained [expr {[info exists ::env(SCAN_UNCHAINED)] ? $::env(SCAN_UNCHAINED) : ""}]
proc is_unchained {name} {
    foreach prefix $::unchained { if {[string first $prefix $name] == 0} { return 1 } }
    return 0
}
proc is_repeater {inst} {
    regexp {^sky130_fd_sc_hd__((clk)?(buf|inv)|bufbuf|bufinv|clkinvlp|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]h|dlybuf4s[0-9]+)_[0-9]+$} \
        [[$inst getMaster] getName]
}
proc is_inverter {inst} { regexp {__((clk)?inv(lp)?|bufinv)_[0-9]+$} [[$inst getMaster] getName] }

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

set scan_flops {}
set spares 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set name [$inst getName]
    if {[regexp {^sky130_fd_sc_hd__dlclkp_} $master_name]} { fault "clock gate $name ($master_name) has no test enable" }
    if {[regexp {^sky130_fd_sc_hd__sdlclkp_} $master_name] && [source_port [$inst findITerm SCE]] ne "scan_en"} {
        fault "clock gate $name has its test enable off scan_en"
    }
    if {![regexp {^sky130_fd_sc_hd__([a-z]*df|dl[xr])} $master_name]} continue
    if {![regexp {^sky130_fd_sc_hd__se?df} $master_name]} { fault "$name is a plain $master_name, not a scan flop"; continue }
    if {[is_unchained $name]} { incr spares; continue }
    dict set scan_flops $name 0
    if {[source_port [$inst findITerm SCE]] ne "scan_en"} { fault "$name has its scan enable off scan_en" }
}
puts "scan flops: [dict size $scan_flops] to chain, $spares unchained ([expr {$unchained eq "" ? "no prefix" : $unchained}])"

# SCAN CHAINS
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

set lengths {}
set spares_seen {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fault "scan_in\[$chain\] drives nothing"; continue }
    set net [$port getNet]
    set length 0
    set last ""
    set complete 0
    while 1 {
        set loads [scan_loads $net]
        set flops [lmap load $loads { if {[string match "scan_out*" [lindex $load 0]]} continue; set load }]
        set ends [lmap load $loads { if {[string match "scan_out*" [lindex $load 0]]} { set load } else continue }]
        set after [expr {$last eq "" ? "scan_in\[$chain\]" : $last}]
        if {[llength $flops] + [llength $ends] != 1} { fault "chain $chain branches or stops after $after ([llength $loads] loads)"; break }
        lassign [lindex [concat $flops $ends] 0] next inverted
        if {$inverted} { fault "chain $chain is inverted after $after" }
        if {[llength $ends]} {
            if {$next ne "scan_out\[$chain\]"} { fault "chain $chain ends at $next" } else { set complete 1 }
            break
        }
        set name [$next getName]
        if {[is_unchained $name]} {
            if {[dict exists $spares_seen $name]} { fault "chain $chain reaches $name a second time"; break }
            fault "chain $chain reaches $name, which must stand on no chain"
            dict set spares_seen $name 1
        } elseif {![dict exists $scan_flops $name]} {
            fault "chain $chain reaches $name, which is no scan flop"
            break
        } elseif {[dict get $scan_flops $name]} {
            fault "chain $chain reaches $name a second time"
            break
        } else {
            dict set scan_flops $name 1
        }
        incr length
        set last $name
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} { fault "chain $chain stops at $name"; break }
    }
    if {[string first sync_stage1 $last] >= 0} { fault "chain $chain ends on the synchronizer stage $last" }
    puts "chain $chain: $length flops[expr {$complete ? "" : " (incomplete)"}]"
    if {$complete} { lappend lengths $length }
}
set missed [lmap {name seen} $scan_flops { if {$seen} continue; set name }]
if {[llength $missed]} { fault "[llength $missed] scan flops are on no chain, first [lindex $missed 0]" }

# CHAIN BALANCE
# The spread between the longest and shortest chain may be 1% of the mean length or 8 flops, whichever
# is larger.
if {[llength $lengths] == 8} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set mean [expr {[tcl::mathop::+ {*}$lengths] / 8.0}]
    set limit [expr {max(0.01 * $mean, 8)}]
    set rule [expr {0.01 * $mean >= 8 ? [format "1%% of the mean %.1f" $mean] : "8 flops, above 1% of the mean"}]
    puts [format "chain lengths %d to %d, spread %d, limit %.2f (%s)" $shortest $longest [expr {$longest - $shortest}] $limit $rule]
    if {$longest - $shortest > $limit} { fault [format "chains are unbalanced: spread %d flops over the limit %.2f" [expr {$longest - $shortest}] $limit] }
} else {
    fault "chain balance not checked, [llength $lengths] of 8 chains are complete"
}

# UTILIZATION
# Standard-cell area over the core outside the macros, with taps, fill and decap left out.
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {tapvpwrvgnd|fill|decap} [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
}
puts [format "utilization %.2f%% (1.2: 47.07%%), cells %.0f um2 over %.0f um2 of core outside the macros" \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}] $cell_area [expr {$core_area - $macro_area}]]

if {[llength $faults]} {
    puts "square floorplan and scan check: [llength $faults] faults"
    exit 1
}
puts "square floorplan and scan check: pass"
