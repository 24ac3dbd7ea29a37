# POWER BREAKDOWN
# Splits the sign-off's power of a layout by group, unit and kind of added cell, from the instance table
# of its power check and the DEF of each layout stage. The defaults read the sign-off's power check on
# the 1.2 layout and the 1.0, 1.1 and 1.2 stages that built it. For the 1.3 layout, set LP_POWER_RUN,
# LP_POWER_PLACED, LP_POWER_STAGES (the last one is LP_POWER_DEF) and LP_POWER_HOLD_LOGS to its folders.
LP_POWER_RUN ?= build/signoff-metal-power
LP_POWER_TABLE ?= $(LP_POWER_RUN)/power/instances.tsv
LP_POWER_GROUPS ?= $(LP_POWER_RUN)/power/clocks.log
LP_POWER_REPORT ?= $(LP_POWER_RUN)/report.json
LP_POWER_ACTIVITY ?= $(LP_POWER_RUN)/activity/activity.tcl
LP_POWER_OUT ?= build/lp_power

LP_POWER_PLACED ?= build/flow/place/$(DESIGN).def
LP_POWER_DEF ?= build/eco12/final/$(DESIGN).def
LP_POWER_STAGES ?= \
  cts:func+shift=build/flow/cts/$(DESIGN).def \
  route:func=build/flow/route/$(DESIGN).def \
  eco_func:func=build/flow/eco_func/$(DESIGN).def \
  eco_shift:shift=build/flow/eco/$(DESIGN).def \
  fill_1_0:-=build/flow/final/$(DESIGN).def \
  eco11_logic:-=build/eco11/logic/$(DESIGN).def \
  eco11_spares:-=build/eco11/spares/$(DESIGN).def \
  eco11_route:-=build/eco11/route/$(DESIGN).def \
  eco11_repair_func:func=build/eco11/repair_func/$(DESIGN).def \
  eco11_repair_shift:shift=build/eco11/repair_shift/$(DESIGN).def \
  eco11_final:-=build/eco11/final/$(DESIGN).def \
  final_1_2:-=$(LP_POWER_DEF)

# The clock tree stage runs two sessions, and the hold buffers of each are told apart by its log.
LP_POWER_HOLD_LOGS ?= cts:func=build/flow/cts/cts.log cts:shift=build/flow/cts/hold_shift.log

# The flat macro figure is the one that the sign-off adds, read from the locked limits.
LP_POWER_MACRO_MW := $(shell sed -n 's/^macro_mw\.$(MACRO) *= *//p' signoff/$(DESIGN).limits.toml)

lp_power_breakdown = python3 lp/power_breakdown.py --table $(1) --groups $(LP_POWER_GROUPS) --report $(LP_POWER_REPORT) \
  --activity $(LP_POWER_ACTIVITY) --placed $(LP_POWER_PLACED) $(addprefix --stage ,$(LP_POWER_STAGES)) \
  $(addprefix --hold-log ,$(LP_POWER_HOLD_LOGS)) --lef $(CELL_LEF) --lef $(MACRO_LEF) --liberty $(TYPICAL_LIB) \
  --macro-liberty $(MACRO_LIB) --macro-mw "$(LP_POWER_MACRO_MW)" --out $(2)

.PHONY: lp-power-breakdown lp-power-breakdown-fault

lp-power-breakdown: lp/power_breakdown.py
	@mkdir -p $(LP_POWER_OUT)
	$(call lp_power_breakdown,$(LP_POWER_TABLE),$(LP_POWER_OUT)) > $(LP_POWER_OUT)/breakdown.log; \
	  status=$$?; cat $(LP_POWER_OUT)/breakdown.log; exit $$status

# FAULTS
# Each broken copy of the instance table must stop the breakdown with its own message: a power that
# is not a number, an instance without a row, a row whose power the report does not add up to, and a
# table that is not there.
LP_POWER_FAULT_DIR = $(LP_POWER_OUT)/fault
LP_POWER_FAULT_INSTANCE := u_chan_b0.u_macro

lp_power_fault = $(call lp_power_breakdown,$(LP_POWER_FAULT_DIR)/$(1),$(LP_POWER_FAULT_DIR)/out_$(basename $(1))) \
  > $(LP_POWER_FAULT_DIR)/$(basename $(1)).log; test $$? -eq 1 || { echo "the breakdown passed on $(1)"; exit 1; }; \
  grep "POWER BREAKDOWN FAIL" $(LP_POWER_FAULT_DIR)/$(basename $(1)).log | $(expected); \
  grep -q "POWER BREAKDOWN FAIL: $(2)" $(LP_POWER_FAULT_DIR)/$(basename $(1)).log

lp-power-breakdown-fault: lp/power_breakdown.py
	rm -rf $(LP_POWER_FAULT_DIR) && mkdir -p $(LP_POWER_FAULT_DIR)
	awk -F '\t' -v OFS='\t' 'NR == 2 { $$6 = "n/a" } { print }' $(LP_POWER_TABLE) > $(LP_POWER_FAULT_DIR)/not_a_number.tsv
	$(call lp_power_fault,not_a_number.tsv,.*line 2: 'n/a' is not a number)
	awk -F '\t' '$$1 != "$(LP_POWER_FAULT_INSTANCE)"' $(LP_POWER_TABLE) > $(LP_POWER_FAULT_DIR)/missing_row.tsv
	$(call lp_power_fault,missing_row.tsv,the instance table and the final DEF differ: without a row 1 $(LP_POWER_FAULT_INSTANCE))
	awk -F '\t' -v OFS='\t' -v CONVFMT=%.12g '$$1 == "$(LP_POWER_FAULT_INSTANCE)" { $$3 += 0.001; $$6 += 0.001 } { print }' \
	  $(LP_POWER_TABLE) > $(LP_POWER_FAULT_DIR)/changed_power.tsv
	$(call lp_power_fault,changed_power.tsv,power: .* mW from the table)
	$(call lp_power_fault,no_table.tsv,.*no_table.tsv: No such file or directory)
	@echo "lp-power-breakdown-fault: pass, lp-power-breakdown failed on each of the four broken tables"
