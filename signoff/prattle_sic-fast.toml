include = ["signoff/prattle_sic-fast.limits.toml", "signoff/prattle_sic-fast.modes.toml", "signoff/prattle_sic.common.toml",
  "signoff/feed_points.toml"]
design = "fast/design.json"

# Release 1.4, the 86 MHz speed grade of the 1.2 function: the 1.3 design placed, routed and closed with
# core_clk at 11.63 ns, on the 1.2 floorplan, macros and grid. The layout folder is a variable, so that
# the same configuration can time another layout against the 1.4 limits (-D layout=FOLDER).
[vars]
layout = "build/fast14"

[files]
synth = "$layout/synth/prattle_sic.v"
def = "$layout/final/prattle_sic.def"
gds = "$layout/final/prattle_sic.gds"

# The chip's power joins are those of 1.2, so 1.4's own straps must end exactly there.
[[rebuilt]]
committed = "signoff/feed_points.toml"
built = "$layout/final/feed_points.toml"

# A drop-in for 1.2: the same outline, ports, pins and pin order.
[frozen]
start = "build/eco12/final/prattle_sic.def"
keep = ["ports", "pins", "pin_order", "outline"]

# TARGETS
# 1.2's power per instance, 121.19 mW, now on the workload at 11.63 ns, and no more cell area than 1.2's
# 595,657.5 um2.
[[goal]]
figure = "power_mw"
max = 121.19

[[goal]]
figure = "cell_area_um2"
max = 595658

# FAULTS
# A macro clock gate that opens only for writes must fail the bench, whose reads then return stale data.
[[fault]]
name = "macro_gate_writes_only"
build = "sed -i 's/\\.enable      (cs),/.enable      (cs \\&\\& we),/' build/fast14/src/rtl/sic_sram.sv"
fails = "bench"
