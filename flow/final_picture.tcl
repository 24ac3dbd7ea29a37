read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
read_def $::env(BUILD)/final/$::env(DESIGN_TOP).def

gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 1600 $::env(BUILD)/final/layout.png
save_image -width 640 $::env(BUILD)/final/layout_small.png
