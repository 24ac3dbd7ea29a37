CHECKS_DIR := build/checks
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_TOP := scan_shift_tb
SCAN_FAULT_CHAIN := 5
SCAN_SOURCES := tests/scan/sram_model.v tests/scan/$(SCAN_TOP).sv
FINAL_ODB := $(BUILD)/final/$(DESIGN).odb
XCHECK_DIR := $(CHECKS_DIR)/xcheck
XCHECK_TOP := reset_xcheck_tb
CHECK_TIMEOUT := 900

.PHONY: scan-shift scan-shift-fault xcheck xcheck-fault

# FINAL NETLIST
# The final database is only read here and never a prerequisite, so these checks can't start a layout
# stage. Its checksum decides whether the netlist is written again.
$(SCAN_DIR)/final.md5: FORCE
	@test -f $(FINAL_ODB) || { echo "FAIL  no final database $(FINAL_ODB)"; exit 1; }
	@mkdir -p $(@D); md5sum $(FINAL_ODB) tests/scan/write_netlist.tcl > $@.new; cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SCAN_DIR)/good/$(DESIGN).v: $(SCAN_DIR)/final.md5
	@mkdir -p $(@D)
	CHECKS_NETLIST=$@ $(FLOW_ENV) $(PNR) -log $(SCAN_DIR)/write_netlist.log tests/scan/write_netlist.tcl > /dev/null 2>&1 \
	  || { tail -20 $(SCAN_DIR)/write_netlist.log; exit 1; }
	test -s $@

# CHAIN TRACE AND BROKEN COPY
# SCAN_UNCHAINED names the prefix of spare scan flops, which stand on no chain.
$(SCAN_DIR)/lengths.args $(SCAN_DIR)/broken/$(DESIGN).v &: $(SCAN_DIR)/good/$(DESIGN).v tests/scan/chains.py
	@mkdir -p $(SCAN_DIR)/broken
	python3 tests/scan/chains.py $< --args $(SCAN_DIR)/lengths.args $(if $(SCAN_UNCHAINED),--unchained $(SCAN_UNCHAINED)) \
	  --break $(SCAN_FAULT_CHAIN) $(SCAN_DIR)/broken/$(DESIGN).v > $(SCAN_DIR)/chains.log 2>&1 \
	  || { cat $(SCAN_DIR)/chains.log; exit 1; }
	cat $(SCAN_DIR)/chains.log

# NETLIST SIMULATION
$(SCAN_DIR)/%/V$(SCAN_TOP): $(SCAN_DIR)/%/$(DESIGN).v $(SCAN_SOURCES) tools/checks.mk
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique --top-module $(SCAN_TOP) $(BENCH_DEFINES) -Mdir $(@D) \
	  $(BENCH_CELLS) $(SCAN_SOURCES) $< > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

# $(call scan_run,FOLDER[,FILTER]) shifts the pattern through the netlist in FOLDER and leaves its exit code in
# code; its verdict lines go through FILTER, cat unless a fault target gives $(expected).
scan_run = start=$$(date +%s); \
  timeout $(CHECK_TIMEOUT) $(SCAN_DIR)/$(1)/V$(SCAN_TOP) $$(cat $(SCAN_DIR)/lengths.args) +verilator+rand+reset+2 \
    > $(SCAN_DIR)/$(1)/run.log 2>&1; code=$$?; \
  grep -e '^chain' -e '^SCAN' $(SCAN_DIR)/$(1)/run.log | $(or $(2),cat); \
  echo "exit $$code after $$(( $$(date +%s) - start )) s, log $(SCAN_DIR)/$(1)/run.log"

scan-shift: $(SCAN_DIR)/good/V$(SCAN_TOP) $(SCAN_DIR)/lengths.args
	@$(call scan_run,good); \
	if [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $(SCAN_DIR)/good/run.log | tail -n 1)" = "SCAN PASS" ] && \
	   [ $$(grep -c '^chain [0-7]: .* PASS$$' $(SCAN_DIR)/good/run.log) -eq 8 ] && \
	   ! grep -q -e FAIL -e '%Error' -e '%Fatal' -e '%Warning' $(SCAN_DIR)/good/run.log; then \
	  echo "scan-shift: pass"; \
	else \
	  echo "scan-shift: FAIL"; exit 1; \
	fi

# The broken copy must fail on its own chain alone, with a clean simulator exit of 1.
scan-shift-fault: $(SCAN_DIR)/broken/V$(SCAN_TOP) $(SCAN_DIR)/lengths.args
	@$(call scan_run,broken,$(expected)); \
	if [ $$code -eq 1 ] && grep -q '^SCAN FAIL$$' $(SCAN_DIR)/broken/run.log && \
	   grep -q '^chain $(SCAN_FAULT_CHAIN): .* FAIL$$' $(SCAN_DIR)/broken/run.log && \
	   [ $$(grep -c '^chain [0-7]: .* PASS$$' $(SCAN_DIR)/broken/run.log) -eq 7 ]; then \
	  echo "scan-shift-fault: pass, the broken chain $(SCAN_FAULT_CHAIN) was caught"; \
	else \
	  echo "scan-shift-fault: FAIL, the broken chain $(SCAN_FAULT_CHAIN) was not caught"; exit 1; \
	fi

# RESET X CHECK
# Four-state RTL simulation. The fault copy of the harness drives both resets high where they should
# go low, so the flops are never cleared.
$(XCHECK_DIR)/good/files.f: tests/scan/$(XCHECK_TOP).sv tests/scan/sram_model.v $(SOURCES) tools/checks.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_DEFINES) --timescale 1ns/1ps $(BENCH_CELLS) tests/scan/sram_model.v $(SOURCES) tests/scan/$(XCHECK_TOP).sv > $@

$(XCHECK_DIR)/broken/files.f: $(XCHECK_DIR)/good/files.f
	@mkdir -p $(@D)
	sed "s/_rst_n = 1'b0;/_rst_n = 1'b1;/" tests/scan/$(XCHECK_TOP).sv > $(@D)/$(XCHECK_TOP).sv
	! cmp -s tests/scan/$(XCHECK_TOP).sv $(@D)/$(XCHECK_TOP).sv
	sed 's#^tests/scan/$(XCHECK_TOP).sv$$#$(@D)/$(XCHECK_TOP).sv#' $< > $@
	grep -q '^$(@D)/$(XCHECK_TOP).sv$$' $@

# $(call xcheck_run,FOLDER[,FILTER]) runs the harness listed in FOLDER and leaves its exit code in code; its
# verdict lines go through FILTER, cat unless a fault target gives $(expected).
xcheck_run = start=$$(date +%s); \
  timeout $(CHECK_TIMEOUT) poppy sim --threads 4 --build-threads 4 --cache $(XCHECK_DIR)/cache -f $(XCHECK_DIR)/$(1)/files.f \
    --top $(XCHECK_TOP) --seed 1 > $(XCHECK_DIR)/$(1)/run.log 2>&1; code=$$?; \
  grep -e 'unknown in' -e 'in reset' -e '^XCHECK' $(XCHECK_DIR)/$(1)/run.log | $(or $(2),cat); \
  echo "exit $$code after $$(( $$(date +%s) - start )) s, log $(XCHECK_DIR)/$(1)/run.log"

xcheck: $(XCHECK_DIR)/good/files.f
	@$(call xcheck_run,good); \
	if [ $$code -eq 0 ] && [ "$$(grep -v -e '^- ' -e '^poppy: ' $(XCHECK_DIR)/good/run.log | tail -n 1)" = "XCHECK PASS" ] && \
	   [ $$(grep -c ' unknown in 0 of [1-9][0-9]* samples$$' $(XCHECK_DIR)/good/run.log) -eq 5 ] && \
	   ! grep -q -e 'XCHECK FAIL' -e '^ERROR' -e '^FATAL' $(XCHECK_DIR)/good/run.log; then \
	  echo "xcheck: pass"; \
	else \
	  echo "xcheck: FAIL"; exit 1; \
	fi

xcheck-fault: $(XCHECK_DIR)/broken/files.f
	@$(call xcheck_run,broken,$(expected)); \
	if [ $$code -eq 1 ] && grep -q '^XCHECK FAIL$$' $(XCHECK_DIR)/broken/run.log && \
	   grep -q ' unknown in [1-9][0-9]* of ' $(XCHECK_DIR)/broken/run.log; then \
	  echo "xcheck-fault: pass, the harness without reset was caught"; \
	else \
	  echo "xcheck-fault: FAIL, the harness without reset was not caught"; exit 1; \
	fi
