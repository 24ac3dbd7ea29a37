# The two modes of releases 1.0 to 1.3, with core_clk at 12.82 ns in func.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
