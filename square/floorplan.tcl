source flow/setup.tcl
source square/settings.tcl

read_verilog $build/synth/$design.v
link_design $design
read_sdc $::env(FUNC_SDC)
source flow/wire_rc.tcl

# OUTLINE
# A square die of 3,743 sites by 633 rows, 1,721.78 x 1,721.76 um, within 0.5% of 1.2's 2,965,074 um2
# and below it. The ring between die and core is 1.2's.
set site_width 0.46
set row_height 2.72
set margin_x 10.12
set margin_y 10.88
set die_width [expr {3743 * $site_width}]
set die_height [expr {633 * $row_height}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $::env(PLATFORM)/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set master [[ord::get_db] findMaster $macro_master]
set macro_long [expr {[$master getWidth] / double($dbu)}]
set macro_short [expr {[$master getHeight] / double($dbu)}]

# MACRO SLOTS
# North row: the A0 and A2 pairs turned a quarter, 397.5 um wide and 479.78 um tall, flush with the
# core's top edge, each pair facing port 0 to port 0 across its pair channel, which opens south. The
# taps enter through the middle channel between the pairs.
# South corners: the A1 and A3 pairs upright, 479.78 um wide and 397.5 um tall, stacked flush with the
# core's corners, each pair facing port 0 to port 0 across a horizontal pair channel that opens toward
# the centre.
# Channel banks: in the first arrangement (centre), upright and back to back below the north row, bank
# 1's port 0 facing north across the upper channel and bank 0's facing south. They walled the core's
# west half off from its east half, and the global route overflowed on 20,256 tracks across them
# (R56). In the second (south), they stand as a third stack between the corner stacks, and the logic
# band between the stacks and the north row runs the full width of the core. Bank 0 stands on top with
# port 0 facing the band; bank 1 faces it across a channel at the height of the corner pair channels,
# which opens toward the east strip, because the west strip carried the A1 traffic and bank 0's at
# once (R58).
set north_channel $::square_north_channel
set north_pair [expr {($core_right - $core_left - 4 * $macro_short - $north_channel) / 2}]
set corner_pair $::square_corner_pair

set north_y [expr {$core_top - $macro_long}]
set north_x [list \
    $core_left \
    [expr {$core_left + $macro_short + $north_pair}] \
    [expr {$core_right - 2 * $macro_short - $north_pair}] \
    [expr {$core_right - $macro_short}]]
# The upper macro of each stack takes its met4 pins on its bottom edge from the channel. With that
# edge 0.20 um below a met3 track, the router's via enclosures at seven pins broke the spacing to the
# macro's met3 obstruction and stayed after every ECO round (R60). The upper row therefore sits 0.12 um
# above a met3 track (tracks at 0.34 um plus whole pitches), as the lower macros' top edges sit 0.12 um
# below one, and their pins routed clean.
set met3_pitch 0.68
set upper_y [expr {ceil(($core_bottom + $macro_short + $corner_pair - 0.46) / $met3_pitch) * $met3_pitch + 0.46}]
set stack_y [list $core_bottom $upper_y]
set centre_x [expr {($core_left + $core_right - $macro_long) / 2}]
switch $::square_arrangement {
    centre {
        set upper_channel $::square_upper_channel
        set channel_banks [list \
            u_chan_b0 $centre_x [expr {$north_y - $upper_channel - 2 * $macro_short}] R0 \
            u_chan_b1 $centre_x [expr {$north_y - $upper_channel - $macro_short}] MX]
    }
    south {
        set channel_banks [list \
            u_chan_b1 $centre_x [lindex $stack_y 0] R180 \
            u_chan_b0 $centre_x [lindex $stack_y 1] MX]
    }
    default { error "unknown arrangement $::square_arrangement" }
}

# Orientation of the upright macro R0: port 0 on the bottom edge, near the west end, and on the west
# edge near the bottom. R90 puts it on the east edge near the bottom, MXR90 on the west edge near the
# bottom; MY on the bottom edge near the east end, R180 on the top edge near the east end, MX on the
# top edge near the west end.
set slots [list \
    u_res_a0_b0 [lindex $north_x 0] $north_y R90 \
    u_res_a0_b1 [lindex $north_x 1] $north_y MXR90 \
    u_res_a2_b0 [lindex $north_x 2] $north_y R90 \
    u_res_a2_b1 [lindex $north_x 3] $north_y MXR90 \
    u_res_a1_b0 $core_left [lindex $stack_y 0] R180 \
    u_res_a1_b1 $core_left [lindex $stack_y 1] MY \
    u_res_a3_b0 [expr {$core_right - $macro_long}] [lindex $stack_y 0] MX \
    u_res_a3_b1 [expr {$core_right - $macro_long}] [lindex $stack_y 1] R0 \
    {*}$channel_banks]

set macro_names [lmap inst [$block getInsts] {$inst getName}]
foreach {wrapper x y orient} $slots {
    set found [lsearch -all -inline $macro_names "${wrapper}?u_macro"]
    if {[llength $found] != 1} { error "macro slot $wrapper matches [llength $found] instances" }
    set inst [$block findInst [lindex $found 0]]
    if {[[$inst getMaster] getName] ne $macro_master} { error "[$inst getName] is not a $macro_master" }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu / 5) * 5}] [expr {round($y * $dbu / 5) * 5}]
    $inst setPlacementStatus FIRM
    dict set macros $wrapper $inst
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        error "block instance [$inst getName] ([[$inst getMaster] getName]) has no slot"
    }
}
puts "placed [dict size $macros] macros"

# Macro edges read back in microns: left bottom right top.
proc edges {wrapper} {
    set box [[dict get $::macros $wrapper] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::dbu)}}
}
foreach wrapper [dict keys $macros] { puts "slot $wrapper [[dict get $macros $wrapper] getOrient] [format {%.2f %.2f %.2f %.2f} {*}[edges $wrapper]]" }

# CHANNELS
# Boxes in microns: left bottom right top.
set pair_a0 [list [lindex [edges u_res_a0_b0] 2] $north_y [lindex [edges u_res_a0_b1] 0] $core_top]
set pair_a2 [list [lindex [edges u_res_a2_b0] 2] $north_y [lindex [edges u_res_a2_b1] 0] $core_top]
set middle [list [lindex [edges u_res_a0_b1] 2] $north_y [lindex [edges u_res_a2_b0] 0] $core_top]
set pair_a1 [list $core_left [lindex [edges u_res_a1_b0] 3] [lindex [edges u_res_a1_b0] 2] [lindex [edges u_res_a1_b1] 1]]
set pair_a3 [list [lindex [edges u_res_a3_b0] 0] [lindex [edges u_res_a3_b0] 3] $core_right [lindex [edges u_res_a3_b1] 1]]
set names {pair_a0 pair_a2 pair_a1 pair_a3}
if {$north_channel > 0} { lappend names middle }
if {$::square_arrangement eq "south"} {
    set channel_pair [list [lindex [edges u_chan_b1] 0] [lindex [edges u_chan_b1] 3] [lindex [edges u_chan_b1] 2] [lindex [edges u_chan_b0] 1]]
    lappend names channel_pair
}
foreach name $names {
    lassign [set $name] left bottom right top
    puts [format "channel %s %.2f x %.2f um" $name [expr {$right - $left}] [expr {$top - $bottom}]]
}

# BLOCKAGES
# Soft blockages keep global placement out, while repair, tree and tie cells may still be legalized
# there: the middle channel of the north row, which carries the tap wires, and the mouth of every pair
# channel, where the bank traffic turns.
set mouth $::square_mouth_depth
set keep_outs {}
if {$north_channel > 0} { lappend keep_outs $middle }
foreach pair [list $pair_a0 $pair_a2] {
    lassign $pair left bottom right top
    lappend keep_outs [list $left $bottom $right [expr {$bottom + $mouth}]]
}
lassign $pair_a1 left bottom right top
lappend keep_outs [list [expr {$right - $mouth}] $bottom $right $top]
lassign $pair_a3 left bottom right top
lappend keep_outs [list $left $bottom [expr {$left + $mouth}] $top]
if {$::square_arrangement eq "south"} {
    lassign $channel_pair left bottom right top
    lappend keep_outs [list [expr {$right - $mouth}] $bottom $right $top]
}
# In the south arrangement, the strips between the stacks, from the pair channels up to the band, are
# kept for the routes between the band and the logic of the pair channels. Filled with cells, they
# overflowed, and the global route sent those nets across the A1 and A3 macros instead (R58, R59).
if {$::square_arrangement eq "south" && $::square_strip_keep_out} {
    foreach {west east} {u_res_a1_b1 u_chan_b0 u_chan_b0 u_res_a3_b1} {
        lassign [edges $west] -> bottom right top
        lappend keep_outs [list $right $bottom [lindex [edges $east] 0] $top]
    }
}
# The far end of each corner pair channel, beyond the last port 0 pin, is kept free of cells. Logic
# placed there reaches the band over the upper macro on its estimated route and around it through
# the strip on its real one, and the repair buffered it for the first: 22 pins stayed over the slew
# limit after every ECO round (R60).
if {$::square_arrangement eq "south"} {
    foreach {wrapper channel} [list u_res_a1_b0 $pair_a1 u_res_a3_b0 $pair_a3] {
        set macro [dict get $macros $wrapper]
        set pin_x {}
        foreach iterm [$macro getITerms] {
            if {![regexp {^(clk0|csb0|web0|addr0|din0|dout0|wmask0)} [[$iterm getMTerm] getName]]} continue
            set box [$iterm getBBox]
            lappend pin_x [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
        }
        lassign $channel left bottom right top
        if {$left <= $core_left} {
            lappend keep_outs [list $left $bottom [expr {[tcl::mathfunc::min {*}$pin_x] - $::square_blind_margin}] $top]
        } else {
            lappend keep_outs [list [expr {[tcl::mathfunc::max {*}$pin_x] + $::square_blind_margin}] $bottom $right $top]
        }
    }
}

# The lower strips can be kept for the logic of the south pins alone, up to this height above the core.
if {$::square_arrangement eq "south" && $::square_pin_zone > 0} {
    foreach {west east} {u_res_a1_b0 u_chan_b1 u_chan_b1 u_res_a3_b0} {
        lassign [edges $west] -> bottom right top
        lappend keep_outs [list $right [expr {$core_bottom + $::square_pin_zone}] [lindex [edges $east] 0] [lindex [edges u_res_a1_b1] 1]]
    }
}
# In front of each north pair channel's mouth, the band is kept clear one channel width to either side
# and one mouth depth deep, where the bank traffic of the channel turns.
if {$::square_turn_keep_out} {
    foreach pair [list $pair_a0 $pair_a2] {
        lassign $pair left bottom right top
        set width [expr {$right - $left}]
        lappend keep_outs [list [expr {$left - $width}] [expr {$bottom - $mouth}] [expr {$right + $width}] $bottom]
    }
}
foreach box $keep_outs {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
}
puts "soft blockages: [llength $keep_outs]"

# TAPS
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x 2.0 -halo_width_y 2.72 -row_min_width 14.0

# PINS
# Every signal pin is placed by script, in the order of 1.2 along its edge (square/pin_order.txt) and
# on its 1.2 layer, spread evenly over the open stretches of its edge at a whole number of tracks:
# west and east between the corner stacks and the north row, north across the middle channel, south
# between the stacks. An edge with two stretches takes its pins in order, shared by length.
set open_west [list [list [expr {[lindex [edges u_res_a1_b1] 3] + 10.0}] [expr {$north_y - 10.0}]]]
set open_east [list [list [expr {[lindex [edges u_res_a3_b1] 3] + 10.0}] [expr {$north_y - 10.0}]]]
if {$north_channel > 0} {
    set open_north [list [list [expr {[lindex $middle 0] + 0.5}] [expr {[lindex $middle 2] - 0.5}]]]
} else {
    set open_north [list \
        [list [expr {[lindex $pair_a0 0] + 1.0}] [expr {[lindex $pair_a0 2] - 1.0}]] \
        [list [expr {[lindex $pair_a2 0] + 1.0}] [expr {[lindex $pair_a2 2] - 1.0}]]]
}
if {$::square_arrangement eq "south"} {
    set open_south [list \
        [list [expr {[lindex [edges u_res_a1_b0] 2] + 5.0}] [expr {[lindex [edges u_chan_b1] 0] - 5.0}]] \
        [list [expr {[lindex [edges u_chan_b1] 2] + 5.0}] [expr {[lindex [edges u_res_a3_b0] 0] - 5.0}]]]
} else {
    set open_south [list [list [expr {[lindex [edges u_res_a1_b0] 2] + 10.0}] [expr {[lindex [edges u_res_a3_b0] 0] - 10.0}]]]
}

set order {}
set channel [open square/pin_order.txt]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    lassign $line edge layer name
    if {[$block findBTerm $name] eq "NULL"} { error "pin $name of square/pin_order.txt is not a port" }
    dict lappend order $edge [list $name $layer]
}
close $channel

# Track pitch and first track of each pin layer, in microns.
set track {met2 {0.46 0.23} met3 {0.68 0.34}}
set pin_size {met2 {0.14 0.485} met3 {0.8 0.3}}
set placed 0
dict for {edge pins} $order {
    set stretches [set open_$edge]
    set total 0.0
    foreach stretch $stretches { set total [expr {$total + [lindex $stretch 1] - [lindex $stretch 0]}] }
    set layer [lindex $pins 0 1]
    lassign [dict get $track $layer] pitch first
    set rest $pins
    foreach stretch $stretches {
        lassign $stretch low high
        set count [expr {$stretch eq [lindex $stretches end] ? [llength $rest] : round([llength $pins] * ($high - $low) / $total)}]
        set share [lrange $rest 0 [expr {$count - 1}]]
        set rest [lrange $rest $count end]
        set step [expr {max(1, min(int(($high - $low) / max(1, $count - 1) / $pitch), $::square_pin_tracks_max)) * $pitch}]
        if {$step * ($count - 1) > $high - $low} { error "$count $edge pins do not fit in [expr {$high - $low}] um" }
        set start [expr {($low + $high - $step * ($count - 1)) / 2}]
        set start [expr {$first + round(($start - $first) / $pitch) * $pitch}]
        set i 0
        foreach pin $share {
            lassign $pin name pin_layer
            if {$pin_layer ne $layer} { error "$edge pins are on $layer and $pin_layer" }
            set along [expr {$start + $i * $step}]
            switch $edge {
                west { set location [list 0 $along] }
                east { set location [list $die_width $along] }
                north { set location [list $along $die_height] }
                south { set location [list $along 0] }
            }
            place_pin -pin_name $name -layer $layer -location $location -pin_size [dict get $pin_size $layer] -force_to_die_boundary
            incr i
            incr placed
        }
        puts [format "pins %s: %d on %s from %.2f to %.2f um, %.2f um apart" $edge $count $layer $start [expr {$start + $step * ($count - 1)}] $step]
    }
}
set ports [llength [lmap bterm [$block getBTerms] { if {[$bterm getSigType] in {POWER GROUND}} continue; set bterm }]]
if {$placed != $ports} { error "$placed pins placed by script, but the design has $ports signal ports" }

# SCAN CELLS
source flow/scan.tcl
scan_swap

save_stage floorplan
