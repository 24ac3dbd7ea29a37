# Lists every instance of the database before the spares, one name a line, for the tie route that keeps
# each of them in size and place.
source flow/setup.tcl
read_db $::env(START_CELLS_FROM)
set channel [open $::env(START_CELLS).new w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { error "[$inst getName] stands in $::env(START_CELLS_FROM) before the spares" }
    puts $channel [$inst getName]
    incr count
}
close $channel
if {$count < 50000} { error "only $count instances in $::env(START_CELLS_FROM)" }
file rename -force $::env(START_CELLS).new $::env(START_CELLS)
puts "start cells: $count"
