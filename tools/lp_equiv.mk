# RELEASE 1.3 SRAM WRAPPER IN EQCHECK
# eqcheck on the 1.2 wrapper against the 1.3 one, in functional mode. With the macro as a box it
# compares the macro's pins, and clk0 differs there by design. With the macro as the proof's model of
# the testbench's behaviour it finds no relation between the registers inside its budget. The wrapper
# is proved by lp-proof on the open prover, and this target records the two verdicts. It fails where
# eqcheck cannot run, refuses a job, or gives a verdict other than these.
LP_EQUIV_DIR := build/lp_proof/equiv
LP_EQUIV_BUDGET := 60

.PHONY: lp-equiv-sram

# $(call lp_equiv_job,FOLDER,EXTRA KEYS) writes the job file of one run.
lp_equiv_job = printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: 'sic_sram'" "verilog_design2_top: 'sic_sram'" \
  "liberty_files: ['$$(realpath $(SLOW_LIB))', '$$(realpath $(MACRO_LIB))']" "clock: ['clk']" \
  "constants: {scan_en: 0}" "clock_gates: as_enables" "coarse_cells: true" "threads: $(THREADS)" \
  "budget_wall_s: $(LP_EQUIV_BUDGET)" $(2) > $(1)/job.yaml

# $(call lp_equiv_run,FOLDER) runs one job in its real folder and leaves its exit code in code.
lp_equiv_run = ( cd $$(realpath $(1)) && $(PROOF_LOCK) timeout $$(( $(LP_EQUIV_BUDGET) + 30 )) $(EQUIV) --config job.yaml > equiv.log 2>&1 ); \
  code=$$?; grep -h -e 'Verdict:' -e 'points that differ' $(1)/equiv.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'

lp-equiv-sram: lp-proof-inputs $(MACRO_LIB)
	rm -rf $(LP_EQUIV_DIR) && mkdir -p $(LP_EQUIV_DIR)/box/in $(LP_EQUIV_DIR)/model/in
	sed '/^  input  logic        clk,$$/a\  input  logic        scan_en,' $(LP_PROOF_DIR)/in/release12_sram.sv > $(LP_EQUIV_DIR)/release12_sram.sv
	grep -q 'scan_en' $(LP_EQUIV_DIR)/release12_sram.sv

# MACRO AS A BOX
	$(SYNTH) ref --top sic_sram --lib $(SLOW_LIB) --lib $(MACRO_LIB) -o $(LP_EQUIV_DIR)/box/in/ref.v \
	  $(LP_EQUIV_DIR)/release12_sram.sv > $(LP_EQUIV_DIR)/box/ref.log 2>&1 || { tail -5 $(LP_EQUIV_DIR)/box/ref.log; exit 1; }
	$(SYNTH) --top sic_sram --lib $(SLOW_LIB) --lib $(MACRO_LIB) --same-polarity --threads $(THREADS) \
	  -o $(LP_EQUIV_DIR)/box/in/net.v $(LP_PROOF_DIR)/in/release13_sram.sv $(LP_PROOF_DIR)/in/release13_gate.sv \
	  > $(LP_EQUIV_DIR)/box/synth.log 2>&1 || { tail -5 $(LP_EQUIV_DIR)/box/synth.log; exit 1; }
	$(call lp_equiv_job,$(LP_EQUIV_DIR)/box)

# MACRO AS ITS MODEL
# The model's 8,192 memory bits are over the synthesis default of 4,096.
	$(SYNTH) ref --top sic_sram --lib $(SLOW_LIB) -o $(LP_EQUIV_DIR)/model/in/ref.v \
	  $(LP_EQUIV_DIR)/release12_sram.sv lp/proof/macro_bench.sv > $(LP_EQUIV_DIR)/model/ref.log 2>&1 \
	  || { tail -5 $(LP_EQUIV_DIR)/model/ref.log; exit 1; }
	printf '%s\n' "set_thread_count $(THREADS)" "read_liberty $(SLOW_LIB)" "set_memory_limit 8192" \
	  "read_rtl -top sic_sram $(LP_PROOF_DIR)/in/release13_sram.sv $(LP_PROOF_DIR)/in/release13_gate.sv lp/proof/macro_bench.sv" \
	  "set_register_policy keep" "set_keep_registers" "set_design_rules -same_polarity -keep_cells" "link_design sic_sram" \
	  "synthesize" "write_netlist $(LP_EQUIV_DIR)/model/in/net.v" > $(LP_EQUIV_DIR)/model/synth.tcl
	$(SYNTH) $(LP_EQUIV_DIR)/model/synth.tcl > $(LP_EQUIV_DIR)/model/synth.log 2>&1 || { tail -5 $(LP_EQUIV_DIR)/model/synth.log; exit 1; }
	$(call lp_equiv_job,$(LP_EQUIV_DIR)/model,"mode: settled")

# VERDICTS
	@$(call lp_equiv_run,$(LP_EQUIV_DIR)/box); \
	[ $$code -eq 0 ] || { [ $$code -eq 1 ] && grep -q 'points that differ.*u_macro.clk0' $(LP_EQUIV_DIR)/box/equiv.log; } \
	  || { echo "lp-equiv-sram: FAIL, the box run ended with exit $$code"; exit 1; }; \
	box=$$code; \
	$(call lp_equiv_run,$(LP_EQUIV_DIR)/model); \
	[ $$code -eq 0 ] || [ $$code -eq 2 ] || { echo "lp-equiv-sram: FAIL, the model run ended with exit $$code"; exit 1; }; \
	if [ $$code -eq 0 ]; then \
	  echo "lp-equiv-sram: eqcheck proves the wrapper with the macro's model"; \
	else \
	  echo "lp-equiv-sram: eqcheck leaves the wrapper unproved (box exit $$box, model exit $$code), lp-proof proves it"; \
	fi

# RELEASE 1.3 TOP LEVEL IN EQCHECK
# The 1.3 top against the 1.2 top in functional mode, with the ten macros as boxes compared at their
# pins. 1.3 clocks each macro through its wrapper's gate, and the wrapper proof (lp-proof) covers what
# the gate does. In a copy of the 1.3 netlist every clk0 is joined to core_clk again, and then all else
# must be equal: the ports, the registers and every other macro pin. The fault gives one macro the
# select of its neighbour in the 1.3 RTL and must fail at that macro's csb0 alone.
LP_TOP_DIR := build/lp_proof/top
LP_TOP_FAULT_DIR := build/lp_proof/top_fault
# At 4 threads on the reference machine of the tools notes the good job ends EQUIVALENT in about 20 s
# and the fault's job NOT-EQUIVALENT in 250 to 320 s, or about 600 s with half a core for each thread.
# A job ends at its verdict, so the budget only bounds one that finds none: 1,500 s is about five
# times the fault's time.
LP_TOP_BUDGET := 1500
LP_TOP_MACROS := 10
LP_TOP_FAULT_MACRO := u_res_a1_b0
lp_top_sources = $(patsubst rtl/%,$(1)/rtl/%,$(SOURCES))

# $(call lp_top_inputs,FOLDER,RELEASE 1.3 COPY) writes the 1.2 reference, the 1.3 netlist with its macro
# clocks joined to core_clk, and the job.
define lp_top_inputs
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH) ref --top $(DESIGN) --lib $(SLOW_LIB) --lib $(MACRO_LIB) -o $(1)/in/ref.v \
	  $(call lp_top_sources,$(LP_PROOF_DIR)/release12) > $(1)/ref.log 2>&1 || { tail -5 $(1)/ref.log; exit 1; }
	$(SYNTH) --top $(DESIGN) --lib $(SLOW_LIB) --lib $(MACRO_LIB) --same-polarity --registers keep --threads $(THREADS) \
	  --hints $(1)/hints -o $(1)/gated.v $(call lp_top_sources,$(2)) > $(1)/synth.log 2>&1 || { tail -5 $(1)/synth.log; exit 1; }
	test $$(grep -c '^  $(MACRO) ' $(1)/gated.v) -eq $(LP_TOP_MACROS)
	! grep -q '^    \.clk0(core_clk),$$' $(1)/gated.v
	sed 's/^    \.clk0(_[0-9]*_),$$/    .clk0(core_clk),/' $(1)/gated.v > $(1)/in/net.v
	test $$(grep -c '^    \.clk0(core_clk),$$' $(1)/in/net.v) -eq $(LP_TOP_MACROS)
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	  $(equiv_common) "mode: replace" "golden_x: dont_care" "coarse_cells: true" "clock_gates: as_enables" \
	  "hints: ['$$(realpath $(1)/hints)']" "budget_wall_s: $(LP_TOP_BUDGET)" > $(1)/job.yaml
endef

# $(call lp_top_run,FOLDER[,FILTER]) runs the top-level job in FOLDER and leaves its exit code in code; its
# verdict lines and its time go through FILTER, cat unless a fault target gives $(expected).
lp_top_run = ( cd $$(realpath $(1)) && $(PROOF_LOCK) sh -c 'start=$$(date +%s); timeout $$(( $(LP_TOP_BUDGET) + 30 )) \
  $(EQUIV) --config job.yaml > equiv.log 2>&1; code=$$?; echo $$(( $$(date +%s) - start )) > seconds; exit $$code' ); \
  code=$$?; grep -h -e 'Verdict:' -e 'points that differ' $(1)/equiv.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | $(or $(2),cat); \
  echo "eqcheck: exit $$code after $$(cat $(1)/seconds) s of a $(LP_TOP_BUDGET) s budget, log $(1)/equiv.log" | $(or $(2),cat)

.PHONY: lp-equiv-top lp-equiv-top-fault

lp-equiv-top: lp-proof-inputs $(MACRO_LIB)
	$(call lp_top_inputs,$(LP_TOP_DIR),$(LP_PROOF_DIR)/release13)
	@$(call lp_top_run,$(LP_TOP_DIR)); \
	[ $$code -eq 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' $(LP_TOP_DIR)/equiv.log \
	  || { echo "lp-equiv-top: FAIL, exit $$code, log $(LP_TOP_DIR)/equiv.log"; exit 1; }; \
	echo "lp-equiv-top: pass, the top of $(LP_BUILD)/synth equals the 1.2 top at every port, register and macro pin but clk0"

lp-equiv-top-fault: lp-proof-inputs $(MACRO_LIB)
	rm -rf $(LP_TOP_FAULT_DIR).src && cp -r $(LP_PROOF_DIR)/release13 $(LP_TOP_FAULT_DIR).src
	sed -i '/^  sic_sram $(LP_TOP_FAULT_MACRO) (/,/^  );/s/\.cs    (res_cs\[1\]\[0\])/.cs    (res_cs[1][1])/' \
	  $(LP_TOP_FAULT_DIR).src/rtl/prattle_sic.sv
	test $$(diff $(LP_PROOF_DIR)/release13/rtl/prattle_sic.sv $(LP_TOP_FAULT_DIR).src/rtl/prattle_sic.sv | grep -c '^>') -eq 1
	$(call lp_top_inputs,$(LP_TOP_FAULT_DIR),$(LP_TOP_FAULT_DIR).src)
	@$(call lp_top_run,$(LP_TOP_FAULT_DIR),$(expected)); \
	if [ $$code -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(LP_TOP_FAULT_DIR)/equiv.log && \
	   grep -q 'points that differ, with registers paired by name or behaviour (1): $(LP_TOP_FAULT_MACRO).u_macro.csb0$$' \
	     $(LP_TOP_FAULT_DIR)/equiv.log; then \
	  echo "lp-equiv-top-fault: pass, the moved select of $(LP_TOP_FAULT_MACRO) was caught at its csb0 alone"; \
	else \
	  echo "lp-equiv-top-fault: FAIL, exit $$code, the moved select was not caught at $(LP_TOP_FAULT_MACRO).u_macro.csb0 alone"; exit 1; \
	fi
