include = ["signoff/prattle_sic.limits.toml", "signoff/prattle_sic.modes.toml", "signoff/prattle_sic.common.toml", "signoff/feed_points.toml"]
design = "eco/metal/design.json"

# Release 1.2, the metal-only change on the routed 1.1 database that gives ID its release code.
[files]
synth = "build/eco12/synth/prattle_sic.v"
def = "build/eco12/final/prattle_sic.def"
gds = "build/eco12/final/prattle_sic.gds"

[[rebuilt]]
committed = "signoff/feed_points.toml"
built = "build/eco12/final/feed_points.toml"

[[rebuilt]]
committed = "eco/metal/spare_cells.csv"
built = "build/eco12/final/spare_cells.csv"

[[rebuilt]]
committed = "doc/spare_cells_metal.rst"
built = "build/eco12/final/spare_cells.rst"

# Only wires and vias change: every 1.1 cell keeps its master and place, fill and spares included,
# and no clock cell or sink changes.
[frozen]
start = "build/eco11/final/prattle_sic.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The edit list reconnects 13 nets: the two cut nets and the three old data nets that gain a spare
# input, the two tie nets of group 00 that lose them, and three inner and three data nets that are
# new. The router may move neighbouring wires to fit them in, all within 150 um of a rewired cell
# (make metal-locality). As for 1.1, the bound allows six neighbours for each: 13 x 7 = 91.
[[goal]]
figure = "nets_rerouted"
max = 91

# FAULTS
# The ID read of the 1.2 bench must fail on the 1.1 RTL.
[[fault]]
name = "release_code_1_1"
build = "cp rtl/sic_apb_regs.sv build/eco12/src/rtl/sic_apb_regs.sv"
fails = "bench"
