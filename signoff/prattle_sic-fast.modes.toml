# The two modes of the 86 MHz speed grade (release 1.4): core_clk at 11.63 ns in func, whose
# constraints are derived from those of 1.0 by constraints/fast/derive_sdc.py. Shift is unchanged.
[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
