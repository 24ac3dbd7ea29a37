source flow/setup.tcl
source square/settings.tcl
load_stage floorplan $::env(FUNC_SDC)

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MACRO SUPPLY BANDS
# The grid of 1.2 drawn again for the square: its layers, widths, pitches and macro straps.
# Turned a quarter, the macro's upright met4 supply pins become horizontal bands near its top and
# bottom edges, parallel to met5. A met5 strap must lie on each band, so the band heights are read
# from the macro's own pins and the turned north row gets its four straps. An upright macro keeps its
# bands vertical, and every met5 strap of the core grid crosses them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set master [[ord::get_db] findMaster $macro_master]
set master_width [expr {[$master getWidth] / double($dbu)}]

set bands {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [expr {[$mterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "met4"} continue
            if {[$box getDY] < [$box getDX]} continue
            lappend bands [list $net [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        }
    }
}
if {[llength $bands] != 4} { error "expected four met4 supply bands on $macro_master, found [llength $bands]" }

# The bands lie symmetric about the macro's middle, so every quarter turn puts them at the same
# heights above the macro's lower edge.
set band_offsets {}
foreach band $bands {
    lassign $band net low high
    dict set band_offsets [format %.3f [expr {($low + $high) / 2}]] $net
}
dict for {offset net} $band_offsets {
    set mirror [format %.3f [expr {$master_width - $offset}]]
    if {![dict exists $band_offsets $mirror] || [dict get $band_offsets $mirror] ne $net} {
        error "supply band of $net at $offset um has no mirror image"
    }
}

# Neighbouring bands of the two nets make one strap pair, given by its lower centre line, the net
# that comes first and the gap between the straps.
set strap_width 1.6
set band_pairs {}
set sorted [lsort -real -stride 2 -index 0 $band_offsets]
foreach {low low_net high high_net} $sorted {
    if {$low_net eq $high_net} { error "supply bands at $low and $high um are both $low_net" }
    lappend band_pairs [list $low [expr {$low_net eq "VDD" ? "POWER" : "GROUND"}] [expr {$high - $low - $strap_width}]]
}

set band_straps {}
set turned 0
set upright 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    if {[$inst getOrient] in {R0 R180 MX MY}} { incr upright; continue }
    if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} { error "[$inst getName] has orientation [$inst getOrient]" }
    incr turned
    set bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
    foreach pair $band_pairs {
        lassign $pair offset first gap
        dict set band_straps [format %.3f [expr {$bottom + $offset}]] [list $first $gap]
    }
}

puts "macros turned: $turned, upright: $upright, band straps: [dict size $band_straps]"
if {$turned + $upright != 10} { error "[expr {$turned + $upright}] macros, not 10" }

# CORE GRID
# met1 rails on the rows, met4 straps up the channels and met5 strap pairs across the core. Every
# met5 strap is laid as a pair, because pdngen keeps only the first net of single-net straps on a
# layer. The offset is the centre line of the first strap, and the regular pairs give way near a band.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57

set strap_pitch 27.2
set straps $band_straps
for {set y [expr {$core_bottom + 13.6}]} {$y < $core_top - $strap_pitch / 2} {set y [expr {$y + $strap_pitch}]} {
    set clear 1
    foreach taken [dict keys $band_straps] { if {abs($taken - $y) < 8.0 || abs($taken - $y - $strap_pitch / 2) < 8.0} { set clear 0 } }
    if {$clear} { dict set straps [format %.3f $y] [list POWER [expr {$strap_pitch / 2 - $strap_width}]] }
}
dict for {y pair} $straps {
    lassign $pair first gap
    add_pdn_stripe -grid core -layer met5 -width $strap_width -spacing $gap -starts_with $first \
        -number_of_straps 1 -pitch $strap_pitch -offset [expr {$y - $core_bottom}]
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRID
# The core's band straps run over the macros, which block met1 to met4 only, and this grid drops
# met4 to met5 vias where they cover the bands.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master -halo 0.0 -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen
foreach net {VDD VSS} { check_power_grid -net $net }

save_stage grid
