# RELEASE 1.3 OWN CHECKS
# The 1.3 layout keeps the macro positions and the clock offsets at the chip of 1.2, and the 1.3 flow
# leaves the final DEFs of 1.0, 1.1 and 1.2 as they were. Set LP_DEF, LP_REFERENCE_DEF and
# LP_EARLIER_BUILD to check other copies, and LP_CHECK_DIR to write the reports elsewhere.
LP_DEF ?= $(LP_BUILD)/final/$(DESIGN).def
LP_REFERENCE_DEF ?= build/eco12/final/$(DESIGN).def
LP_EARLIER_BUILD ?= build
LP_CHECK_DIR ?= $(LP_BUILD)/checks
LP_FAULT_DIR = $(LP_CHECK_DIR)/fault

.PHONY: lp-own-checks lp-macro-positions lp-macro-positions-fault lp-clock-table lp-clock-table-1-2 lp-clock-table-check \
  lp-clock-table-fault lp-earlier-defs lp-earlier-defs-fault

lp-own-checks: lp-macro-positions lp-macro-positions-fault lp-clock-table-1-2 lp-clock-table-check lp-clock-table-fault \
  lp-earlier-defs lp-earlier-defs-fault

# MACRO POSITIONS
lp-macro-positions: $(LP_DEF) $(LP_REFERENCE_DEF) lp/macro_positions.py
	@mkdir -p $(LP_CHECK_DIR)
	python3 lp/macro_positions.py $(LP_DEF) $(LP_REFERENCE_DEF) --master $(MACRO) > $(LP_CHECK_DIR)/macro_positions.rpt; \
	  status=$$?; cat $(LP_CHECK_DIR)/macro_positions.rpt; exit $$status

# The broken copy has one residual macro moved east by one site (0.46 um), and that macro must be the
# only miss.
LP_FAULT_MACRO := u_res_a1_b0.u_macro
LP_SITE_WIDTH := 460

lp-macro-positions-fault: $(LP_DEF) $(LP_REFERENCE_DEF) lp/macro_positions.py
	@mkdir -p $(LP_FAULT_DIR)
	awk -v name=$(LP_FAULT_MACRO) -v step=$(LP_SITE_WIDTH) \
	  '$$1 == "-" && $$2 == name { for (i = 3; i < NF; i++) if ($$i == "(") { $$(i + 1) += step; break } } { print }' \
	  $(LP_DEF) > $(LP_FAULT_DIR)/moved_macro.def
	! cmp -s $(LP_DEF) $(LP_FAULT_DIR)/moved_macro.def
	! python3 lp/macro_positions.py $(LP_FAULT_DIR)/moved_macro.def $(LP_REFERENCE_DEF) --master $(MACRO) > $(LP_FAULT_DIR)/moved_macro.rpt
	grep "MACRO POSITIONS FAIL" $(LP_FAULT_DIR)/moved_macro.rpt | $(expected)
	grep -q "MACRO POSITIONS FAIL: $(LP_FAULT_MACRO) is FIXED" $(LP_FAULT_DIR)/moved_macro.rpt
	test $$(grep -c "MACRO POSITIONS FAIL" $(LP_FAULT_DIR)/moved_macro.rpt) -eq 1
	rm $(LP_FAULT_DIR)/moved_macro.def
	@echo "lp-macro-positions-fault: pass, lp-macro-positions failed on the layout with $(LP_FAULT_MACRO) moved by one site"

# PORT-REGISTER CLOCK TABLE
# One session for each mode and corner of the integration notes' clock table, on extracted wires. A
# row gives the mean insertion to the port registers of one clock and the largest offset of one of
# them from that mean. The 1.2 table in lp/ is built from the 1.2 final layout by the same sessions.
LP_TABLE_CLOCKS_func := core_clk apb_clk
LP_TABLE_CLOCKS_shift := core_clk
LP_TABLE_SESSIONS := $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(mode)_$(corner)))
LP_TABLE_ROWS := $(foreach mode,func shift,$(foreach clock,$(LP_TABLE_CLOCKS_$(mode)),$(foreach corner,$(CORNERS),$(clock)/$(mode)/$(corner))))
LP_TABLE_COLUMNS := clock,mode,corner,port_registers,mean_ps,largest_offset_ps,largest_offset_register
LP_MEAN_LIMIT_PS := 20
LP_TABLE_DIR = $(LP_CHECK_DIR)/clock_table
LP_TABLE_ORIGIN ?= the release 1.3 final DEF
LP_REFERENCE_TABLE_DIR = $(LP_CHECK_DIR)/clock_table_1_2

lp_mode = $(firstword $(subst _, ,$*))
lp_corner = $(patsubst $(lp_mode)_%,%,$*)
lp_clock_rows = CLOCK_MODE=$(lp_mode) CLOCK_CORNER=$(lp_corner) CLOCK_LIB=$(call lib_of,$(lp_corner)) CLOCK_SDC=constraints/$(lp_mode).sdc \
  CLOCK_DEF=$(1) CLOCK_TABLE=$@ CLOCK_TABLE_CLOCKS="$(LP_TABLE_CLOCKS_$(lp_mode))" \
  $(FLOW_ENV) $(PNR) -log $(@:.csv=.log) lp/clock_table.tcl > /dev/null 2>&1 \
  || { grep -h "CLOCK TABLE FAIL" $(@:.csv=.log) || tail -20 $(@:.csv=.log); exit 1; }; \
  test $$(grep -c . $@) -eq $(words $(LP_TABLE_CLOCKS_$(lp_mode)))

$(LP_TABLE_DIR)/rows_%.csv: $(LP_DEF) lp/clock_table.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(@D)
	$(call lp_clock_rows,$(LP_DEF))

$(LP_REFERENCE_TABLE_DIR)/rows_%.csv: $(LP_REFERENCE_DEF) lp/clock_table.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(@D)
	$(call lp_clock_rows,$(LP_REFERENCE_DEF))

# The table starts with a comment line that names its origin, and the comparison skips it.
$(LP_TABLE_DIR)/clock_table.csv: $(foreach session,$(LP_TABLE_SESSIONS),$(LP_TABLE_DIR)/rows_$(session).csv)
	{ echo "# Made by make lp-clock-table from $(LP_TABLE_ORIGIN)"; echo "$(LP_TABLE_COLUMNS)"; cat $^; } > $@

$(LP_REFERENCE_TABLE_DIR)/clock_table_1_2.csv: $(foreach session,$(LP_TABLE_SESSIONS),$(LP_REFERENCE_TABLE_DIR)/rows_$(session).csv)
	{ echo "# Made by make lp-clock-table-1-2 from the release 1.2 final DEF (build/eco12/final/$(DESIGN).def)"; \
	  echo "$(LP_TABLE_COLUMNS)"; cat $^; } > $@

lp-clock-table: $(LP_TABLE_DIR)/clock_table.csv
	cat $<

# The committed 1.2 table must equal the one built again from the 1.2 final layout.
lp-clock-table-1-2: $(LP_REFERENCE_TABLE_DIR)/clock_table_1_2.csv
	diff lp/clock_table_1_2.csv $< || { echo "lp-clock-table-1-2: FAIL, lp/clock_table_1_2.csv differs from $<"; exit 1; }
	@echo "lp-clock-table-1-2: pass, lp/clock_table_1_2.csv equals the table built from $(LP_REFERENCE_DEF)"

# TABLE COMPARISON
# $(call lp_table_compare,REFERENCE,MEASURED) holds every row of the measured table to the reference.
# The mean may move by at most LP_MEAN_LIMIT_PS either way, and the largest offset may not grow. A
# row that is missing, repeated or not readable in either table fails.
LP_TABLE_COMPARE = \
  BEGIN { FS = ","; count = split(rows, keys, " "); for (i = 1; i <= count; i++) wanted[keys[i]] = 1; status = 0 } \
  FNR == 1 { file++; header = 0 } \
  /^\#/ { next } \
  !header { header = 1; if ($$0 != columns) { print "CLOCK TABLE FAIL: " FILENAME " has the columns " $$0; status = 1 }; next } \
  { key = $$1 "/" $$2 "/" $$3; \
    if (NF != 7 || !(key in wanted) || $$4 !~ /^[0-9]+$$/ || $$5 !~ /^[0-9]+\.[0-9]$$/ || $$6 !~ /^[0-9]+\.[0-9]$$/) { \
      print "CLOCK TABLE FAIL: " FILENAME " line " FNR " is not a row of the table: " $$0; status = 1; next } \
    if ((file, key) in mean) { print "CLOCK TABLE FAIL: " FILENAME " has two rows for " key; status = 1; next } \
    registers[file, key] = $$4; mean[file, key] = $$5; offset[file, key] = $$6 } \
  END { \
    if (file != 2) { print "CLOCK TABLE FAIL: " file + 0 " tables read, not 2"; exit 1 } \
    for (i = 1; i <= count; i++) { \
      key = keys[i]; split(key, part, "/"); label = part[1] " " part[2] " " part[3]; \
      if (!((1, key) in mean)) { print "CLOCK TABLE FAIL: " label " is not in " ARGV[1]; status = 1; continue } \
      if (!((2, key) in mean)) { print "CLOCK TABLE FAIL: " label " is not in " ARGV[2]; status = 1; continue } \
      moved = sprintf("%.1f", mean[2, key] - mean[1, key]) + 0; \
      printf "%-30s registers %4d (1.2 %4d)  mean %6.1f ps (1.2 %6.1f, %+.1f)  largest offset %5.1f ps (1.2 %5.1f)\n", \
        label, registers[2, key], registers[1, key], mean[2, key], mean[1, key], moved, offset[2, key], offset[1, key]; \
      if (moved > limit || moved < -limit) { \
        printf "CLOCK TABLE FAIL: %s mean %.1f ps is %+.1f ps from the reference %.1f ps, limit %d ps\n", label, mean[2, key], moved, mean[1, key], limit; \
        status = 1 } \
      if (offset[2, key] + 0 > offset[1, key] + 0) { \
        printf "CLOCK TABLE FAIL: %s largest offset %.1f ps is above the reference %.1f ps\n", label, offset[2, key], offset[1, key]; \
        status = 1 } } \
    exit status }

lp_table_compare = awk -v rows="$(LP_TABLE_ROWS)" -v columns="$(LP_TABLE_COLUMNS)" -v limit=$(LP_MEAN_LIMIT_PS) '$(LP_TABLE_COMPARE)' $(1) $(2)

lp-clock-table-check: $(LP_TABLE_DIR)/clock_table.csv lp/clock_table_1_2.csv
	$(call lp_table_compare,lp/clock_table_1_2.csv,$<) > $(LP_CHECK_DIR)/clock_table_check.rpt; \
	  status=$$?; cat $(LP_CHECK_DIR)/clock_table_check.rpt; exit $$status
	@echo "lp-clock-table-check: pass, $(words $(LP_TABLE_ROWS)) rows against lp/clock_table_1_2.csv"

# The broken copies of the 1.2 table have the mean of one row 30 ps later, that row left out, and its
# mean unreadable. Each is held against the true 1.2 table, so that the result does not rest on the
# 1.3 layout, and must fail on that row alone.
LP_FAULT_ROW := core_clk,func,ss_100C_1v60
LP_FAULT_LABEL := core_clk func ss_100C_1v60

lp-clock-table-fault: lp/clock_table_1_2.csv
	@mkdir -p $(LP_FAULT_DIR)
	awk -F, -v OFS=, -v row=$(LP_FAULT_ROW) '$$1 "," $$2 "," $$3 == row { $$5 = sprintf("%.1f", $$5 + 30) } { print }' \
	  lp/clock_table_1_2.csv > $(LP_FAULT_DIR)/shifted_mean.csv
	grep -v '^$(LP_FAULT_ROW),' lp/clock_table_1_2.csv > $(LP_FAULT_DIR)/missing_row.csv
	sed 's/^\($(LP_FAULT_ROW),[0-9]*\),[0-9.]*,/\1,n\/a,/' lp/clock_table_1_2.csv > $(LP_FAULT_DIR)/unreadable_mean.csv
	for table in shifted_mean missing_row unreadable_mean; do \
	  ! cmp -s lp/clock_table_1_2.csv $(LP_FAULT_DIR)/$$table.csv || exit 1; \
	  ! $(call lp_table_compare,$(LP_FAULT_DIR)/$$table.csv,lp/clock_table_1_2.csv) > $(LP_FAULT_DIR)/$$table.rpt || exit 1; \
	  grep "CLOCK TABLE FAIL" $(LP_FAULT_DIR)/$$table.rpt | $(expected); \
	  ! grep "CLOCK TABLE FAIL" $(LP_FAULT_DIR)/$$table.rpt | grep -v "$(LP_FAULT_LABEL)\|line [0-9]* is not a row of the table: $(LP_FAULT_ROW)," || exit 1; \
	done
	grep -q "CLOCK TABLE FAIL: $(LP_FAULT_LABEL) mean .* ps is -30.0 ps from the reference" $(LP_FAULT_DIR)/shifted_mean.rpt
	@echo "lp-clock-table-fault: pass, lp-clock-table-check failed on the 1.2 table with the mean of $(LP_FAULT_LABEL) shifted, missing and unreadable"

# EARLIER FINAL DEFS
# The committed sums name the DEFs under build/, and LP_EARLIER_BUILD takes their place. A later release
# names its own sums and build folders.
LP_EARLIER_SUMS ?= lp/earlier_defs.md5
LP_EARLIER_RELEASES ?= flow eco11 eco12
lp_earlier_defs = sed 's|  build/|  $(1)/|' $(LP_EARLIER_SUMS) | md5sum --check --strict -

lp-earlier-defs: $(LP_EARLIER_SUMS)
	@mkdir -p $(LP_CHECK_DIR)
	$(call lp_earlier_defs,$(LP_EARLIER_BUILD)) > $(LP_CHECK_DIR)/earlier_defs.rpt 2>&1; \
	  status=$$?; cat $(LP_CHECK_DIR)/earlier_defs.rpt; exit $$status
	test $$(grep -c ': OK$$' $(LP_CHECK_DIR)/earlier_defs.rpt) -eq $(words $(LP_EARLIER_RELEASES))
	@echo "lp-earlier-defs: pass, the final DEFs of $(LP_EARLIER_RELEASES) are unchanged"

# The broken tree links the first DEFs and holds a copy of the last with its first byte changed.
LP_EARLIER_FAULT_DIR = $(LP_FAULT_DIR)/earlier_defs
LP_EARLIER_CHANGED := $(lastword $(LP_EARLIER_RELEASES))

lp-earlier-defs-fault: $(LP_EARLIER_SUMS)
	rm -rf $(LP_EARLIER_FAULT_DIR)
	for release in $(LP_EARLIER_RELEASES); do mkdir -p $(LP_EARLIER_FAULT_DIR)/$$release/final; done
	for release in $(filter-out $(LP_EARLIER_CHANGED),$(LP_EARLIER_RELEASES)); do \
	  ln -s $(abspath $(LP_EARLIER_BUILD))/$$release/final/$(DESIGN).def $(LP_EARLIER_FAULT_DIR)/$$release/final/$(DESIGN).def; \
	done
	cp $(LP_EARLIER_BUILD)/$(LP_EARLIER_CHANGED)/final/$(DESIGN).def $(LP_EARLIER_FAULT_DIR)/$(LP_EARLIER_CHANGED)/final/
	printf v | dd of=$(LP_EARLIER_FAULT_DIR)/$(LP_EARLIER_CHANGED)/final/$(DESIGN).def bs=1 count=1 conv=notrunc status=none
	! cmp -s $(LP_EARLIER_BUILD)/$(LP_EARLIER_CHANGED)/final/$(DESIGN).def $(LP_EARLIER_FAULT_DIR)/$(LP_EARLIER_CHANGED)/final/$(DESIGN).def
	! $(call lp_earlier_defs,$(LP_EARLIER_FAULT_DIR)) > $(LP_FAULT_DIR)/earlier_defs.rpt 2>&1
	$(expected) $(LP_FAULT_DIR)/earlier_defs.rpt
	grep -q '$(LP_EARLIER_CHANGED)/final/$(DESIGN).def: FAILED$$' $(LP_FAULT_DIR)/earlier_defs.rpt
	test $$(grep -c ': OK$$' $(LP_FAULT_DIR)/earlier_defs.rpt) -eq $(words $(filter-out $(LP_EARLIER_CHANGED),$(LP_EARLIER_RELEASES)))
	rm $(LP_EARLIER_FAULT_DIR)/$(LP_EARLIER_CHANGED)/final/$(DESIGN).def
	@echo "lp-earlier-defs-fault: pass, lp-earlier-defs failed on the $(LP_EARLIER_CHANGED) DEF with one byte changed"
