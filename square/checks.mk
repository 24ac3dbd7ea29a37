# RELEASE 1.5 OWN CHECKS
# The outline of the square die, and the floorplan and scan check of its layout, each seen to fail on
# broken copies. Set SQ_CHECK_DEF and SQ_CHECK_DB to check an earlier stage (grid or place), and
# SQ_CHECK_DIR to write the reports elsewhere. The databases are not prerequisites, so that a check
# never starts a layout stage; a missing one fails in the script.
SQ_CHECK_DEF ?= $(SQ_BUILD)/final/$(DESIGN).def
SQ_CHECK_DB ?= $(SQ_BUILD)/final/$(DESIGN).odb
SQ_CHECK_DIR ?= $(SQ_BUILD)/checks
SQ_FAULT_DIR = $(SQ_CHECK_DIR)/fault

.PHONY: square-checks square-outline square-outline-fault square-floorplan-check square-floorplan-check-fault

square-checks: square-outline square-outline-fault square-floorplan-check square-floorplan-check-fault

# OUTLINE
square-outline: square/outline_check.py
	@mkdir -p $(SQ_CHECK_DIR)
	python3 square/outline_check.py $(SQ_CHECK_DEF) --lef $(TECH_LEF) > $(SQ_CHECK_DIR)/outline.rpt; \
	  status=$$?; cat $(SQ_CHECK_DIR)/outline.rpt; exit $$status

# The broken copies change the die alone and keep it on the site and row grid. The wide die, 3,761
# sites by 630 rows, is 0.95% wider than tall at 2,964,631 um2 and must fail on squareness alone. A die
# made 1% wider at the same height would put the area above 1.2's as well. The large die, 3,754 sites
# by 635 rows, is about 0.3% larger each way at 2,982,598 um2 and must fail on the area alone. The
# third die is 0.01 um wider than 3,743 sites and must fail on the grid alone.
# $(call sq_outline_fault,COPY,WIDTH,HEIGHT,PATTERN) takes the die size in DEF units.
sq_outline_fault = \
  awk -v width=$(2) -v height=$(3) '$$1 == "DIEAREA" { $$7 = $$3 + width; $$8 = $$4 + height } { print }' $(SQ_CHECK_DEF) \
    > $(SQ_FAULT_DIR)/$(1).def && \
  ! cmp -s $(SQ_CHECK_DEF) $(SQ_FAULT_DIR)/$(1).def && \
  ! python3 square/outline_check.py $(SQ_FAULT_DIR)/$(1).def --lef $(TECH_LEF) > $(SQ_FAULT_DIR)/$(1).rpt && \
  { grep "OUTLINE FAIL" $(SQ_FAULT_DIR)/$(1).rpt | $(expected); } && \
  grep -q "^OUTLINE FAIL: $(4)" $(SQ_FAULT_DIR)/$(1).rpt && \
  test $$(grep -c "OUTLINE FAIL" $(SQ_FAULT_DIR)/$(1).rpt) -eq 1

square-outline-fault: square/outline_check.py
	@mkdir -p $(SQ_FAULT_DIR)
	test -f $(SQ_CHECK_DEF) || { echo "square-outline-fault: FAIL, no $(SQ_CHECK_DEF)"; exit 1; }
	$(call sq_outline_fault,wide_die,1730060,1713600,die is [0-9.]*% wider than tall)
	$(call sq_outline_fault,large_die,1726840,1727200,area .* above 1.2's)
	$(call sq_outline_fault,off_grid_die,1721790,1721760,die of .* is not a whole number of)
	rm $(SQ_FAULT_DIR)/wide_die.def $(SQ_FAULT_DIR)/large_die.def $(SQ_FAULT_DIR)/off_grid_die.def
	@echo "square-outline-fault: pass, square-outline failed on the wide die for squareness alone, on the large die for its area alone and on the off-grid die for the grid alone"

# FLOORPLAN AND SCAN
# The spare flops of 1.1, which 1.5 carries, stand on no chain.
SQ_SCAN_UNCHAINED ?= spare_
sq_floorplan_check = CHECK_DB=$(1) SCAN_UNCHAINED="$(SQ_SCAN_UNCHAINED)" $(SQ_ENV) $(PNR) -log $(2) square/floorplan_check.tcl > /dev/null 2>&1
SQ_CHECK_LINES := ^FAIL\|^channel \|^pins \|^routed \|^scan flops\|^chain\|^utilization\|^square floorplan and scan check

square-floorplan-check: square/floorplan_check.tcl square/slots.txt square/pin_order.txt
	@mkdir -p $(SQ_CHECK_DIR)
	$(call sq_floorplan_check,$(SQ_CHECK_DB),$(SQ_CHECK_DIR)/floorplan_check.log); \
	  status=$$?; grep -h "$(SQ_CHECK_LINES)" $(SQ_CHECK_DIR)/floorplan_check.log || tail -5 $(SQ_CHECK_DIR)/floorplan_check.log; exit $$status
	grep -q "^square floorplan and scan check: pass$$" $(SQ_CHECK_DIR)/floorplan_check.log

# The broken copy has one corner macro turned to R0 in its own slot, which leaves its clk0 on the edge
# toward its partner but at the far end of the pair channel, and two neighbouring west pins swapped.
# The check also runs on the intact database, and the copy must add exactly three faults to that
# run's own: the slot's orientation, the pair's clk0 pins and the order of the west edge.
SQ_FAULT_MACRO := u_res_a1_b1
SQ_FAULT_ORIENT := R0
SQ_FAULT_PINS := chip_data[118] chip_data[127]

square-floorplan-check-fault: square/floorplan_check.tcl square/floorplan_fault.tcl square/slots.txt square/pin_order.txt
	@mkdir -p $(SQ_FAULT_DIR)
	test -f $(SQ_CHECK_DB) || { echo "square-floorplan-check-fault: FAIL, no $(SQ_CHECK_DB)"; exit 1; }
	CHECK_DB=$(SQ_CHECK_DB) FAULT_DB=$(SQ_FAULT_DIR)/floorplan.odb FAULT_MACRO=$(SQ_FAULT_MACRO) FAULT_ORIENT=$(SQ_FAULT_ORIENT) \
	  FAULT_PINS="$(SQ_FAULT_PINS)" $(SQ_ENV) $(PNR) -log $(SQ_FAULT_DIR)/floorplan_fault.log square/floorplan_fault.tcl > /dev/null 2>&1 \
	  || { tail -5 $(SQ_FAULT_DIR)/floorplan_fault.log; exit 1; }
	grep "^turned \|^moved " $(SQ_FAULT_DIR)/floorplan_fault.log
	$(call sq_floorplan_check,$(SQ_CHECK_DB),$(SQ_FAULT_DIR)/intact.log) || true
	grep "^square floorplan and scan check: " $(SQ_FAULT_DIR)/intact.log
	! $(call sq_floorplan_check,$(SQ_FAULT_DIR)/floorplan.odb,$(SQ_FAULT_DIR)/broken.log)
	grep -q "^square floorplan and scan check: [0-9]* faults$$" $(SQ_FAULT_DIR)/broken.log
	grep "^square floorplan and scan check: " $(SQ_FAULT_DIR)/broken.log | $(expected)
	grep "^FAIL" $(SQ_FAULT_DIR)/intact.log | sort > $(SQ_FAULT_DIR)/intact.fail || true
	grep "^FAIL" $(SQ_FAULT_DIR)/broken.log | sort > $(SQ_FAULT_DIR)/broken.fail
	comm -13 $(SQ_FAULT_DIR)/intact.fail $(SQ_FAULT_DIR)/broken.fail > $(SQ_FAULT_DIR)/added.fail
	$(expected) $(SQ_FAULT_DIR)/added.fail
	test $$(comm -23 $(SQ_FAULT_DIR)/intact.fail $(SQ_FAULT_DIR)/broken.fail | wc -l) -eq 0
	test $$(grep -c . $(SQ_FAULT_DIR)/added.fail) -eq 3
	grep -q "^FAIL $(SQ_FAULT_MACRO) is $(SQ_FAULT_ORIENT), not " $(SQ_FAULT_DIR)/added.fail
	grep -q "^FAIL clk0 of .*$(SQ_FAULT_MACRO) at .* are not across the pair channel from each other$$" $(SQ_FAULT_DIR)/added.fail
	grep -q "^FAIL west pins out of order: 2 of " $(SQ_FAULT_DIR)/added.fail
	rm $(SQ_FAULT_DIR)/floorplan.odb
	@echo "square-floorplan-check-fault: pass, square-floorplan-check failed on the copy with $(SQ_FAULT_MACRO) turned to $(SQ_FAULT_ORIENT) and two west pins swapped, with these three faults alone"
