# 1.2 CLOCK TREE
# Release 1.3 rebuilds 1.2's clock tree cell for cell, so that the chip sees 1.2's insertion delays.
# The placement stage reserves the tree cells at their 1.2 places, and the clock-tree stage connects
# them as the 1.2 final DEF does. A 1.2 sink joins its 1.2 net only where its clock comes from the same
# root in both netlists. Synthesis names its own clock gates by number, so those names are never matched.

# Tree cells are the buffers of the clock tree and of the clock splits, with their place and orientation.
proc read_tree_cells {def_file} {
    set cells [dict create]
    set channel [open $def_file]
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
        if {[string match "END COMPONENTS*" $line]} break
        if {!$inside} continue
        if {[regexp {^\s*- ((clkbuf_|clock_split)\S*) (sky130_fd_sc_hd__clk\S+) (?:\+ SOURCE \S+ )?\+ PLACED \( (\d+) (\d+) \) (\S+)} $line -> name prefix master x y orient]} {
            dict set cells $name [list $master $x $y $orient]
        }
    }
    close $channel
    return $cells
}

# Each clock net as its list of connections, an instance and pin or PIN and a port.
proc read_clock_nets {def_file} {
    set nets [dict create]
    set channel [open $def_file]
    set inside 0
    set statement ""
    while {[gets $channel line] >= 0} {
        if {[string match "NETS *" $line]} { set inside 1; continue }
        if {[string match "END NETS*" $line]} break
        if {!$inside} continue
        if {[regexp {^\s*- } $line]} { set statement $line } elseif {$statement ne ""} { append statement " " $line }
        if {$statement eq "" || ![regexp {;\s*$} $line]} continue
        if {[string match "*+ USE CLOCK*" $statement]} {
            set head [lindex [split $statement "+"] 0]
            regexp {^\s*- (\S+)} $head -> name
            set pins {}
            foreach {match inst pin} [regexp -all -inline {\( (\S+) (\S+) \)} $head] { lappend pins $inst $pin }
            dict set nets $name $pins
        }
        set statement ""
    }
    close $channel
    return $nets
}

# The root rule of 1.2, its name and its width and spacing on each layer, and the nets that carry it.
proc read_root_rule {def_file} {
    set layers {}
    set rule ""
    set nets {}
    set channel [open $def_file]
    set section ""
    set statement ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^(NONDEFAULTRULES|NETS) } $line -> section]} continue
        if {[string match "END *" $line]} { set section ""; continue }
        if {$section eq "NONDEFAULTRULES"} {
            regexp {^\s*- (\S+)} $line -> rule
            if {[regexp {\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)} $line -> layer width spacing]} { lappend layers $layer $width $spacing }
        } elseif {$section eq "NETS" && [regexp {^\s*- (\S+) .*NONDEFAULTRULE (\S+)} $line -> net net_rule]} {
            if {$net_rule ne $rule} { error "net $net carries rule $net_rule, not $rule" }
            lappend nets $net
        }
    }
    close $channel
    return [list $rule $layers $nets]
}

proc tree_output {inst} {
    return [$inst findITerm [expr {[string match *clkinv* [[$inst getMaster] getName]] ? "Y" : "X"}]]
}

proc unescaped {name} { return [string map {\\ {}} $name] }

proc find_instance {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [unescaped $name]] }
    return $inst
}

# RESERVE
# Called before global placement, so that the placer leaves the tree's sites free.
proc reserve_clock_tree {def_file} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set reserved {}
    dict for {name cell} [read_tree_cells $def_file] {
        lassign $cell master_name x y orient
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "tree cell $name: no master $master_name" }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        lappend reserved $inst
    }
    puts "1.2 tree cells reserved: [llength $reserved]"
    if {[llength $reserved] < 1000} { error "only [llength $reserved] tree cells in $def_file" }
    return $reserved
}

# CONNECT
# Called in place of tree synthesis, on the placed database whose tree cells were reserved.
proc connect_clock_tree {def_file} {
    set block [ord::get_db_block]
    set tree [read_tree_cells $def_file]
    set nets [read_clock_nets $def_file]

    # DEF STRUCTURE
    set driver [dict create]
    set input_net [dict create]
    dict for {name pins} $nets {
        foreach {inst pin} $pins {
            if {$inst eq "PIN"} {
                dict set driver $name "PIN [unescaped $pin]"
            } elseif {[dict exists $tree $inst]} {
                if {$pin in {X Y}} { dict set driver $name $inst } else { dict set input_net $inst $name }
            } else {
                set lp_inst [find_instance $block $inst]
                if {[string match {clockgate$*} $inst] && $pin eq "GCLK"} {
                    dict set driver $name "[unescaped $inst]/$pin"
                } elseif {$lp_inst ne "NULL" && [[[$lp_inst findITerm $pin] getMTerm] getIoType] eq "OUTPUT"} {
                    dict set driver $name "[unescaped $inst]/$pin"
                }
            }
        }
        if {![dict exists $driver $name]} { error "1.2 clock net $name has no driver in 1.3" }
    }
    set root [dict create]
    dict for {name pins} $nets {
        set net $name
        while {[dict exists $tree [dict get $driver $net]]} { set net [dict get $input_net [dict get $driver $net]] }
        dict set root $name [dict get $driver $net]
    }

    # NETS OF 1.3
    # A net below a tree cell is made anew. A root net is the one that the port, gate or mux already
    # drives. Subtrees of the numbered synthesis gates are left out.
    set lp_net [dict create]
    set skipped_nets 0
    dict for {name pins} $nets {
        if {[string match {clockgate$*} [dict get $root $name]]} { incr skipped_nets; continue }
        set source [dict get $driver $name]
        if {[dict exists $tree $source]} {
            set net [odb::dbNet_create $block [unescaped $name]]
            if {$net eq "NULL"} { error "net $name exists already" }
            $net setSigType CLOCK
            [tree_output [find_instance $block $source]] connect $net
        } elseif {[string match "PIN *" $source]} {
            set net [[$block findBTerm [lindex $source 1]] getNet]
        } else {
            set net [[[find_instance $block [file dirname $source]] findITerm [file tail $source]] getNet]
        }
        if {$net eq "NULL"} { error "no 1.3 net for 1.2 clock net $name from $source" }
        dict set lp_net $name $net
    }

    # ROOT RULE
    lassign [read_root_rule $def_file] rule_name rule_layers rule_nets
    set rule [odb::dbTechNonDefaultRule_create $block $rule_name]
    foreach {layer width spacing} $rule_layers {
        set layer_rule [odb::dbTechLayerRule_create $rule [[ord::get_db_tech] findLayer $layer]]
        $layer_rule setWidth $width
        $layer_rule setSpacing $spacing
    }
    # 1.3's clock wires run through denser neighbours than 1.2's, and the rule goes on further trunk
    # nets, which lp/settings.tcl names, to bring the insertion back to 1.2's.
    dict for {name pins} $nets {
        if {![dict exists $lp_net $name] || $name in $rule_nets} continue
        set chosen 0
        foreach pattern $::lp_tree_rule_nets { if {[string match $pattern $name]} { set chosen 1 } }
        foreach pattern $::lp_tree_rule_skipped { if {[string match $pattern $name]} { set chosen 0 } }
        if {$chosen} { lappend rule_nets $name }
    }
    foreach name $rule_nets { [dict get $lp_net $name] setNonDefaultRule $rule }
    puts "root rule $rule_name on [llength $rule_nets] nets"

    # SINKS
    set matched 0
    set other_root 0
    set missing 0
    set macro_leaf [dict create]
    dict for {name pins} $nets {
        if {![dict exists $lp_net $name]} continue
        set net [dict get $lp_net $name]
        foreach {inst pin} $pins {
            if {$inst eq "PIN" || [dict get $driver $name] eq $inst || [dict get $driver $name] eq "[unescaped $inst]/$pin"} continue
            if {[dict exists $tree $inst]} {
                [[find_instance $block $inst] findITerm $pin] connect $net
                continue
            }
            set lp_inst [find_instance $block $inst]
            if {$lp_inst eq "NULL"} { incr missing; continue }
            if {[[$lp_inst getMaster] isBlock]} { dict set macro_leaf [$lp_inst getName] $name; continue }
            if {[string match {clockgate$*} [$lp_inst getName]]} { incr other_root; continue }
            set iterm [$lp_inst findITerm $pin]
            set old_net [$iterm getNet]
            if {$old_net eq "NULL"} { incr other_root; continue }
            set old_driver [$old_net getFirstOutput]
            set old_root [expr {$old_driver ne "NULL" ? "[unescaped [[$old_driver getInst] getName]]/[[$old_driver getMTerm] getName]" \
                : "PIN [[lindex [$old_net getBTerms] 0] getName]"}]
            if {$old_root ne [dict get $root $name]} { incr other_root; continue }
            $iterm disconnect
            $iterm connect $net
            incr matched
        }
    }

    # MACRO GATES
    # A macro gate joins the net that feeds its macro's 1.2 leaf, before dead cells go, because that
    # leaf may have held its macro alone.
    set joined_macro_gates 0
    foreach macro_inst [$block getInsts] {
        if {![[$macro_inst getMaster] isBlock]} continue
        set gate [[[[$macro_inst findITerm clk0] getNet] getFirstOutput] getInst]
        if {![string match *sdlclkp* [[$gate getMaster] getName]]} { error "clk0 of [$macro_inst getName] does not come from a clock gate" }
        if {![dict exists $macro_leaf [$macro_inst getName]]} { error "macro [$macro_inst getName] has no 1.2 leaf" }
        set leaf [dict get $macro_leaf [$macro_inst getName]]
        if {![dict exists $tree [dict get $driver $leaf]]} { error "macro [$macro_inst getName] sat on root net $leaf in 1.2" }
        set iterm [$gate findITerm CLK]
        $iterm disconnect
        $iterm connect [dict get $lp_net [dict get $input_net [dict get $driver $leaf]]]
        incr joined_macro_gates
    }

    # DEAD TREE CELLS
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach name [dict keys $tree] {
            set inst [find_instance $block $name]
            if {$inst eq "NULL"} continue
            set net [[tree_output $inst] getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
            set changed 1
        }
    }

    # LEAVES
    # A leaf net is one that a tree cell drives and that holds a sink.
    set leaves {}
    foreach name [dict keys $tree] {
        set inst [find_instance $block $name]
        if {$inst eq "NULL"} continue
        set net [[tree_output $inst] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [dict exists $tree [[$iterm getInst] getName]]} continue
            lappend leaves $net
            break
        }
    }

    # SINKS WITHOUT A 1.2 PLACE IN THE TREE
    # A register joins the nearest leaf of its root. A gate of synthesis joins the net two levels above
    # its nearest leaf, because its register group gets a buffer of its own below the gate.
    set joined_registers 0
    set joined_gates 0
    foreach root_name [lsort -unique [dict values $root]] {
        if {[string match {clockgate$*} $root_name]} continue
        if {[string match "PIN *" $root_name]} {
            set root_net [[$block findBTerm [lindex $root_name 1]] getNet]
        } else {
            set root_net [[[find_instance $block [file dirname $root_name]] findITerm [file tail $root_name]] getNet]
        }
        set subtree {}
        set pending [list $root_net]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || ![dict exists $tree [$inst getName]]} continue
                set next [[tree_output $inst] getNet]
                lappend subtree $next
                lappend pending $next
            }
        }
        set root_leaves {}
        foreach net $subtree { if {$net in $leaves} { lappend root_leaves $net } }
        if {![llength $root_leaves]} continue
        foreach iterm [$root_net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [dict exists $tree [$inst getName]]} continue
            lassign [$inst getLocation] x y
            set best ""
            set best_distance 0
            foreach net $root_leaves {
                lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$best eq "" || $distance < $best_distance} { set best $net; set best_distance $distance }
            }
            if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
                foreach level {1 2} {
                    set above [[[[$best getFirstOutput] getInst] findITerm A] getNet]
                    if {[$above getFirstOutput] eq "NULL" || ![dict exists $tree [[[$above getFirstOutput] getInst] getName]]} break
                    set best $above
                }
                incr joined_gates
            } else {
                incr joined_registers
            }
            $iterm disconnect
            $iterm connect $best
        }
    }

    set summary "tree cells [expr {[dict size $tree] - $removed}] of [dict size $tree], sinks on their 1.2 nets $matched,\
        with another root $other_root, not in 1.3 $missing, registers joined $joined_registers, gates joined $joined_gates,\
        macro gates joined $joined_macro_gates, 1.2 nets of numbered gates left out $skipped_nets"
    puts "1.2 clock tree: $summary"
    if {$joined_macro_gates != 10} { error "$joined_macro_gates macro gates joined, not 10" }
    return [list matched $matched other_root $other_root missing $missing joined_registers $joined_registers \
        joined_gates $joined_gates removed $removed]
}
