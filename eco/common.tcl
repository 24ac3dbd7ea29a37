source flow/setup.tcl
set ::clock_tree_built 1

# SETTINGS
# ECO_SETTINGS names a file of settings for one ECO; without it each setting is that of the 1.0 ECO.
# eco_keep_wires: the nets that the logic stage touches keep their wires (logic.tcl, route.tcl).
# eco_local_antennas: the antenna repair on global routes works on the ECO's nets alone.
set ::eco_keep_wires 0
set ::eco_local_antennas 0
if {[info exists ::env(ECO_SETTINGS)]} { source $::env(ECO_SETTINGS) }

# LOAD, WITH THE SETTINGS OF THE 1.0 ECO
proc load_eco {odb sdc} {
    read_db $odb
    read_sdc $sdc
    source flow/wire_rc.tcl
    set_routing_layers -signal met1-met4 -clock met1-met4
    set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlclkp_*}
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
}

# START CELLS
# Every cell of the 1.0 database is kept in size and place: it is dont_touch for the repairs, and
# LOCKED whenever the placer runs, so only cells that the ECO adds can move.
proc read_start_cells {path} {
    set ::start_cells [dict create]
    set channel [open $path]
    while {[gets $channel name] >= 0} { dict set ::start_cells $name 1 }
    close $channel
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
    }
}

proc release_start_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} { $inst setDoNotTouch 0 }
    }
}

# ANTENNAS
# The antenna repair on global routes, with the margin of the 1.0 ECO. It checks every net, and with
# its margin it can put bridges into nets far from the edit that meet the rule. With
# eco_local_antennas it works on the named nets alone: every other signal net is dont_touch for the
# call, whose -spare_given leaves such nets as they are.
proc repair_eco_antennas {names} {
    if {!$::eco_local_antennas} {
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
        return
    }
    set wanted [dict create]
    foreach name $names { dict set wanted $name 1 }
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net isDoNotTouch]} continue
        if {[dict exists $wanted [$net getName]]} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    puts "antenna repair on [dict size $wanted] nets, [llength $held] held"
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -spare_given
    foreach net $held { $net setDoNotTouch 0 }
}

# Places of every cell, to show that placement moved only new ones.
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Legalizes the cells added since places were taken, with every other cell locked, and fails if any
# start cell moved.
proc place_new_cells {places} {
    set status [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            dict set status [$inst getName] PLACED
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $status [$inst getName]]} { $inst setPlacementStatus PLACED }
    }
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $places $name] || ![dict exists $::start_cells $name]} continue
        if {[lrange [dict get $places $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            puts "MOVED $name"
            incr moved
        }
    }
    if {$moved} { error "$moved start cells moved" }
}

# Nets on cells that are new, resized or moved since places were taken.
proc changed_nets {places} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $places $name] && [dict get $places $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] 1
        }
    }
    return [dict keys $nets]
}

# DETAILED ROUTE
# Called again on what is left, up to three times, as in the 1.0 ECO.
proc route_detail {report} {
    detailed_route -output_drc $report -verbose 1
    for {set round 0} {$round < 3} {incr round} {
        set channel [open $report]
        set left [regexp -all -line {^\s*violation type} [read $channel]]
        close $channel
        puts "router violations: $left"
        if {$left == 0} break
        detailed_route -output_drc $report -verbose 1
    }
    return $left
}
