source eco/common.tcl
load_eco $::env(ECO_START) $::env(FUNC_SDC)
set reports $::env(ECO_STAGE)
file mkdir $reports
set block [ord::get_db_block]
source $::env(ECO_CONES)
set log [open $reports/logic_edits.log w]

proc note {text} {
    puts $::log $text
    puts $text
}

proc is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK GATE_N}} { return 1 }
    }
    return 0
}

proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { return "NULL" }
    return $net
}

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# The fill goes here and comes back at the end of the ECO. The names of all other cells are kept for
# the later stages, which must leave them in size and place.
remove_fillers
set places [cell_places]
set channel [open $reports/start_cells.txt w]
puts $channel [join [lsort [dict keys $places]] \n]
close $channel

# LEAVES
# A port's net is followed through the input buffers that the flow put on it, so that the new
# gates load the buffered net and the port keeps its single buffer.
set leaf_nets [dict create]
foreach leaf [dict get $edit leaves] {
    set kind [dict get $leaf kind]
    set name [dict get $leaf name]
    switch $kind {
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { error "no port $name" }
            set net [$bterm getNet]
            while {1} {
                set sinks {}
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} { lappend sinks $iterm }
                }
                if {[llength $sinks] != 1} break
                set buffer [[lindex $sinks 0] getInst]
                if {![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$buffer getMaster] getName]]} break
                set net [[$buffer findITerm X] getNet]
            }
        }
        register - macro - cell {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "no instance $name in the database" }
            set pin [dict get $leaf pin]
            if {$kind eq "macro"} { set pin "$pin\[[dict get $leaf bit]\]" }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "no pin $name/$pin" }
            set net [$iterm getNet]
        }
        default { error "unknown leaf kind $kind" }
    }
    if {$net eq "NULL"} { error "leaf $kind $name has no net" }
    dict set leaf_nets [dict get $leaf net] $net
    note "leaf $kind $name -> net [$net getName]"
}

# OLD CONES
# The gates behind each root pin, back to registers, macros and ports. Only these may be swept.
set roots {}
set old_cone [dict create]
foreach root [dict get $edit roots] {
    set inst [$block findInst [dict get $root instance]]
    if {$inst eq "NULL"} { error "no root instance [dict get $root instance]" }
    set iterm [$inst findITerm [dict get $root pin]]
    set net [signal_net $iterm]
    if {$net eq "NULL"} { error "root [dict get $root instance]/[dict get $root pin] has no net" }
    lappend roots [list $iterm $net [dict get $root net]]
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set gate [$driver getInst]
            if {[dict exists $old_cone [$gate getName]] || [is_register $gate]} continue
            dict set old_cone [$gate getName] 1
            foreach input [$gate getITerms] {
                if {[$input isInputSignal] && [signal_net $input] ne "NULL"} { lappend pending [$input getNet] }
            }
        }
    }
}
note "old cone gates: [dict size $old_cone]"

# NEW GATES AND NETS
set touched [dict create]
set new_nets [dict create]
foreach entry [dict get $edit nets] {
    set name [dict get $entry name]
    if {[$block findNet $name] ne "NULL"} { error "net $name exists already" }
    dict set new_nets $name [odb::dbNet_create $block $name]
}
proc edit_net {key} {
    if {[dict exists $::new_nets $key]} { return [dict get $::new_nets $key] }
    return [dict get $::leaf_nets $key]
}
set new_insts {}
foreach cell [dict get $edit cells] {
    set master [[ord::get_db] findMaster [dict get $cell master]]
    if {$master eq "NULL"} { error "no master [dict get $cell master]" }
    set inst [odb::dbInst_create $block $master [dict get $cell name]]
    lappend new_insts $inst
    dict for {pin key} [dict get $cell pins] {
        set net [edit_net $key]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
}
note "gates added: [llength $new_insts]"

# ROOTS
foreach root $roots {
    lassign $root iterm old_net key
    set net [edit_net $key]
    $iterm disconnect
    $iterm connect $net
    dict set touched [$old_net getName] 1
    dict set touched [$net getName] 1
    note "root [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: [$old_net getName] -> [$net getName]"
}

# SWEEP
# A gate of an old cone that now drives nothing is removed, and so on back through its inputs.
set removed {}
set changed 1
while {$changed} {
    set changed 0
    foreach name [dict keys $old_cone] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [signal_net $iterm] ne "NULL" && [loads [$iterm getNet]] > 0} { set used 1 }
        }
        if {$used} continue
        foreach iterm [$inst getITerms] {
            set net [signal_net $iterm]
            if {$net ne "NULL"} { dict set touched [$net getName] 1 }
        }
        lappend removed "$name [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
        set changed 1
    }
}
note "gates removed: [llength $removed]"
foreach line $removed { note "  removed $line" }

# Nets left with no pin go; every other touched net is routed again. It loses its wires, unless
# eco_keep_wires is set: then a net of the start layout keeps them, and the route goes on from what is
# left of them, so that the trunk of a long net stays where it was and only its ends near the edit
# are drawn anew. The route stage reads the list of these nets.
set rerouted {}
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        note "  net removed $name"
        odb::dbNet_destroy $net
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && !$::eco_keep_wires} { odb::dbWire_destroy $wire }
    lappend rerouted $name
}
note "nets to route: [llength $rerouted]"
set channel [open $reports/nets_to_route.txt w]
puts $channel [join $rerouted \n]
close $channel
foreach name $rerouted { note "  route $name" }

# PLACEMENT
read_start_cells $reports/start_cells.txt
# Each new gate starts at the mean place of the cells it connects to, found by a few rounds of
# averaging, and is then legalized with every other cell locked.
set place [dict create]
foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach root $roots {
        lassign [[[lindex $root 0] getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    dict set place [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [signal_net $iterm]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $place [$neighbour getName]]} {
                    lassign [dict get $place [$neighbour getName]] x y
                } else {
                    lassign [$neighbour getLocation] x y
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set place [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}
foreach inst $new_insts {
    lassign [dict get $place [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

place_new_cells $places
set distance 0
foreach inst $new_insts {
    lassign [dict get $place [$inst getName]] x y
    lassign [$inst getLocation] px py
    set distance [expr {max($distance, abs($px - $x) + abs($py - $y))}]
    note "  placed [$inst getName] [[$inst getMaster] getName] [expr {$px / 1000.0}] [expr {$py / 1000.0}]"
}
note "legalization moved a new gate up to [expr {$distance / 1000.0}] um"
global_connect
check_placement

set channel [open $reports/figures.txt w]
puts $channel "registers [llength [dict get $edit registers]]"
puts $channel "gates_added [llength $new_insts]"
puts $channel "gates_removed [llength $removed]"
puts $channel "nets_to_route [llength $rerouted]"
close $channel
close $log
release_start_cells
write_db $reports/$design.odb
write_def $reports/$design.def
