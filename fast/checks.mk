# RELEASE 1.4 OWN CHECKS
# The 1.4 layout carries the spare cells of 1.1 in the same kinds, masters, counts and groups, with
# every input on its group's tie nets and every output open, so that no spare flop stands on a scan
# chain or the clock tree. Set FAST_SPARE_DEF to check another layout, and FAST_CHECK_DIR to write
# the reports elsewhere.
FAST_SPARE_DEF ?= $(FAST_BUILD)/final/$(DESIGN).def
FAST_SPARE_TABLE := eco/spare_cells.csv
FAST_CHECK_DIR ?= $(FAST_BUILD)/checks
FAST_FAULT_DIR = $(FAST_CHECK_DIR)/fault

.PHONY: fast-spares fast-spares-fault

# SPARE CELLS
# The DEF is not a prerequisite, so that a check of an earlier release's layout never starts its
# build. A missing DEF fails in the script.
fast-spares: $(FAST_SPARE_TABLE) fast/spare_check.py
	@mkdir -p $(FAST_CHECK_DIR)
	python3 fast/spare_check.py $(FAST_SPARE_DEF) $(FAST_SPARE_TABLE) > $(FAST_CHECK_DIR)/spares.rpt; \
	  status=$$?; cat $(FAST_CHECK_DIR)/spares.rpt; exit $$status

# The broken copies have the CLK of one spare flop on the clock net of an ordinary register, the SCD
# of another on the scan net of an ordinary flop, and one spare inverter removed from COMPONENTS and
# NETS. Each must fail on that cell alone. The clock and scan nets are the first nets of the DEF that
# reach that pin of a flop outside the spares (flop masters have df in their names).
FAST_FAULT_CLOCK_CELL := spare_00_flop_0
FAST_FAULT_SCAN_CELL := spare_07_reset_flop_0
FAST_FAULT_REMOVED_CELL := spare_13_inverter_1

FAST_FLOP_NET = /^COMPONENTS / { components = 1 } /^END COMPONENTS/ { components = 0 } \
  components && $$1 == "-" { master[$$2] = $$3 } \
  /^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
  nets && $$1 == "-" { net = $$2 } \
  nets { for (i = 2; i + 2 <= NF; i++) \
    if ($$(i - 1) == "(" && $$(i + 1) == pin && $$(i + 2) == ")" && $$i !~ /^spare_/ && master[$$i] ~ /__[a-z]*df/) { print net; exit } }

# The first file names the net that gains the pin, which leaves its tie net.
FAST_MOVE_PIN = NR == FNR { target = $$0; next } \
  /^NETS / { nets = 1 } \
  nets && (at = index($$0, " ( " cell " " pin " )")) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(cell pin) + 6) } \
  nets && $$1 == "-" && $$2 == target { at = index($$0, target) + length(target); \
    $$0 = substr($$0, 1, at) "( " cell " " pin " ) " substr($$0, at + 1) } \
  { print }

# The count in the COMPONENTS header goes down with the cell, as a writer would leave it.
FAST_REMOVE_CELL = /^COMPONENTS [0-9]+ ;$$/ { $$2 -= 1; components = 1 } /^END COMPONENTS/ { components = 0 } \
  components && $$1 == "-" && $$2 == cell { next } \
  /^NETS / { nets = 1 } \
  nets { while (at = index($$0, " ( " cell " ")) { rest = substr($$0, at + 1); $$0 = substr($$0, 1, at - 1) substr(rest, index(rest, " )") + 2) } } \
  { print }

fast-spares-fault: $(FAST_SPARE_TABLE) fast/spare_check.py
	@mkdir -p $(FAST_FAULT_DIR)
	awk -v pin=CLK '$(FAST_FLOP_NET)' $(FAST_SPARE_DEF) > $(FAST_FAULT_DIR)/clock_net.txt
	awk -v pin=SCD '$(FAST_FLOP_NET)' $(FAST_SPARE_DEF) > $(FAST_FAULT_DIR)/scan_net.txt
	test -s $(FAST_FAULT_DIR)/clock_net.txt && test -s $(FAST_FAULT_DIR)/scan_net.txt
	cat $(FAST_FAULT_DIR)/clock_net.txt $(FAST_FAULT_DIR)/scan_net.txt
	awk -v cell=$(FAST_FAULT_CLOCK_CELL) -v pin=CLK '$(FAST_MOVE_PIN)' $(FAST_FAULT_DIR)/clock_net.txt $(FAST_SPARE_DEF) \
	  > $(FAST_FAULT_DIR)/clock.def
	awk -v cell=$(FAST_FAULT_SCAN_CELL) -v pin=SCD '$(FAST_MOVE_PIN)' $(FAST_FAULT_DIR)/scan_net.txt $(FAST_SPARE_DEF) \
	  > $(FAST_FAULT_DIR)/scan.def
	awk -v cell=$(FAST_FAULT_REMOVED_CELL) '$(FAST_REMOVE_CELL)' $(FAST_SPARE_DEF) > $(FAST_FAULT_DIR)/removed.def
	for fault in clock:$(FAST_FAULT_CLOCK_CELL):CLK scan:$(FAST_FAULT_SCAN_CELL):SCD removed:$(FAST_FAULT_REMOVED_CELL):; do \
	  IFS=: read copy cell pin <<< "$$fault"; \
	  ! cmp -s $(FAST_SPARE_DEF) $(FAST_FAULT_DIR)/$$copy.def || exit 1; \
	  ! python3 fast/spare_check.py $(FAST_FAULT_DIR)/$$copy.def $(FAST_SPARE_TABLE) > $(FAST_FAULT_DIR)/$$copy.rpt || exit 1; \
	  grep "SPARE CHECK FAIL" $(FAST_FAULT_DIR)/$$copy.rpt | $(expected); \
	  grep -q "^SPARE CHECK FAIL: $$cell $${pin:+$$pin }" $(FAST_FAULT_DIR)/$$copy.rpt || exit 1; \
	  test $$(grep -c "SPARE CHECK FAIL" $(FAST_FAULT_DIR)/$$copy.rpt) -eq 1 || exit 1; \
	done
	rm $(FAST_FAULT_DIR)/clock.def $(FAST_FAULT_DIR)/scan.def $(FAST_FAULT_DIR)/removed.def
	@echo "fast-spares-fault: pass, fast-spares failed on each broken copy, on $(FAST_FAULT_CLOCK_CELL) CLK, $(FAST_FAULT_SCAN_CELL) SCD and $(FAST_FAULT_REMOVED_CELL) alone"
