source flow/setup.tcl

read_verilog $build/synth/$design.v
link_design $design
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM)/setRC.tcl

# OUTLINE
# The core is the macro grid plus its channels; the ring between die and core carries the pin escapes.
set core_width [expr {[info exists ::env(CORE_WIDTH)] ? $::env(CORE_WIDTH) : 1840.0}]
set core_height [expr {[info exists ::env(CORE_HEIGHT)] ? $::env(CORE_HEIGHT) : 1560.0}]
set margin_x 10.12
set margin_y 10.88
initialize_floorplan -site unithd \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
source $::env(PLATFORM)/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# MACRO SLOTS
# Every macro is turned a quarter so that it is 397.5 um wide and 479.78 um tall, with port 0 on a
# vertical edge. The west column sits behind the pin strip, the east column and the top and bottom rows
# sit flush with the core edge. Positions off the edge are rounded to whole sites and rows.
set macro_width 397.5
set macro_height 479.78
set pin_strip 50.14
set pair_channel 80.04
set site_width 0.46
set row_height 2.72

proc snap {value step} { expr {round($value / $step) * $step} }

set column_x [list \
    [expr {$core_left + $pin_strip}] \
    [expr {$core_left + $pin_strip + $macro_width + $pair_channel}] \
    [expr {$core_right - 2 * $macro_width - $pair_channel}] \
    [expr {$core_right - $macro_width}]]
set row_y [list \
    $core_bottom \
    [expr {$core_bottom + [snap [expr {($core_top - $core_bottom - $macro_height) / 2}] $row_height]}] \
    [expr {$core_top - $macro_height}]]

# R90 puts port 0 on the east edge near the bottom, MXR90 on the west edge near the bottom,
# MYR90 on the east edge near the top and R270 on the west edge near the top. Every port 0 thus faces
# its pair channel or the central logic, and its pins lie at the end nearest the middle row.
set slots {
    u_res_a0_b0 0 2 R90
    u_res_a0_b1 1 2 MXR90
    u_res_a2_b0 2 2 R90
    u_res_a2_b1 3 2 MXR90
    u_chan_b0   0 1 R90
    u_chan_b1   3 1 MXR90
    u_res_a1_b0 0 0 MYR90
    u_res_a1_b1 1 0 R270
    u_res_a3_b0 2 0 MYR90
    u_res_a3_b1 3 0 R270
}
set placed 0
foreach {wrapper column row orient} $slots {
    set found [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] "${wrapper}?u_macro"]
    if {[llength $found] != 1} { error "macro slot $wrapper matches [llength $found] instances" }
    set inst [$block findInst [lindex $found 0]]
    if {[[$inst getMaster] getName] ne $macro_master} { error "[$inst getName] is not a $macro_master" }
    $inst setOrient $orient
    $inst setLocation [expr {round([lindex $column_x $column] * $dbu)}] [expr {round([lindex $row_y $row] * $dbu)}]
    $inst setPlacementStatus FIRM
    incr placed
}

# Every block instance must have a slot, so that no other memory reaches the layout.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        error "block instance [$inst getName] ([[$inst getMaster] getName]) has no slot"
    }
}
puts "placed $placed macros"

# CHANNEL MOUTHS
# The placer would fill the mouths where the pair and middle channels meet the horizontal channels,
# and global routing overflows there. Soft blockages keep them for wires and repair buffers.
set mouth_depth 30.0
set macro_bottom_top [expr {[lindex $row_y 0] + $macro_height}]
set macro_top_bottom [lindex $row_y 2]
set mouths {}
foreach {left right} [list \
        [expr {[lindex $column_x 0] + $macro_width}] [lindex $column_x 1] \
        [expr {[lindex $column_x 1] + $macro_width}] [lindex $column_x 2] \
        [expr {[lindex $column_x 2] + $macro_width}] [lindex $column_x 3]] {
    lappend mouths [list $left [expr {$macro_bottom_top - $mouth_depth}] $right $macro_bottom_top]
    lappend mouths [list $left $macro_top_bottom $right [expr {$macro_top_bottom + $mouth_depth}]]
}
foreach box $mouths {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
}

# TAPS
# The halo keeps rows off the macro edges; every row piece left is at least 14 um wide and gets taps.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x 2.0 -halo_width_y 2.72 -row_min_width 14.0

# PINS
set west_ports {chip_valid chip_ready chip_data[*] chip_last}
set north_ports {tap_valid tap_ready tap_data[*] tap_last}
set east_upper_ports {sym_valid sym_ready sym_i[*] sym_code[*]}
set east_lower_ports {sym_q[*] sym_index[*] sym_last}
set south_apb_inputs {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
set south_apb_outputs {apb_prdata[*] apb_pready apb_pslverr}
set south_control {core_rst_n apb_clk apb_rst_n test_mode scan_en scan_in[*] scan_out[*]}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lmap port [get_ports $pattern] {get_full_name $port}]
        if {![llength $matched]} { error "no port matches $pattern" }
        lappend names {*}$matched
    }
    return $names
}

set middle_left [expr {[lindex $column_x 1] + $macro_width}]
set middle_right [lindex $column_x 2]
set lower_channel [list $macro_bottom_top [lindex $row_y 1]]
set upper_channel [list [expr {[lindex $row_y 1] + $macro_height}] $macro_top_bottom]
set pair_west [list [expr {[lindex $column_x 0] + $macro_width}] [lindex $column_x 1]]
set pair_east [list [expr {[lindex $column_x 2] + $macro_width}] [lindex $column_x 3]]
proc span {edge range} { format "%s:%.2f-%.2f" $edge [lindex $range 0] [lindex $range 1] }

set_io_pin_constraint -pin_names [port_names $west_ports] -region left:*
set_io_pin_constraint -pin_names [port_names $north_ports] -region [span top [list $middle_left $middle_right]]
set_io_pin_constraint -pin_names [port_names $east_upper_ports] -region [span right $upper_channel]
set_io_pin_constraint -pin_names [port_names $east_lower_ports] -region [span right $lower_channel]
set_io_pin_constraint -pin_names [port_names $south_apb_inputs] -region [span bottom $pair_west]
set_io_pin_constraint -pin_names [port_names $south_apb_outputs] -region [span bottom $pair_east]
set_io_pin_constraint -pin_names [port_names $south_control] -region [span bottom [list $middle_left $middle_right]]

# The clock enters at the south mouth of the middle channel, under the central logic.
place_pin -pin_name core_clk -layer met2 -location [list [snap [expr {($middle_left + $middle_right) / 2}] $site_width] 0.5] \
    -force_to_die_boundary
place_pins -hor_layers met3 -ver_layers met2 -min_distance 0.92

# SCAN CELLS
source flow/scan.tcl
scan_swap

save_stage floorplan
