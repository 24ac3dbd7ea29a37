source eco/common.tcl
load_eco $::env(METAL_START) $::env(FUNC_SDC)
set reports $::env(METAL_STAGE)
file mkdir $reports
set block [ord::get_db_block]
source $::env(METAL_EDITS)
set log [open $reports/edits.log w]

proc note {text} {
    puts $::log $text
    puts $text
}

# Every cell keeps its master and place; the checks at the end compare against this.
set places [cell_places]
set channel [open $reports/start_cells.txt w]
puts $channel [join [lsort [dict keys $places]] \n]
close $channel

# LEAVES
set nets [dict create]
foreach leaf [dict get $edit leaves] {
    set name [dict get $leaf name]
    switch [dict get $leaf kind] {
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "no net $name in the database" }
        }
        data {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "no instance $name in the database" }
            set net [[$inst findITerm [dict get $leaf pin]] getNet]
            if {$net eq "NULL"} { error "$name/[dict get $leaf pin] has no net" }
        }
        default { error "unknown leaf kind [dict get $leaf kind]" }
    }
    dict set nets [dict get $leaf net] $net
    note "leaf [dict get $leaf net]: net [$net getName]"
}

# NEW NETS
foreach entry [concat [dict get $edit nets] [lmap root [dict get $edit roots] { dict create name [dict get $root net] }]] {
    set name [dict get $entry name]
    if {[$block findNet $name] ne "NULL"} { error "net $name exists already" }
    dict set nets $name [odb::dbNet_create $block $name]
}

# Tie nets are dont_touch in the start database as well; each keeps its flag over the edit.
proc reconnect {iterm net} {
    set old [$iterm getNet]
    set held {}
    foreach each [list $old $net] {
        if {$each ne "NULL"} {
            lappend held $each [$each isDoNotTouch]
            $each setDoNotTouch 0
        }
    }
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    foreach {each flag} $held { $each setDoNotTouch $flag }
    return $old
}

# SPARE GATES
# A spare is taken only while every input is on its group's tie nets and its output drives nothing.
set touched [dict create]
foreach cell [dict get $edit cells] {
    set inst [$block findInst [dict get $cell spare]]
    if {$inst eq "NULL"} { error "no spare [dict get $cell spare]" }
    if {[[$inst getMaster] getName] ne [dict get $cell master]} {
        error "[dict get $cell spare] is a [[$inst getMaster] getName], not a [dict get $cell master]"
    }
    set group [lindex [split [dict get $cell spare] _] 1]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} { error "spare [dict get $cell spare] drives [$net getName] already" }
        if {[$net getName] ni [list spare_${group}_low spare_${group}_high]} {
            error "spare [dict get $cell spare] input [[$iterm getMTerm] getName] is on [$net getName]"
        }
    }
    # Spares are dont_touch in the start database, so that no repair sizes them; they stay so.
    $inst setDoNotTouch 0
    dict for {pin key} [dict get $cell pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "no pin [dict get $cell spare]/$pin" }
        if {[dict exists $nets $key]} {
            set net [dict get $nets $key]
        } else {
            set net [$block findNet $key]
            if {$net eq "NULL" || $key ni [list spare_${group}_low spare_${group}_high]} { error "no tie net $key in group $group" }
        }
        if {[$iterm getNet] eq $net} continue
        set old [reconnect $iterm $net]
        if {$old ne "NULL"} { dict set touched [$old getName] 1 }
        dict set touched [$net getName] 1
    }
    $inst setDoNotTouch 1
    note "spare [dict get $cell spare] ([dict get $cell form]): [join [lmap {pin key} [dict get $cell pins] { format %s=%s $pin [[[$inst findITerm $pin] getNet] getName] }]]"
}

# DATA PINS
foreach root [dict get $edit roots] {
    set inst [$block findInst [dict get $root instance]]
    if {$inst eq "NULL"} { error "no register [dict get $root instance]" }
    set iterm [$inst findITerm [dict get $root pin]]
    set net [dict get $nets [dict get $root net]]
    set old [reconnect $iterm $net]
    dict set touched [$old getName] 1
    dict set touched [$net getName] 1
    note "data pin [dict get $root instance]/[dict get $root pin]: [$old getName] -> [$net getName]"
}

# No touched net is left without a driver or without a load, and every input of a touched cell is
# driven, so nothing floats and no gate is left to drive nothing.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers 0
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] eq "NULL"} {
                error "input [[$iterm getInst] getName]/[[$input getMTerm] getName] is left open"
            }
        }
    }
    if {$drivers != 1 || $loads == 0} { error "net $name has $drivers drivers and $loads loads" }
}

# Every net whose pins changed loses its wires and is routed again.
set rerouted {}
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $name
}
note "nets to route: [llength $rerouted]"
foreach name $rerouted { note "  route $name" }

# No cell may have been added, removed, resized or moved.
set now [cell_places]
if {[dict size $now] != [dict size $places]} { error "the cell count changed from [dict size $places] to [dict size $now]" }
dict for {name place} $places {
    if {![dict exists $now $name] || [dict get $now $name] ne $place} { error "cell $name changed" }
}

set channel [open $reports/figures.txt w]
puts $channel "registers [llength [dict get $edit registers]]"
puts $channel "spares_used [llength [dict get $edit cells]]"
puts $channel "nets_to_route [llength $rerouted]"
close $channel
close $log
write_db $reports/$design.odb
