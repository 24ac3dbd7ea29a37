# Speed grade at 86 MHz: core_clk 11.63 ns in func, 3% setup uncertainty. Port budgets stay in ns.
kind = "block"
kit = "sky130hd"
cells = 70000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
# The block's share of the 3% per rail; the chip grid takes the other 1.5% (integration notes, Supplies and IR drop).
ir_drop_pct = 1.5
typical_view_derate_percent = 20

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 11.63
uncertainty_ns = [0.05, 0.349]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "apb_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]
optional = true

[[timing.port]]
name = "chip_*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

[[timing.port]]
name = "tap_*"
modes = ["func"]
input_ns = [0.0, 5.8]
output_ns = [0.0, 5.8]

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[goal]]
figure = "bench_field_cycles"
max = 27000

[[goal]]
figure = "bench_rmw_latency_cycles"
max = 4

[[goal]]
figure = "bench_decision_latency_cycles"
max = 6

# Outline fixed at RTL freeze: 48% utilization, aspect 1.17:1, die 1,860.24 x 1,593.92 um.
[[goal]]
figure = "die_area_um2"
max = 2965074
