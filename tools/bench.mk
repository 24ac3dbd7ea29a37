BENCH_DIR ?= build/bench
BENCH_TOP := prattle_sic_tb
BENCH_RUNS := tb/runs.txt
BENCH_PERIOD := 12.82
BENCH_MACS := 3 4 5 6
BENCH_TB := tb/sic_tb_pkg.sv tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv tb/prattle_sic_tb.sv
BENCH_RTL ?= $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
BENCH_CELL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_CELLS := $(BENCH_CELL_DIR)/primitives.v $(BENCH_CELL_DIR)/sky130_fd_sc_hd.v
BENCH_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=

# RUN EVERY LINE OF THE RUN LIST
# $(1) is the simulator command, $(2) the folder for the logs. A run passes only on a clean exit
# whose last line is BENCH PASS, with no failure printed anywhere in its log. The simulators' own closing
# lines (a dash, or the simulator's name) are skipped.
define bench_run_all
	@status=0; total_start=$$(date +%s.%N); \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  log=$(2)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(1) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$code -eq 0 ] && [ "$$(grep -v -e '^- ' -e '^poppy: ' $$log | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' -e '%Fatal' $$log; then \
	    printf 'pass  %-32s %6.1f s\n' "$$name" $$seconds; \
	  else \
	    printf 'FAIL  %-32s %6.1f s  exit %s, see %s\n' "$$name" $$seconds $$code $$log; \
	    grep -m 5 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log | sed 's/^/      /'; \
	    status=1; \
	  fi; \
	done < $(BENCH_RUNS); \
	printf 'total %.1f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$status
endef

# VERILATOR
$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_TB) $(BENCH_RTL) tools/bench.mk
	@mkdir -p $(@D)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) $(BENCH_DEFINES) -Mdir $(@D) \
	  $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_TB) > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

.PHONY: bench bench-four-state bench-macs
bench: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	$(call bench_run_all,$(BENCH_DIR)/verilator/V$(BENCH_TOP),$(BENCH_DIR)/verilator)

# POPPY
$(BENCH_DIR)/poppy/files.f: $(BENCH_TB) $(BENCH_RTL) tools/bench.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_DEFINES) --timescale 1ns/1ps $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_TB) > $@

bench-four-state: $(BENCH_DIR)/poppy/files.f
	$(call bench_run_all,poppy sim --threads 4 --build-threads 4 --cache $(BENCH_DIR)/poppy/cache -f $(BENCH_DIR)/poppy/files.f --top $(BENCH_TOP) --seed 1,$(BENCH_DIR)/poppy)

# MF_MACS SWEEP
# Each setting builds from its own copy of rtl/, because the bench may not override parameters.
bench-macs:
	@status=0; \
	for macs in $(BENCH_MACS); do \
	  dir=$(BENCH_DIR)/mf$$macs; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  sed -i -E 's/(MF_MACS[[:space:]]*=[[:space:]]*)[0-9]+/\1'$$macs'/' $$dir/rtl/sic_pkg.sv; \
	  if ! grep -q -E "MF_MACS[[:space:]]*=[[:space:]]*$$macs\b" $$dir/rtl/sic_pkg.sv; then \
	    echo "FAIL  mf$$macs: no MF_MACS setting found in sic_pkg.sv"; status=1; continue; \
	  fi; \
	  echo "MF_MACS $$macs"; \
	  files=""; for file in $(BENCH_RTL); do files="$$files $$dir/$$file"; done; \
	  $(MAKE) --no-print-directory -f tools/bench.mk bench BENCH_DIR=$$dir BENCH_RTL="$$files" || status=1; \
	done; \
	exit $$status
