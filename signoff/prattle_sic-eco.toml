include = ["signoff/prattle_sic.limits.toml", "signoff/prattle_sic.modes.toml", "signoff/prattle_sic.common.toml", "signoff/feed_points.toml",
  "signoff/prattle_sic-eco.frozen.toml"]
design = "eco/design.json"

# Release 1.1, the ECO on the routed 1.0 database that makes the error counts saturate.
[files]
synth = "build/eco11/synth/prattle_sic.v"
def = "build/eco11/final/prattle_sic.def"
gds = "build/eco11/final/prattle_sic.gds"

[[rebuilt]]
committed = "signoff/feed_points.toml"
built = "build/eco11/final/feed_points.toml"

[[rebuilt]]
committed = "signoff/prattle_sic-eco.frozen.toml"
built = "build/eco11/final/frozen.toml"

[[rebuilt]]
committed = "eco/spare_cells.csv"
built = "build/eco11/final/spare_cells.csv"

[[rebuilt]]
committed = "doc/spare_cells.rst"
built = "build/eco11/final/spare_cells.rst"

# ECO TARGETS
# No 1.0 cell moves or changes size, and only gates of the old cones that drive nothing are removed.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The old cones of the 16 registers and the clock gate hold 68 gates.
[[goal]]
figure = "cells_removed"
max = 68

# The new cones hold 53 gates and the spares 260 cells; the repair rounds may add up to 40 buffers
# and diodes.
[[goal]]
figure = "cells_added"
max = 353

# The ECO reconnects about 170 nets, and the router moves neighbouring wires to fit them in, all
# within 150 um of a new or removed cell (make eco-locality). The bound allows about six neighbours
# for each reconnected net.
[[goal]]
figure = "nets_rerouted"
max = 1200

# FAULTS
# The saturate run must fail on the 1.0 RTL.
[[fault]]
name = "wrapping_counts"
build = "cp rtl/sic_sequencer.sv build/eco11/src/rtl/sic_sequencer.sv"
fails = "bench"
