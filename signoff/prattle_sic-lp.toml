include = ["signoff/prattle_sic.limits.toml", "signoff/prattle_sic.modes.toml", "signoff/prattle_sic.common.toml", "signoff/feed_points.toml"]
design = "lp/design.json"

# Release 1.3, the low-power implementation of the 1.2 function: a new placement and route on the 1.2
# floorplan, macros and grid, with each macro's clock gated in its wrapper.
[files]
synth = "build/lp13/synth/prattle_sic.v"
def = "build/lp13/final/prattle_sic.def"
gds = "build/lp13/final/prattle_sic.gds"

# The chip's power joins are those of 1.2, so 1.3's own straps must end exactly there.
[[rebuilt]]
committed = "signoff/feed_points.toml"
built = "build/lp13/final/feed_points.toml"

# A drop-in for 1.2: the same outline, ports, pins and pin order.
[frozen]
start = "build/eco12/final/prattle_sic.def"
keep = ["ports", "pins", "pin_order", "outline"]

# TARGETS
# Ten per cent below 1.2's 121.19 mW on the workload at the typical corner, and no more cell area than
# 1.2's 595,657.5 um2.
[[goal]]
figure = "power_mw"
max = 109.0

[[goal]]
figure = "cell_area_um2"
max = 595658

# FAULTS
# A macro clock gate that opens only for writes must fail the bench, whose reads then return stale data.
[[fault]]
name = "macro_gate_writes_only"
build = "sed -i 's/\\.enable      (cs),/.enable      (cs \\&\\& we),/' build/lp13/src/rtl/sic_sram.sv"
fails = "bench"
