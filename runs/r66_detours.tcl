# Lists the signal nets of a routed database whose wire is over three times the half-perimeter
# of their cells' origins plus 300 um (record R66). Usage: DB=build/FOLDER/STAGE/prattle_sic.odb, then
# run with the place-and-route tool; each such net prints one line starting with DET.
read_db $::env(DB)
set block [ord::get_db_block]
foreach n [$block getNets] {
  if {[$n getSigType] ne "SIGNAL"} continue
  set w [$n getWire]; if {$w eq "NULL"} continue
  set len [expr {[$w getLength]/1000.0}]
  set xs {}; set ys {}; set names {}
  foreach it [$n getITerms] { set inst [$it getInst]; set l [$inst getLocation]; lappend xs [expr [lindex $l 0]/1000] ; lappend ys [expr [lindex $l 1]/1000]; lappend names [[$inst getMaster] getName] }
  if {[llength $xs] < 2} continue
  set hp [expr {([tcl::mathfunc::max {*}$xs]-[tcl::mathfunc::min {*}$xs]+[tcl::mathfunc::max {*}$ys]-[tcl::mathfunc::min {*}$ys])}]
  if {$len > 3*$hp + 300} {
    set bb [$w getBBox]
    puts "DET [$n getName] len $len hp $hp pins x [tcl::mathfunc::min {*}$xs]-[tcl::mathfunc::max {*}$xs] y [tcl::mathfunc::min {*}$ys]-[tcl::mathfunc::max {*}$ys] wirebox [expr [$bb xMin]/1000]-[expr [$bb xMax]/1000] , [expr [$bb yMin]/1000]-[expr [$bb yMax]/1000] masters [lsort -unique $names]"
  }
}
