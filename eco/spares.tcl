source flow/setup.tcl

set from $::env(SPARES_FROM)
set to $::env(SPARES_TO)
set table $::env(SPARES_TABLE)
if {[file extension $to] ne ".odb"} { error "SPARES_TO must name an .odb file, not $to" }
read_db $from
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# START DATABASE
# The spares take sites that fill would hold, and the stage removes no fill of its own, so that every
# cell but the spares stays exactly as the start database has it.
set fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fill }
    if {[string match spare_* [$inst getName]]} { error "$from already holds [$inst getName]" }
}
if {$fill} { error "$from holds $fill fill cells: remove them (remove_fillers) before the spares stage" }
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { error "$from already holds the net [$net getName]" }
}

# GROUP CONTENTS
# kind, count, master, inputs tied low, inputs tied high
set group_contents {
    inverter   2 sky130_fd_sc_hd__inv_2    {A}             {}
    nand2      2 sky130_fd_sc_hd__nand2_2  {A B}           {}
    nor2       2 sky130_fd_sc_hd__nor2_2   {A B}           {}
    xnor2      1 sky130_fd_sc_hd__xnor2_2  {A B}           {}
    mux2       1 sky130_fd_sc_hd__mux2_2   {A0 A1 S}       {}
    a21oi      1 sky130_fd_sc_hd__a21oi_2  {A1 A2 B1}      {}
    o21ai      1 sky130_fd_sc_hd__o21ai_2  {A1 A2 B1}      {}
    flop       1 sky130_fd_sc_hd__sdfxtp_1 {CLK D SCD SCE} {}
    reset_flop 1 sky130_fd_sc_hd__sdfrtp_1 {CLK D SCD SCE} {RESET_B}
}
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]

# Every input of every spare must be tied, or it floats.
set group_size 1
foreach {kind count name low high} $group_contents {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "no master $name" }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni [concat $low $high]} {
            error "input [$mterm getName] of $name is not tied"
        }
    }
    incr group_size $count
}

# FLOORPLAN PIECES
# The macro edges cut the core into rectangles, which are the pin strip, the pair and middle channels,
# the horizontal channels and the pieces of the central logic. Every piece outside the macros is measured.
set core [$block getCoreArea]
set xs [list [$core xMin] [$core xMax]]
set ys [list [$core yMin] [$core yMax]]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set blockages [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
    }
    return 0
}
proc overlap {low1 high1 low2 high2} {
    expr {max(0, min($high1, $high2) - max($low1, $low2))}
}

set piece_boxes [dict create]
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set box [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
        lassign $box x1 y1 x2 y2
        if {![inside [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $macros]} { dict set piece_boxes "$i $j" $box }
    }
}
set piece_points [dict map {key box} $piece_boxes { list }]
set piece_cell_area [dict map {key box} $piece_boxes { expr {0.0} }]
set piece_free_area $piece_cell_area

# DENSITY
# Cells are counted where they stand outside the blockages, because no spare may go inside one.
# Taps, fill and diodes carry no logic.
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
    incr cells
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key "[lsearch -bisect -integer $xs $x] [lsearch -bisect -integer $ys $y]"
    if {![dict exists $piece_boxes $key] || [inside $x $y $blockages]} continue
    dict lappend piece_points $key [list $x $y]
    dict set piece_cell_area $key [expr {[dict get $piece_cell_area $key] + [$box getDX] * double([$box getDY]) / $dbu / $dbu}]
}

foreach row [$block getRows] {
    set row_box [$row getBBox]
    set rx1 [$row_box xMin]
    set ry1 [$row_box yMin]
    set rx2 [$row_box xMax]
    set ry2 [$row_box yMax]
    dict for {key box} $piece_boxes {
        lassign $box x1 y1 x2 y2
        set area [expr {[overlap $rx1 $rx2 $x1 $x2] * double([overlap $ry1 $ry2 $y1 $y2])}]
        if {$area == 0} continue
        foreach blocked $blockages {
            lassign $blocked bx1 by1 bx2 by2
            set area [expr {$area - [overlap $rx1 $rx2 [expr {max($x1, $bx1)}] [expr {min($x2, $bx2)}]] \
                * double([overlap $ry1 $ry2 [expr {max($y1, $by1)}] [expr {min($y2, $by2)}]])}]
        }
        dict set piece_free_area $key [expr {[dict get $piece_free_area $key] + $area / $dbu / $dbu}]
    }
}

# GROUP COUNT
# One group serves about 3,000 placed cells, which makes the spares about 0.45% of the cells. A later
# layout that must carry exactly the groups of 1.1 names their count in SPARES_GROUPS.
if {[info exists ::env(SPARES_GROUPS)]} {
    set group_count $::env(SPARES_GROUPS)
} else {
    set group_count [expr {int(ceil($cells / 3000.0))}]
}

# TARGET POINTS
# The targets start at the medians of equal-count parts of the logic, cut in two along the longer side
# again and again. They then move to the weighted median of the cells nearest to each (k-medians on
# 10 um bins, Manhattan distance), so that denser logic gets more groups and every group serves the
# cells around it. A target is always the mean of a bin's cells, so never inside a macro or blockage.
proc split_points {points count} {
    if {$count == 1} {
        set xs [lsort -integer [lmap point $points {lindex $point 0}]]
        set ys [lsort -integer [lmap point $points {lindex $point 1}]]
        set middle [expr {[llength $points] / 2}]
        return [list [list [lindex $xs $middle] [lindex $ys $middle]]]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set first [expr {$count / 2}]
    set cut [expr {round([llength $points] * double($first) / $count)}]
    concat [split_points [lrange $sorted 0 $cut-1] $first] [split_points [lrange $sorted $cut end] [expr {$count - $first}]]
}

proc nearest {x y targets} {
    set best 0
    set best_distance -1
    set index 0
    foreach target $targets {
        lassign $target tx ty
        set distance [expr {abs($x - $tx) + abs($y - $ty)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    list $best $best_distance
}

set points [concat {*}[dict values $piece_points]]
set bin_size [expr {10 * $dbu}]
set sums [dict create]
foreach point $points {
    lassign $point x y
    set key "[expr {$x / $bin_size}] [expr {$y / $bin_size}]"
    if {[dict exists $sums $key]} {
        lassign [dict get $sums $key] sum_x sum_y count
        dict set sums $key [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
    } else {
        dict set sums $key [list $x $y 1]
    }
}
set bins [lmap {key sum} $sums {
    lassign $sum sum_x sum_y count
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count
}]

set targets [split_points $points $group_count]
for {set round 0} {$round < 50} {incr round} {
    set members [dict create]
    foreach bin $bins {
        dict lappend members [lindex [nearest {*}[lrange $bin 0 1] $targets] 0] $bin
    }
    set moved_targets {}
    set index 0
    foreach target $targets {
        if {![dict exists $members $index]} {
            lappend moved_targets $target
            incr index
            continue
        }
        set group [dict get $members $index]
        incr index
        set total [tcl::mathop::+ {*}[lmap bin $group {lindex $bin 2}]]
        set median {}
        foreach axis {0 1} {
            set sum 0
            foreach bin [lsort -integer -index $axis $group] {
                incr sum [lindex $bin 2]
                if {2 * $sum >= $total} break
            }
            lappend median [lindex $bin $axis]
        }
        set snapped [lindex [lsort -integer -index 0 [lmap bin $group {
            list [expr {abs([lindex $bin 0] - [lindex $median 0]) + abs([lindex $bin 1] - [lindex $median 1])}] {*}[lrange $bin 0 1]
        }]] 0]
        lappend moved_targets [lrange $snapped 1 2]
    }
    if {$moved_targets eq $targets} break
    set targets $moved_targets
}
if {$moved_targets ne $targets} { error "the group targets did not settle in $round rounds" }

set distances {}
foreach bin $bins {
    lappend distances {*}[lrepeat [lindex $bin 2] [lindex [nearest {*}[lrange $bin 0 1] $targets] 1]]
}
set distances [lsort -integer $distances]
set reach [list \
    [expr {[tcl::mathop::+ {*}$distances] / double([llength $distances]) / $dbu}] \
    [expr {[lindex $distances [expr {int(0.9 * [llength $distances])}]] / double($dbu)}] \
    [expr {[lindex $distances end] / double($dbu)}]]

set row_height [[[lindex [$block getRows] 0] getBBox] getDY]
set targets [lmap target $targets {
    lassign $target x y
    list [expr {($y - [$core yMin]) / $row_height}] $x $y "[lsearch -bisect -integer $xs $x] [lsearch -bisect -integer $ys $y]"
}]

# Groups are numbered by row from the south and then from the west (lsort keeps the order of equals).
set targets [lsort -integer -index 0 [lsort -integer -index 1 $targets]]

# FREE SITES
# Free sites are the row intervals between the placed cells and outside the blockages. Tie cells keep a
# free site on each side, as their padding asks.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set taken [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set pad [expr {$master eq $tie_master ? $site : 0}]
    dict lappend taken [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set used [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    foreach blocked $blockages {
        lassign $blocked bx1 by1 bx2 by2
        if {[overlap $y [$box yMax] $by1 $by2] > 0} { lappend used [list $bx1 $bx2] }
    }
    set origin [$box xMin]
    set cursor $origin
    set gaps {}
    foreach interval [lsort -integer -index 0 $used] {
        lassign $interval x1 x2
        if {$x1 > $cursor} { lappend gaps [list $cursor [expr {min($x1, [$box xMax])}]] }
        set cursor [expr {max($cursor, $x2)}]
        if {$cursor >= [$box xMax]} break
    }
    if {$cursor < [$box xMax]} { lappend gaps [list $cursor [$box xMax]] }
    set gaps [lmap gap $gaps {
        lassign $gap x1 x2
        set x1 [expr {$origin + (($x1 - $origin + $site - 1) / $site) * $site}]
        set x2 [expr {$origin + (($x2 - $origin) / $site) * $site}]
        if {$x2 <= $x1} continue
        list $x1 $x2
    }]
    lappend rows [list $y [$row getOrient] $origin $gaps]
}

# SPARE CELLS
# Each cell takes the free sites nearest its group's target, widest first, so that the flops find the
# few long gaps of the dense logic before the gates split them.
proc rows_by_distance {y} {
    set order {}
    set index 0
    foreach row $::rows {
        lappend order [list [expr {abs([lindex $row 0] + $::row_height / 2 - $y)}] $index]
        incr index
    }
    lsort -integer -index 0 $order
}

set spares [dict create]
set group_targets [dict create]
set nets {}
set piece_targets [dict create]
set group 0
foreach target $targets {
    lassign $target -> target_x target_y key
    set prefix spare_[format %02d $group]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    lappend nets $low $high
    set members [list $tie]
    dict set spares [$tie getName] [list tie $prefix "[$low getName] [$high getName]"]

    foreach {kind count name low_pins high_pins} $group_contents {
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_${kind}_$n]
            foreach pin $low_pins { [$inst findITerm $pin] connect $low }
            foreach pin $high_pins { [$inst findITerm $pin] connect $high }
            set tie_nets [$low getName]
            if {[llength $high_pins]} { lappend tie_nets [$high getName] }
            dict set spares [$inst getName] [list $kind $prefix $tie_nets]
            lappend members $inst
        }
    }

    dict set group_targets $prefix [list $target_x $target_y]
    set near [rows_by_distance $target_y]
    foreach member [lsort -integer -decreasing -index 1 [lmap inst $members {list $inst [[$inst getMaster] getWidth]}]] {
        lassign $member inst width
        set pad [expr {[$inst getMaster] eq $tie_master ? $site : 0}]
        set best ""
        foreach entry $near {
            lassign $entry dy index
            if {$best ne "" && $dy >= [lindex $best 0]} break
            lassign [lindex $rows $index] row_y orient origin gaps
            set gap_index 0
            foreach gap $gaps {
                lassign $gap x1 x2
                set low_x [expr {$x1 + $pad}]
                set high_x [expr {$x2 - $pad - $width}]
                if {$high_x >= $low_x} {
                    set left [expr {$origin + round(($target_x - $width / 2 - $origin) / double($site)) * $site}]
                    set left [expr {min(max($left, $low_x), $high_x)}]
                    set distance [expr {$dy + abs($left + $width / 2 - $target_x)}]
                    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $index $gap_index $left] }
                }
                incr gap_index
            }
        }
        if {$best eq ""} { error "no free sites for [$inst getName]" }
        lassign $best -> index gap_index left
        lassign [lindex $rows $index] row_y orient origin gaps
        $inst setOrient $orient
        $inst setLocation $left $row_y
        $inst setPlacementStatus PLACED
        lassign [lindex $gaps $gap_index] x1 x2
        set rest {}
        if {$left - $pad > $x1} { lappend rest [list $x1 [expr {$left - $pad}]] }
        if {$x2 > $left + $width + $pad} { lappend rest [list [expr {$left + $width + $pad}] $x2] }
        lset rows $index 3 [lreplace $gaps $gap_index $gap_index {*}$rest]
    }
    dict lappend piece_targets $key $prefix
    incr group
}
global_connect

# LEGALIZATION
# Every other instance is locked, so that only the spares can move, and gets its own status back
# afterwards. The legalizer should find the spares legal where they stand.
set before [dict create]
set placed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $spares $name]} {
        dict set placed $name [list {*}[$inst getLocation] [$inst getOrient]]
        continue
    }
    dict set before $name [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
    $inst setPlacementStatus LOCKED
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

set moved 0
dict for {name old} $before {
    set inst [$block findInst $name]
    $inst setPlacementStatus [lindex $old 0]
    if {[list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]] ne $old} {
        if {$moved < 10} { puts "moved or changed: $name, was $old" }
        incr moved
    }
}
if {$moved} { error "$moved instances of the start database moved or changed status" }
set shifted 0
dict for {name old} $placed {
    set inst [$block findInst $name]
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne $old} { incr shifted }
}
puts "spares moved by the legalizer: $shifted"
check_placement -verbose

# Every spare must stand outside the macros and blockages.
set farthest [dict create]
dict for {name spare} $spares {
    set box [[$block findInst $name] getBBox]
    foreach area [concat $macros $blockages] {
        lassign $area x1 y1 x2 y2
        if {[overlap [$box xMin] [$box xMax] $x1 $x2] > 0 && [overlap [$box yMin] [$box yMax] $y1 $y2] > 0} {
            error "$name was placed inside a macro or blockage at ($x1 $y1 $x2 $y2)"
        }
    }
    lassign $spare kind prefix
    lassign [dict get $group_targets $prefix] x y
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    set sort [expr {[string match *flop $kind] ? "flops" : "gates"}]
    if {![dict exists $farthest $prefix $sort] || $distance > [dict get $farthest $prefix $sort]} {
        dict set farthest $prefix $sort $distance
    }
}

# KEEPING
# Repair in later sessions must neither size nor remove a spare nor buffer its ties. The marks are
# stored in the database and read back here. The flops are kept too, because the ECO builds no clock
# tree.
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
dict for {name spare} $spares {
    set inst [$block findInst $name]
    if {![$inst isDoNotTouch]} { error "$name is not marked dont_touch" }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { error "$name has no supply on [$mterm getName]" }
    }
}
foreach net $nets {
    if {![$net isDoNotTouch]} { error "[$net getName] is not marked dont_touch" }
}

# TABLE
file mkdir [file dirname $table]
set channel [open $table w]
puts $channel "name,master,kind,x_um,y_um,orientation,tie_net"
set area 0.0
set kinds [dict create]
foreach name [lsort -dictionary [dict keys $spares]] {
    lassign [dict get $spares $name] kind -> tie_nets
    set inst [$block findInst $name]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    puts $channel [join [list $name [$master getName] $kind [format %.3f [expr {$x / double($dbu)}]] \
        [format %.3f [expr {$y / double($dbu)}]] [$inst getOrient] $tie_nets] ,]
    set area [expr {$area + [$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
    dict incr kinds "$kind [$master getName]"
}
close $channel

file mkdir [file dirname $to]
write_db $to
write_def [file rootname $to].def

# SUMMARY
puts "floorplan pieces: x and y (um), cells outside blockages, their area (um2), free row area (um2), density, groups"
dict for {key box} $piece_boxes {
    lassign $box x1 y1 x2 y2
    set free [dict get $piece_free_area $key]
    set cell_area [dict get $piece_cell_area $key]
    puts [format "  %7.1f-%-7.1f %7.1f-%-7.1f %6d %9.0f %9.0f %5.1f%%  %s" \
        [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}] \
        [llength [dict get $piece_points $key]] $cell_area $free [expr {$free > 0 ? 100.0 * $cell_area / $free : 0.0}] \
        [expr {[dict exists $piece_targets $key] ? [dict get $piece_targets $key] : "-"}]]
}
puts "spare groups: target (x y um), farthest gate and flop from it (um)"
dict for {prefix target} $group_targets {
    puts [format "  %s %7.1f %7.1f %6.1f %6.1f" $prefix {*}[lmap value [concat $target [dict get $farthest $prefix gates] \
        [dict get $farthest $prefix flops]] {expr {$value / double($dbu)}}]]
}
puts "spare groups: $group_count of $group_size cells, for $cells placed cells"
dict for {kind count} $kinds { puts "  $count x $kind" }
puts [format "spare cells: %d, %.1f um2, %.2f%% of the placed cells" [dict size $spares] $area [expr {100.0 * [dict size $spares] / $cells}]]
puts [format "distance from a placed cell to the nearest target: mean %.0f um, 90%% within %.0f um, farthest %.0f um" {*}$reach]
puts [format "farthest gate from its target: %.1f um, farthest flop: %.1f um" \
    [expr {[tcl::mathfunc::max {*}[lmap group [dict values $farthest] {dict get $group gates}]] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}[lmap group [dict values $farthest] {dict get $group flops}]] / double($dbu)}]]
puts "spare table: $table"
