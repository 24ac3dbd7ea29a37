# EQUIVALENCE
# The RTL is proved against the synthesized netlist, and that netlist against the placed one register
# by register, both in functional mode. Together they prove the placed netlist against the RTL.
EQUIV_FROM ?= $(BUILD)
EQUIV_DIR ?= $(EQUIV_FROM)/equiv
EQUIV_ODB = $(EQUIV_FROM)/place/$(DESIGN).odb
EQUIV_SYNTH = $(EQUIV_FROM)/synth

# At 4 threads on the reference machine of the tools notes the first job takes about 20 s and the
# second a few seconds; the budgets are over ten times that. A job ends at its verdict, so a budget
# only bounds one that finds none, and a time-out 30 s later stops a job that overruns its budget.
EQUIV_BUDGET_RTL := 300
EQUIV_BUDGET_LAYOUT := 120

.PHONY: equiv equiv-rtl equiv-fault patch-proof

# JOBS
# The RTL proof runs in mode replace with golden_x dont_care. The RTL reads hard_i and hard_q
# past their 22 entries where regen_symbol is above 22, which the reference holds as x and synthesis
# fills with any value, and the tool takes dont_care only with free registers.
# The hints are given by their real path, because a path through a link makes the tool drop them
# without failing, and the search then runs out of time.
equiv_libraries = "liberty_files: ['$$(realpath $(SLOW_LIB))', '$$(realpath $(MACRO_LIB))']"
equiv_common = "verilog_design1_top: '$(DESIGN)'" "verilog_design2_top: '$(DESIGN)'" $(equiv_libraries) \
  "clock: ['core_clk', 'apb_clk']" "control_rule: off" "constants: {scan_en: 0, test_mode: 0}" \
  "threads: $(THREADS)" "budget_rss_gb: 6"

# $(call equiv_rtl_inputs,FOLDER) writes the reference, the synthesized netlist and the first job.
define equiv_rtl_inputs
	@for input in $(EQUIV_SYNTH)/$(DESIGN).v $(EQUIV_SYNTH)/hints/hints.lec $(SLOW_LIB) $(MACRO_LIB); do \
	  test -f $$input || { echo "FAIL  no input $$input"; exit 1; }; \
	done
	rm -rf $(1) && mkdir -p $(1)/rtl/in $(1)/layout/in
	$(SYNTH) ref --top $(DESIGN) --lib $(SLOW_LIB) --lib $(MACRO_LIB) --remove-port scan_out \
	  -o $(1)/rtl/in/ref.v $(SOURCES) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	cp $(EQUIV_SYNTH)/$(DESIGN).v $(1)/rtl/in/synth.v
	python3 flow/remove_port.py $(1)/rtl/in/synth.v scan_out
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/synth.v', 'in/ref.v.boxes']" \
	  $(equiv_common) "mode: replace" "golden_x: dont_care" "coarse_cells: true" "clock_gates: as_enables" \
	  "hints: ['$$(realpath $(EQUIV_SYNTH)/hints)']" "budget_wall_s: $(EQUIV_BUDGET_RTL)" > $(1)/rtl/job.yaml
endef

# $(call equiv_inputs,FOLDER) writes the reference, both netlists and both jobs into FOLDER.
define equiv_inputs
	@for input in $(EQUIV_ODB) $(EQUIV_SYNTH)/$(DESIGN).v $(EQUIV_SYNTH)/hints/hints.lec $(SLOW_LIB) $(MACRO_LIB); do \
	  test -f $$input || { echo "FAIL  no input $$input"; exit 1; }; \
	done
	rm -rf $(1) && mkdir -p $(1)/rtl/in $(1)/layout/in
	$(SYNTH) ref --top $(DESIGN) --lib $(SLOW_LIB) --lib $(MACRO_LIB) --remove-port scan_out \
	  -o $(1)/rtl/in/ref.v $(SOURCES) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	cp $(EQUIV_SYNTH)/$(DESIGN).v $(1)/rtl/in/synth.v
	python3 flow/remove_port.py $(1)/rtl/in/synth.v scan_out
	cp $(1)/rtl/in/synth.v $(1)/layout/in/synth.v
	echo 'read_db $(EQUIV_ODB); write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $(1)/layout/in/placed.v' > $(1)/write.tcl
	$(PNR) $(1)/write.tcl > $(1)/write.log 2>&1 || { tail -20 $(1)/write.log; exit 1; }
	python3 flow/remove_port.py $(1)/layout/in/placed.v scan_out
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/synth.v', 'in/ref.v.boxes']" \
	  $(equiv_common) "mode: replace" "golden_x: dont_care" "coarse_cells: true" "clock_gates: as_enables" \
	  "hints: ['$$(realpath $(EQUIV_SYNTH)/hints)']" "budget_wall_s: $(EQUIV_BUDGET_RTL)" > $(1)/rtl/job.yaml
	printf '%s\n' "input_paths:" "  - ['in/synth.v']" "  - ['in/placed.v']" \
	  $(equiv_common) "registers: paired" "budget_wall_s: $(EQUIV_BUDGET_LAYOUT)" > $(1)/layout/job.yaml
endef

# $(call equiv_run,FOLDER,PROOF,BUDGET[,FILTER]) runs one proof in its real folder and leaves its exit code in
# code; its verdict lines and its time go through FILTER, cat unless a fault target gives $(expected). Its
# time leaves out the wait for the lock.
equiv_run = ( cd $$(realpath $(1)/$(2)) && $(PROOF_LOCK) sh -c 'start=$$(date +%s); timeout $$(( $(3) + 30 )) \
  $(EQUIV) --config job.yaml > equiv.log 2>&1; code=$$?; echo $$(( $$(date +%s) - start )) > seconds; exit $$code' ); code=$$?; \
  grep -h -e 'Verdict:' -e 'suspect:' $(1)/$(2)/equiv.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | $(or $(4),cat); \
  echo "$(2) proof: exit $$code after $$(cat $(1)/$(2)/seconds) s of a $(3) s budget, log $(1)/$(2)/equiv.log" | $(or $(4),cat)

equiv_proved = [ $$code -eq 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' $(1)/$(2)/equiv.log

# PROOF
equiv:
	$(call equiv_inputs,$(EQUIV_DIR))
	@$(call equiv_run,$(EQUIV_DIR),rtl,$(EQUIV_BUDGET_RTL)); \
	$(call equiv_proved,$(EQUIV_DIR),rtl) || { echo "equiv: FAIL, the synthesized netlist is not proved against the RTL"; exit 1; }; \
	$(call equiv_run,$(EQUIV_DIR),layout,$(EQUIV_BUDGET_LAYOUT)); \
	$(call equiv_proved,$(EQUIV_DIR),layout) || { echo "equiv: FAIL, the placed netlist is not proved against the synthesized one"; exit 1; }; \
	echo "equiv: pass, both proofs"

# The first proof alone, for a netlist whose layout CI does not build.
equiv-rtl:
	$(call equiv_rtl_inputs,$(EQUIV_DIR))
	@$(call equiv_run,$(EQUIV_DIR),rtl,$(EQUIV_BUDGET_RTL)); \
	$(call equiv_proved,$(EQUIV_DIR),rtl) || { echo "equiv-rtl: FAIL, the synthesized netlist is not proved against the RTL"; exit 1; }; \
	echo "equiv-rtl: pass"

# FAULT
# One gate that reads a matched-filter accumulator bit gives its complement in a copy of the placed
# netlist. The chain must fail at the layout proof with a difference, not a time-out, and name that gate.
EQUIV_FAULT_DIR ?= $(EQUIV_DIR)_fault
EQUIV_FAULT_NET := u_mf.g_mac[0].i_sum[0]

equiv-fault:
	$(call equiv_inputs,$(EQUIV_FAULT_DIR))
	python3 tests/equiv/invert_gate.py $(EQUIV_FAULT_DIR)/layout/in/placed.v '$(EQUIV_FAULT_NET)' \
	  $(EQUIV_FAULT_DIR)/layout/in/placed.v > $(EQUIV_FAULT_DIR)/fault.txt
	cat $(EQUIV_FAULT_DIR)/fault.txt
	@gate=$$(awk '{print $$2}' $(EQUIV_FAULT_DIR)/fault.txt); \
	$(call equiv_run,$(EQUIV_FAULT_DIR),rtl,$(EQUIV_BUDGET_RTL)); \
	$(call equiv_proved,$(EQUIV_FAULT_DIR),rtl) || { echo "equiv-fault: FAIL, the proof did not reach the faulty netlist"; exit 1; }; \
	$(call equiv_run,$(EQUIV_FAULT_DIR),layout,$(EQUIV_BUDGET_LAYOUT),$(expected)); \
	if [ $$code -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQUIV_FAULT_DIR)/layout/equiv.log && \
	   grep -qF "suspect: $$gate " $(EQUIV_FAULT_DIR)/layout/equiv.log; then \
	  echo "equiv-fault: pass, the inverted gate $$gate was caught"; \
	else \
	  echo "equiv-fault: FAIL, the inverted gate $$gate was not caught"; exit 1; \
	fi

# PATCH PROOF
# The metal patch of release 1.2 over the start database's cones against the new synthesis, at every
# changed register pin. PATCH_PROOF_DIR holds in/new.v and in/patched.v, each with a module
# metal_check of the same ports. PATCH_PROOF_FAULT=1 expects a difference instead.
PATCH_PROOF_FAULT ?= 0

patch-proof:
	@for input in $(PATCH_PROOF_DIR)/in/new.v $(PATCH_PROOF_DIR)/in/patched.v; do \
	  test -f $$input || { echo "FAIL  no input $$input"; exit 1; }; \
	done
	printf '%s\n' "input_paths:" "  - ['in/new.v']" "  - ['in/patched.v']" "verilog_design1_top: 'metal_check'" \
	  "verilog_design2_top: 'metal_check'" $(equiv_libraries) "threads: $(THREADS)" "budget_wall_s: 120" > $(PATCH_PROOF_DIR)/job.yaml
	@( cd $$(realpath $(PATCH_PROOF_DIR)) && $(PROOF_LOCK) timeout 150 $(EQUIV) --config job.yaml > equiv.log 2>&1 ); code=$$?; \
	grep -h -e 'Verdict:' -e 'Found difference' $(PATCH_PROOF_DIR)/equiv.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' \
	  | $(if $(filter 1,$(PATCH_PROOF_FAULT)),$(expected),cat); \
	if [ $(PATCH_PROOF_FAULT) -eq 0 ]; then \
	  [ $$code -eq 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' $(PATCH_PROOF_DIR)/equiv.log \
	    || { echo "patch-proof: FAIL, exit $$code"; exit 1; }; \
	  echo "patch-proof: pass, the start database with the patch equals the new synthesis at every changed pin"; \
	else \
	  [ $$code -eq 1 ] && grep -q 'Found difference for PO' $(PATCH_PROOF_DIR)/equiv.log \
	    || { echo "patch-proof: FAIL, the faulty patch was not caught (exit $$code)"; exit 1; }; \
	  echo "patch-proof: pass, the faulty patch was caught"; \
	fi
