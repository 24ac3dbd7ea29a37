# INTEGRATION ESTIMATES
# Static drop of each rail with the block fed at the ends of chosen met5 straps, at the sign-off's
# instance power of the workload. IR_STRAPS is edge (the straps along the north and south edges)
# or all (every strap, as a chip grid joined at the west and east edges feeds it).
IR_DEF ?= $(BUILD)/final/$(DESIGN).def
IR_POWER ?= build/signoff/$(DESIGN)/power/instances.tsv
IR_KIT_LEF ?= $(CELLS)/techlef/sky130_fd_sc_hd__nom.tlef
IR_STRAPS ?= edge
IR_MACRO_MW ?= 6
IR_DIR ?= $(BUILD)/ir_feed_$(IR_STRAPS)

.PHONY: ir-feed ir-feed-fault

ir-feed: $(IR_DEF) $(IR_POWER) flow/ir_feed.tcl
	@mkdir -p $(IR_DIR)
	IR_DEF=$(IR_DEF) IR_POWER=$(IR_POWER) IR_KIT_LEF=$(IR_KIT_LEF) IR_STRAPS=$(IR_STRAPS) IR_MACRO_MW=$(IR_MACRO_MW) IR_DIR=$(IR_DIR) \
	  $(FLOW_ENV) $(PNR) -log $(IR_DIR)/ir_feed.log flow/ir_feed.tcl > /dev/null 2>&1 \
	  || { grep -h "IR FEED FAIL" $(IR_DIR)/ir_feed.rpt 2>/dev/null || tail -20 $(IR_DIR)/ir_feed.log; exit 1; }
	! grep -q "IR FEED FAIL" $(IR_DIR)/ir_feed.rpt
	test $$(grep -c "^IR FEED V[DS][DS]: worst [0-9.]* mV" $(IR_DIR)/ir_feed.rpt) -eq 2
	cat $(IR_DIR)/ir_feed.rpt

# BROKEN INPUTS
# Each run below must fail: a missing layout, a layout whose met5 straps have lost their vias to met4,
# a power table with a line that is not a row, one that names an instance the layout does not hold,
# and an empty one.
IR_FAULT_DIR := $(BUILD)/ir_feed_fault

ir-feed-fault: $(IR_DEF)
	@mkdir -p $(IR_FAULT_DIR)
	sed '/^SPECIALNETS/,/^END SPECIALNETS/s/via5_6_[0-9_]*/via4_5_1600_480_1_4_400_400/' $(IR_DEF) > $(IR_FAULT_DIR)/floating.def
	printf 'instance\tcell\ttotal_w\nANTENNA_1\tsky130_fd_sc_hd__diode_2\n' > $(IR_FAULT_DIR)/short_row.tsv
	printf 'instance\tcell\ttotal_w\nu_no_such_cell\tsky130_fd_sc_hd__inv_1\t0.001\n' > $(IR_FAULT_DIR)/foreign.tsv
	touch $(IR_FAULT_DIR)/empty.tsv
	! $(MAKE) --no-print-directory ir-feed IR_DEF=$(IR_FAULT_DIR)/missing.def IR_DIR=$(IR_FAULT_DIR)/missing \
	  > $(IR_FAULT_DIR)/missing.log 2>&1
	tail -1 $(IR_FAULT_DIR)/missing.log | $(expected)
	! $(MAKE) --no-print-directory ir-feed IR_DEF=$(IR_FAULT_DIR)/floating.def IR_DIR=$(IR_FAULT_DIR)/floating \
	  > $(IR_FAULT_DIR)/floating.log 2>&1
	tail -1 $(IR_FAULT_DIR)/floating.log | $(expected)
	! $(MAKE) --no-print-directory ir-feed IR_POWER=$(IR_FAULT_DIR)/short_row.tsv IR_DIR=$(IR_FAULT_DIR)/short_row \
	  > $(IR_FAULT_DIR)/short_row.log 2>&1
	tail -1 $(IR_FAULT_DIR)/short_row.log | $(expected)
	! $(MAKE) --no-print-directory ir-feed IR_POWER=$(IR_FAULT_DIR)/foreign.tsv IR_DIR=$(IR_FAULT_DIR)/foreign \
	  > $(IR_FAULT_DIR)/foreign.log 2>&1
	tail -1 $(IR_FAULT_DIR)/foreign.log | $(expected)
	! $(MAKE) --no-print-directory ir-feed IR_POWER=$(IR_FAULT_DIR)/empty.tsv IR_DIR=$(IR_FAULT_DIR)/empty \
	  > $(IR_FAULT_DIR)/empty.log 2>&1
	tail -1 $(IR_FAULT_DIR)/empty.log | $(expected)
	@echo "ir-feed-fault: pass, ir-feed failed on every broken input"

# FEED POINTS
# Both ends of every met5 strap of each supply net, where a chip grid joined at the west and east
# edges meets the block, as IR sources for the sign-off. The committed copy in signoff/ must equal
# the one built from the final layout.
FEED_POINTS ?= $(BUILD)/final/feed_points.toml
FEED_FAULT_DIR := $(BUILD)/feed_points_fault

.PHONY: feed-points feed-points-fault clock-offsets clock-offsets-fault

feed-points: $(FEED_POINTS)

$(FEED_POINTS): $(FINAL_DEF) flow/feed_points.py
	@mkdir -p $(@D)
	python3 flow/feed_points.py $(FINAL_DEF) --out $@

# The broken copy is the final layout without its met5 wires, which the script must refuse.
feed-points-fault: $(FINAL_DEF) flow/feed_points.py
	@mkdir -p $(FEED_FAULT_DIR)
	rm -f $(FEED_FAULT_DIR)/no_met5.toml
	grep -v '^ *NEW met5 ' $(FINAL_DEF) > $(FEED_FAULT_DIR)/no_met5.def
	! grep -q ' met5 [0-9]* + SHAPE' $(FEED_FAULT_DIR)/no_met5.def
	! python3 flow/feed_points.py $(FEED_FAULT_DIR)/no_met5.def --out $(FEED_FAULT_DIR)/no_met5.toml > $(FEED_FAULT_DIR)/no_met5.log 2>&1
	$(expected) $(FEED_FAULT_DIR)/no_met5.log
	test ! -e $(FEED_FAULT_DIR)/no_met5.toml
	@echo "feed-points-fault: pass, feed-points failed on the layout without met5 straps"

# CLOCK OFFSETS
# Insertion and global skew of the functional clocks, and each macro's clk0 against the flops that
# capture its read data, in one session for each corner. Set FINAL_DEF and CLOCK_OFFSET_DIR to
# measure another layout.
CLOCK_OFFSET_DIR ?= $(BUILD)/final
CLOCK_OFFSET_REPORTS = $(foreach corner,$(CORNERS),$(CLOCK_OFFSET_DIR)/clock_offsets_$(corner).rpt)

clock-offsets: $(CLOCK_OFFSET_REPORTS)
	@printf '%-22s' macro; for corner in $(CORNERS); do printf '  %-20s' "$$corner"; done; echo
	@for macro in $$(awk '$$1 == "macro" { print $$2 }' $< | sort); do \
	  printf '%-22s' $$macro; \
	  for report in $^; do \
	    awk -v name=$$macro '$$1 == "macro" && $$2 == name { printf "  %+.3f to %+.3f ns  ", $$11, $$13 }' $$report; \
	  done; echo; \
	done
	@for report in $^; do \
	  awk '$$1 == "CLOCK" { corner = $$4 } \
	    $$1 == "insertion" { line[$$2] = sprintf("%-14s %-9s flops %5d  insertion min %.3f mean %.3f max %.3f", corner, $$2, $$4, $$6, $$8, $$10) } \
	    $$1 == "skew" { printf "%s  skew %.3f ns\n", line[$$2], $$3 }' $$report; \
	done

$(CLOCK_OFFSET_DIR)/clock_offsets_%.rpt: $(FINAL_DEF) flow/clock_offsets.tcl $(FUNC_SDC)
	@mkdir -p $(@D)
	CLOCK_MODE=func CLOCK_CORNER=$* CLOCK_LIB=$(call lib_of,$*) CLOCK_SDC=$(FUNC_SDC) CLOCK_DEF=$(FINAL_DEF) CLOCK_REPORT=$@ \
	  $(FLOW_ENV) $(PNR) -log $(@:.rpt=.log) flow/clock_offsets.tcl > /dev/null 2>&1 \
	  || { grep -h "CLOCK OFFSETS FAIL" $@ 2>/dev/null || tail -20 $(@:.rpt=.log); exit 1; }
	grep -q '^END CLOCK OFFSETS func $*$$' $@
	test $$(grep -c '^macro ' $@) -gt 0

# The broken copy is the final layout with the clock cut from one macro's clk0, and the slow corner's
# session must stop on that macro.
CLOCK_FAULT_MACRO := u_res_a1_b0.u_macro
CLOCK_FAULT_DIR = $(CLOCK_OFFSET_DIR)/fault

clock-offsets-fault: $(FINAL_DEF) flow/clock_offsets.tcl $(FUNC_SDC)
	@mkdir -p $(CLOCK_FAULT_DIR)
	sed 's/ ( $(CLOCK_FAULT_MACRO) clk0 )//' $(FINAL_DEF) > $(CLOCK_FAULT_DIR)/cut_clk0.def
	! cmp -s $(FINAL_DEF) $(CLOCK_FAULT_DIR)/cut_clk0.def
	! $(MAKE) --no-print-directory $(CLOCK_FAULT_DIR)/clock_offsets_$(SLOW_CORNER).rpt \
	  FINAL_DEF=$(CLOCK_FAULT_DIR)/cut_clk0.def CLOCK_OFFSET_DIR=$(CLOCK_FAULT_DIR) > $(CLOCK_FAULT_DIR)/make.log 2>&1
	grep -h "CLOCK OFFSETS FAIL" $(CLOCK_FAULT_DIR)/clock_offsets_$(SLOW_CORNER).log | $(expected)
	grep -q 'CLOCK OFFSETS FAIL func $(SLOW_CORNER): no clock falls at $(CLOCK_FAULT_MACRO)/clk0' $(CLOCK_FAULT_DIR)/clock_offsets_$(SLOW_CORNER).log
	@echo "clock-offsets-fault: pass, clock-offsets failed on the macro whose clock was cut"
