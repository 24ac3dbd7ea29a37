# ENDPOINT TABLES
# One line for the worst path to every endpoint: endpoint, startpoint, slack, the arrivals at the
# startpoint pin and at the endpoint in ns, and the instances along the data path. A section closes
# with its line count, so a cut file is seen as such.
proc write_endpoints {channel section delay corner} {
    set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    puts $channel "section $section $delay $corner"
    set count 0
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
        set cells {}
        set points [get_property $end points]
        set launch [get_property [lindex $points 0] arrival]
        set arrival [get_property [lindex $points end] arrival]
        foreach point $points {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} continue
            set cell [get_full_name [$pin instance]]
            if {[lindex $cells end] ne $cell} { lappend cells $cell }
        }
        puts $channel [join [list path [get_full_name [get_property $end endpoint]] \
            [get_full_name [get_property $end startpoint]] [format %.5f $slack] \
            [format %.5f $launch] [format %.5f $arrival] {*}$cells] "\t"]
        incr count
    }
    puts $channel "end $section $count"
    puts "$section: $count endpoints"
}

# INSTANCES
# Master, clock driver and a checksum of the pins on the output nets of every instance, so that paths
# through cells added, resized or given other loads after this database can be told apart. A buffer
# that a later repair puts in front of a far load leaves the path's cells as they were but speeds up
# its launch, and only the checksum shows it.
proc write_instances {channel section} {
    puts $channel "section $section"
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set driver -
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set name [[$iterm getMTerm] getName]
            if {$name in {CLK clk0}} {
                set output [$net getFirstOutput]
                if {$output ne "NULL"} { set driver [[$output getInst] getName] }
            }
            if {![$iterm isOutputSignal]} continue
            foreach other [$net getITerms] { lappend pins [[$other getInst] getName]/[[$other getMTerm] getName] }
            foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
        }
        set loads [format %08x [zlib crc32 [string map {\\ ""} [join [lsort $pins] " "]]]]
        puts $channel [join [list instance [$inst getName] [[$inst getMaster] getName] $driver $loads] "\t"]
        incr count
    }
    puts $channel "end $section $count"
}
