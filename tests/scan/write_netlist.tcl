# Physical-only cells carry no logic, so the netlist leaves them out.
read_db $::env(BUILD)/final/$::env(DESIGN_TOP).odb
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|diode)_[0-9]+$} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(CHECKS_NETLIST)
