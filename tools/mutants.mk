# MUTANT SURVIVORS
MUTANT_DIR ?= build/mutants
MUTANT_PROOFS := build_start_no_reset core_reset_sync_no_reset
MUTANT_FAULT := core_reset_sync_set
# The two proofs take about 50 s and 30 s and the fault's about 3 s, at 4 threads on the reference
# machine of the tools notes; the budget is over fifteen times the longest.
MUTANT_BUDGET := 900

# UNITS LEFT AS BOXES
# Both designs keep these units as boxes, compared at their pins, so the proof claims more than the
# ports and the search sees only the control that the mutant reaches. The full design left 6,707
# registers without a reset unknown and ended with no answer.
MUTANT_DATAPATH := sic_matched_filter sic_signature_store sic_bank_port sic_decision
mutant_boxes_build_start_no_reset := $(MUTANT_DATAPATH) sic_loader sic_ranker sic_apb_regs
mutant_boxes_core_reset_sync_no_reset := $(MUTANT_DATAPATH) sic_loader sic_ranker sic_sequencer sic_signature_builder
mutant_boxes_core_reset_sync_set := $(mutant_boxes_core_reset_sync_no_reset)
mutant_boxes_served_increment := sic_signature_store sic_bank_port sic_ranker sic_signature_builder sic_apb_regs
mutant_boxes_ranker_cand_valid_high := $(MUTANT_DATAPATH) sic_signature_builder sic_apb_regs

# REFERENCE AND GATES
# $(call mutant_side,NAME,SIDE,SOURCES) writes one design as word cells and lowers it to gates, since
# the checker refuses word cells in the candidate. Undefined bits (unreached case defaults, reads past
# the end of a symbol array) become 0 in both designs alike.
define mutant_side
$(SYNTH) ref --top $(DESIGN) --lib $(SLOW_LIB) --lib $(MACRO_LIB) $(addprefix --blackbox ,$(mutant_boxes_$(1))) \
  -o $$dir/$(2).v --json $$dir/$(2).json $(3) > $$dir/$(2).log 2>&1 && \
TMPDIR=/tmp yosys -q -l $$dir/$(2).lower.log -p "read_liberty -lib $(SLOW_LIB); read_liberty -lib $(MACRO_LIB); \
  read_verilog -lib $$dir/$(2).v.boxes; read_json $$dir/$(2).json; hierarchy -top $(DESIGN); techmap; setundef -zero; \
  opt_clean; write_verilog -noattr -noexpr $$dir/in/$(2).v" > /dev/null 2>&1 && \
cp $$dir/$(2).v.boxes $$dir/in/$(2).v.boxes
endef

# ONE PROOF
# $(call mutant_prove,NAME) patches a copy of rtl/ with tests/mutants/NAME.patch, compares it with the
# frozen RTL and leaves the checker's exit code in code (9 where the job could not be made). Each clock
# ticks during the 4-cycle reset, so that the reset sets a flop that the mutant leaves without one, and
# both resets stay free afterwards.
define mutant_prove
dir=$(MUTANT_DIR)/$(1); start=$$(date +%s); code=9; \
rm -rf $$dir && mkdir -p $$dir/in && cp -r rtl $$dir/rtl && \
patch -p1 -s --batch --forward -d $$dir < tests/mutants/$(1).patch > $$dir/patch.log 2>&1 && \
$(call mutant_side,$(1),golden,$(SOURCES)) && \
$(call mutant_side,$(1),mutant,$(addprefix $$dir/,$(SOURCES))) && \
printf '%s\n' "input_paths:" "  - ['in/golden.v', 'in/golden.v.boxes']" "  - ['in/mutant.v', 'in/mutant.v.boxes']" \
  "verilog_design1_top: '$(DESIGN)'" "verilog_design2_top: '$(DESIGN)'" \
  "liberty_files: ['$(SLOW_LIB)', '$(abspath $(MACRO_LIB))']" "fine_cells: both" \
  "mode: reset" "reset: {core_rst_n: 0, apb_rst_n: 0}" "reset_cycles: 4" "settle_on: each_clock" \
  "unset_registers: coupled" "clock: ['core_clk', 'apb_clk']" "constants: {scan_en: 0, test_mode: 0}" \
  "control_rule: off" "golden_x: free" "threads: $(THREADS)" "budget_wall_s: $(MUTANT_BUDGET)" \
  "report_json: report.json" > $$dir/job.yaml && \
{ (cd $$(realpath $$dir) && exec $(PROOF_LOCK) timeout $$(( $(MUTANT_BUDGET) + 300 )) $(EQUIV) --config job.yaml > proof.log 2>&1); code=$$?; }; \
verdict=$$(grep -o 'Verdict: [A-Z-]*' $$dir/proof.log 2>/dev/null | tail -n 1); \
case "$$code $$verdict" in \
  "0 Verdict: EQUIVALENT") result=proved ;; \
  "1 Verdict: NOT-EQUIVALENT") result="difference found" ;; \
  "2 Verdict: INCONCLUSIVE") result="no answer" ;; \
  *) result="no result, see $$dir" ;; \
esac; \
printf '%-28s exit %s after %3s s  %s\n' $(1) $$code $$(( $$(date +%s) - start )) "$$result"
endef

.PHONY: mutant-proofs mutant-proofs-fault

mutant-proofs: $(MACRO_LIB)
	@status=0; \
	$(foreach name,$(MUTANT_PROOFS),$(call mutant_prove,$(name)); [ "$$result" = proved ] || status=1;) \
	if [ $$status -eq 0 ]; then echo "mutant-proofs: pass"; else echo "mutant-proofs: FAIL"; exit 1; fi

# The same flop with its reset value inverted is not equivalent, and only exit 1, a difference found,
# shows that the job can fail.
mutant-proofs-fault: $(MACRO_LIB)
	@$(call mutant_prove,$(MUTANT_FAULT)); \
	if [ "$$result" = "difference found" ]; then echo "mutant-proofs-fault: pass, the difference was found"; \
	else echo "mutant-proofs-fault: FAIL, $$result where a difference was wanted"; exit 1; fi

# A single proof by name, for the survivors that the checker leaves undecided.
mutant-proof-%: $(MACRO_LIB)
	@$(call mutant_prove,$*); [ "$$result" = proved ]
