# LIBRARIES
# Setup is judged at the slow corner and hold at the fast one. The macro has only a typical view,
# so the same view stands at both corners and the constraints derate it.
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner slow $::env(MACRO_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner fast $::env(MACRO_LIB)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)

# Options that belong to the installed router alone.
source $::env(ROUTER_OPTIONS)

set design $::env(DESIGN_TOP)
set build $::env(BUILD)
set macro_master sky130_sram_1kbyte_1rw1r_32x256_8

# STAGE DATABASES
proc load_stage {stage sdc} {
    read_db $::build/$stage/$::design.odb
    read_sdc $sdc
    source $::env(PLATFORM)/setRC.tcl
}

proc save_stage {stage} {
    file mkdir $::build/$stage
    write_db $::build/$stage/$::design.odb
    write_def $::build/$stage/$::design.def
}
