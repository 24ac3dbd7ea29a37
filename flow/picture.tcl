read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
read_def $::env(BUILD)/place/$::env(DESIGN_TOP).def

save_image -width 1600 $::env(BUILD)/place/layout.png
