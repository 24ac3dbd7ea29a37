# RELEASE 1.3 SRAM WRAPPER PROOF
# The 1.3 wrapper with its clock gate against the 1.2 wrapper, on the open prover, with the macro by
# two models: the testbench's and the kit's. Each release is patched into a copy of rtl/ and tb/ of
# its own.
LP_PROOF_DIR := build/lp_proof
LP_PROOF_FILES := lp/proof/sram.sby lp/proof/sram_miter.sv lp/proof/macro_bench.sv lp/proof/macro_kit.sv \
  lp/proof/clock_gate_cell.sv
LP_PROOF_TASKS := func_bench shift_bench free_bench func_kit shift_kit free_kit reach_bench reach_kit
LP_PROOF_FAULT_TASKS := fault_bench fault_kit
LP_PROOF_WALL ?= 170

.PHONY: lp-proof lp-proof-fault lp-proof-inputs

# INPUTS
# The fault opens the gate only on writes, so that 1.3 misses every read.
lp-proof-inputs:
	@test -n '$(METAL_PATCHES)' && test -n '$(LP_PATCHES)' || { echo "FAIL  the release patch lists are not defined"; exit 1; }
	@for tool in sby yosys yosys-smtbmc z3; do \
	  command -v $$tool > /dev/null || { echo "FAIL  $$tool is not installed"; exit 1; }; \
	done
	rm -rf $(LP_PROOF_DIR)/release12 $(LP_PROOF_DIR)/release13 $(LP_PROOF_DIR)/in
	mkdir -p $(LP_PROOF_DIR)/release12 $(LP_PROOF_DIR)/release13 $(LP_PROOF_DIR)/in
	cp -r rtl tb $(LP_PROOF_DIR)/release12/
	cp -r rtl tb $(LP_PROOF_DIR)/release13/
	for patch in $(METAL_PATCHES); do patch -s -p1 -d $(LP_PROOF_DIR)/release12 < $$patch || exit 1; done
	for patch in $(LP_PATCHES); do patch -s -p1 -d $(LP_PROOF_DIR)/release13 < $$patch || exit 1; done
	! find $(LP_PROOF_DIR)/release12 $(LP_PROOF_DIR)/release13 -name '*.orig' -o -name '*.rej' | grep -q .
	! cmp -s $(LP_PROOF_DIR)/release12/rtl/sic_sram.sv $(LP_PROOF_DIR)/release13/rtl/sic_sram.sv
	cp $(LP_PROOF_FILES) $(LP_PROOF_DIR)/in/
	cp $(LP_PROOF_DIR)/release12/rtl/sic_sram.sv $(LP_PROOF_DIR)/in/release12_sram.sv
	cp $(LP_PROOF_DIR)/release13/rtl/sic_sram.sv $(LP_PROOF_DIR)/in/release13_sram.sv
	cp $(LP_PROOF_DIR)/release13/rtl/sic_clock_gate.sv $(LP_PROOF_DIR)/in/release13_gate.sv
	sed 's/\.enable\( *\)(cs),/.enable\1(cs \&\& we),/' $(LP_PROOF_DIR)/in/release13_sram.sv > $(LP_PROOF_DIR)/in/fault_sram.sv
	! cmp -s $(LP_PROOF_DIR)/in/release13_sram.sv $(LP_PROOF_DIR)/in/fault_sram.sv

# $(call lp_proof_run,FOLDER,TASKS) runs the tasks in FOLDER and leaves the prover's exit code in code.
lp_proof_run = rm -rf $(1) && cp -r $(LP_PROOF_DIR)/in $(1) && \
  ( cd $(1) && $(PROOF_LOCK) timeout $(LP_PROOF_WALL) sby -f -j 4 sram.sby $(2) > sby.log 2>&1 ); code=$$?

# $(call lp_proof_task,FOLDER,TASK) gives the status word, exit code and processor seconds of one task.
lp_proof_task = $$(cat $(1)/sram_$(2)/status 2>/dev/null || echo MISSING)

# PROOF
# Every task must end in PASS with the closing line of the prover, a prove task by k-induction and a
# cover task with its goal reached. A time-out, UNKNOWN, ERROR or a missing task fails.
lp-proof: lp-proof-inputs
	@$(call lp_proof_run,$(LP_PROOF_DIR)/proof,$(LP_PROOF_TASKS)); \
	status=0; \
	[ $$code -eq 0 ] || { echo "FAIL  the prover ended with exit $$code, log $(LP_PROOF_DIR)/proof/sby.log"; status=1; }; \
	for task in $(LP_PROOF_TASKS); do \
	  log=$(LP_PROOF_DIR)/proof/sram_$$task/logfile.txt; \
	  case $$task in \
	    reach_bench) need='reached cover statement sram_miter.read_over_gap' ;; \
	    reach_kit) need='reached cover statement sram_miter.held_where_unknown' ;; \
	    *) need='successful proof by k-induction' ;; \
	  esac; \
	  set -- $(call lp_proof_task,$(LP_PROOF_DIR)/proof,$$task); \
	  if [ "$$1" = PASS ] && [ "$$2" = 0 ] && tail -n 1 $$log | grep -q 'DONE (PASS, rc=0)' && grep -q "$$need" $$log; then \
	    printf 'pass  %-12s %4s s of processor time  %s\n' $$task $$3 "$$need"; \
	  else \
	    printf 'FAIL  %-12s %s, see %s\n' $$task "$$*" $$log; status=1; \
	  fi; \
	done; \
	[ $$status -eq 0 ] || exit 1; \
	echo "lp-proof: pass, 1.3 equals 1.2, except that with the kit's model it holds rdata where 1.2 drives x"

# FAULT
# Each fault task must end in FAIL with a failed assertion and a counterexample trace.
lp-proof-fault: lp-proof-inputs
	@$(call lp_proof_run,$(LP_PROOF_DIR)/fault,$(LP_PROOF_FAULT_TASKS)); \
	status=0; \
	[ $$code -eq 2 ] || { echo "FAIL  the prover ended with exit $$code, not 2 for a failed proof"; status=1; }; \
	for task in $(LP_PROOF_FAULT_TASKS); do \
	  folder=$(LP_PROOF_DIR)/fault/sram_$$task; \
	  set -- $(call lp_proof_task,$(LP_PROOF_DIR)/fault,$$task); \
	  if [ "$$1" = FAIL ] && tail -n 1 $$folder/logfile.txt | grep -q 'DONE (FAIL, rc=2)' && \
	     grep -q 'Assert failed in sram_miter' $$folder/logfile.txt && [ -s $$folder/engine_0/trace.vcd ]; then \
	    printf 'pass  %-12s caught: %s\n' $$task "$$(grep -o 'Assert failed in sram_miter: [a-z_]*' $$folder/logfile.txt | sed 's/.*: //' | sort -u | xargs)"; \
	  else \
	    printf 'FAIL  %-12s %s, the wrong gate was not caught\n' $$task "$$*"; status=1; \
	  fi; \
	done; \
	[ $$status -eq 0 ] || exit 1; \
	echo "lp-proof-fault: pass, a gate enabled by cs && we fails the proof with a counterexample"
