source flow/setup.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO TURNED
# The lower-left corner is set again, because a new orientation alone turns the macro about its
# origin and would move it out of its slot.
set wrapper $::env(FAULT_MACRO)
set found [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] "^[string map {. \\.} $wrapper]\\\\?.u_macro\$"]
if {[llength $found] != 1} { error "$wrapper matches [llength $found] macros" }
set inst [$block findInst [lindex $found 0]]
set status [$inst getPlacementStatus]
set corner [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
set before [$inst getOrient]
$inst setPlacementStatus PLACED
$inst setOrient $::env(FAULT_ORIENT)
$inst setLocation {*}$corner
$inst setPlacementStatus $status
puts "turned $wrapper from $before to [$inst getOrient] at ([$inst getLocation])"

# PINS SWAPPED
# The two pins must be neighbours on the west edge, so that the swap changes the order and nothing else.
set die [$block getDieArea]
set pins {}
foreach name $::env(FAULT_PINS) {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} { error "$name is not a port with one pin" }
    set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$shape xMin] != [$die xMin]} { error "$name is not on the west edge" }
    lappend pins [list $name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}
if {[llength $pins] != 2} { error "FAULT_PINS names [llength $pins] pins, not 2" }
lassign [lsort -integer -index 3 $pins] low high
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[$shape xMin] == [$die xMin] && [$shape yMin] > [lindex $low 3] && [$shape yMin] < [lindex $high 3]} {
                error "[$bterm getName] stands between [lindex $low 0] and [lindex $high 0]"
            }
        }
    }
}

# Each pin is drawn again, on its own layer, in the other's box.
set tech [ord::get_db_tech]
foreach {pin other} [list $low $high $high $low] {
    set bterm [$block findBTerm [lindex $pin 0]]
    set old [lindex [$bterm getBPins] 0]
    set status [$old getPlacementStatus]
    odb::dbBPin_destroy $old
    set new [odb::dbBPin_create $bterm]
    odb::dbBox_create $new [$tech findLayer [lindex $pin 1]] {*}[lrange $other 2 5]
    $new setPlacementStatus $status
}
foreach pin [list $low $high] {
    set name [lindex $pin 0]
    set shape [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    puts [format "moved %s from %.3f to %.3f um" $name [expr {[lindex $pin 3] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}]]
}

write_db $::env(FAULT_DB)
