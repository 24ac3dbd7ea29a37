include = ["signoff/prattle_sic.limits.toml", "signoff/prattle_sic.modes.toml", "signoff/prattle_sic.common.toml", "signoff/feed_points_square.toml"]
design = "square/design.json"

# Release 1.5, the 1.3 design in a square die of 1.2's area: a new floorplan, grid, clock tree,
# placement and route of the 1.3 RTL at 12.82 ns. A trial layout is named with -D layout=FOLDER.
[vars]
layout = "build/sq15"

[files]
synth = "$layout/synth/prattle_sic.v"
def = "$layout/final/prattle_sic.def"
gds = "$layout/final/prattle_sic.gds"

# The square slot has power joins of its own, and the built straps must end exactly there.
[[rebuilt]]
committed = "signoff/feed_points_square.toml"
built = "$layout/final/feed_points.toml"

# Every port stays on its edge of 1.2, in 1.2's order along it. Outline and pin places are new.
[frozen]
start = "build/eco12/final/prattle_sic.def"
keep = ["ports", "pin_order"]

# TARGETS
# The chip's power budget for one instance, and no more cell area than 1.2's 595,657.5 um2.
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
build = "sed -i 's/\\.enable      (cs),/.enable      (cs \\&\\& we),/' build/sq15/src/rtl/sic_sram.sv"
fails = "bench"

# The APB side's status copy left as it was through a core reset, and the send after an APB reset
# loading the registers as written: each must fail the bench in the run of its own mend.
[[fault]]
name = "status_kept_through_core_reset"
build = "sed -i 's/if (core_in_reset) begin/if (core_in_reset \\&\\& !core_in_reset) begin/' build/sq15/src/rtl/sic_apb_regs.sv"
fails = "bench"

[[fault]]
name = "writes_in_owed_send"
build = "sed -i 's/if (send_load & send_owed) begin/if (send_load \\& !send_load) begin/' build/sq15/src/rtl/sic_apb_regs.sv"
fails = "bench"
