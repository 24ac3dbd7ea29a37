# SCAN SWAP
# Every flop takes the scan form of the same size, with its enable on scan_en. Clock gates that synthesis
# inferred get their test enable from scan_en as well, so that every gate is open while shifting.
proc scan_swap {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} { error "no scan_en net" }

    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__(df[a-z]+)_([0-9]+)$} $master_name -> kind size]} continue
        set scan_master [$db findMaster sky130_fd_sc_hd__s${kind}_$size]
        if {$scan_master eq "NULL"} { error "[$inst getName] ($master_name) has no scan form" }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set connections [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
        [$scan_inst findITerm SCE] connect $scan_enable
        incr swapped
    }

    set gates 0
    foreach inst [$block getInsts] {
        if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
        set test_enable [$inst findITerm SCE]
        if {[$test_enable getNet] ne $scan_enable} {
            $test_enable disconnect
            $test_enable connect $scan_enable
            incr gates
        }
    }
    puts "scan: $swapped flops swapped, $gates inferred clock gates moved to scan_en"
}

# SCAN STITCH
# Eight chains by location: the flops are cut into eight columns of equal count, and each column is
# threaded in 40 um bands, alternating direction. A synchronizer's first stage always goes straight
# into its own second stage, so that it feeds nothing else and never ends a chain.
proc scan_stitch {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set chains 8
    set band [expr {40.0 * $dbu}]

    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && ![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
            dict set flops [$inst getName] $inst
        }
    }

    set units {}
    set followers {}
    dict for {name inst} $flops {
        if {[string first sync_stage1 $name] >= 0} {
            set second [string map {sync_stage1 sync_stage2} $name]
            if {![dict exists $flops $second]} { error "synchronizer stage $name has no second stage $second" }
            dict set followers $second 1
            lappend units [list $inst [dict get $flops $second]]
        }
    }
    dict for {name inst} $flops {
        if {[string first sync_stage1 $name] < 0 && ![dict exists $followers $name]} { lappend units [list $inst] }
    }

    set located [lmap unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        list $x $y $unit
    }]
    set located [lsort -integer -index 0 $located]
    set per_chain [expr {int(ceil([llength $located] / double($chains)))}]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set column [lrange $located [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        if {![llength $column]} { error "scan chain $chain is empty" }
        set keyed [lmap entry $column {
            lassign $entry x y unit
            set row [expr {int($y / $band)}]
            list $row [expr {$row % 2 ? -$x : $x}] $unit
        }]
        set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan ports of chain $chain are missing" }
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_$chain"]
            $scan_in connect $previous
        }
        set length 0
        foreach unit $ordered {
            foreach inst $unit {
                [$inst findITerm SCD] connect $previous
                set output [$inst findITerm Q]
                if {[$output getNet] eq "NULL"} {
                    $output connect [odb::dbNet_create $block "scan_q_[$inst getName]"]
                }
                set previous [$output getNet]
                incr length
            }
        }

        # The port is tied low in the netlist; it now takes the last flop of the chain.
        set tied [$scan_out getNet]
        $scan_out disconnect
        if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
            set tie [[lindex [$tied getITerms] 0] getInst]
            set busy 0
            foreach iterm [$tie getITerms] {
                if {[$iterm getNet] ni [list NULL $tied] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { set busy 1 }
            }
            [lindex [$tied getITerms] 0] disconnect
            odb::dbNet_destroy $tied
            if {!$busy} { odb::dbInst_destroy $tie }
        }
        $scan_out connect $previous
        puts "scan chain $chain: $length flops"
    }
}
