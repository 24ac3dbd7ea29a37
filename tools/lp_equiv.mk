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
lp_equiv_run = ( cd $$(realpath $(1)) && timeout $$(( $(LP_EQUIV_BUDGET) + 30 )) $(EQUIV) --config job.yaml > equiv.log 2>&1 ); \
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
