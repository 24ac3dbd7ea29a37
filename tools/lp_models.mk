# RELEASE 1.3 PROOF MODELS IN POPPY
# The two macro models of lp-proof against the testbench's model and the kit's, over random cycles on
# a free and a gated clock. The fault run holds the testbench-style model to the kit's, which must fail.
LP_MODELS_DIR := build/lp_proof/compare

.PHONY: lp-proof-models lp-proof-models-fault

# $(call lp_models_run,DEFINES,LOG) renames the four models, runs the comparison and leaves its exit code in code.
lp_models_run = rm -rf $(LP_MODELS_DIR) && mkdir -p $(LP_MODELS_DIR) && \
  sed 's/^module $(MACRO)\b/module bench_model/' tb/$(MACRO).sv > $(LP_MODELS_DIR)/bench_model.sv && \
  sed 's/^module $(MACRO)\b/module kit_model/' $(MEMORIES)/verilog/$(MACRO).v > $(LP_MODELS_DIR)/kit_model.v && \
  sed 's/^module $(MACRO)\b/module proof_bench_model/' lp/proof/macro_bench.sv > $(LP_MODELS_DIR)/proof_bench_model.sv && \
  sed 's/^module $(MACRO)\b/module proof_kit_model/' lp/proof/macro_kit.sv > $(LP_MODELS_DIR)/proof_kit_model.sv && \
  [ $$(cat $(LP_MODELS_DIR)/*_model.* | grep -c '^module [a-z_]*model\b') -eq 4 ] && \
  timeout 300 poppy sim $(1) tb/sic_tb_pkg.sv $(LP_MODELS_DIR)/bench_model.sv $(LP_MODELS_DIR)/kit_model.v \
    $(LP_MODELS_DIR)/proof_bench_model.sv $(LP_MODELS_DIR)/proof_kit_model.sv lp/proof/macro_compare_tb.sv \
    --top macro_compare_tb --seed 1 > $(2) 2>&1; code=$$?

lp-proof-models:
	@$(call lp_models_run,,$(LP_MODELS_DIR).log); \
	if [ $$code -eq 0 ] && [ "$$(grep -v -e '^- ' -e '^poppy: ' $(LP_MODELS_DIR).log | tail -n 1)" = "MODEL COMPARE PASS" ] && \
	   ! grep -q -e 'MODEL COMPARE FAIL' -e 'BENCH FAIL' $(LP_MODELS_DIR).log; then \
	  grep 'words compared' $(LP_MODELS_DIR).log; echo "lp-proof-models: pass"; \
	else tail -5 $(LP_MODELS_DIR).log; echo "lp-proof-models: FAIL, exit $$code"; exit 1; fi

lp-proof-models-fault:
	@$(call lp_models_run,-DFAULT,$(LP_MODELS_DIR)_fault.log); \
	if [ $$code -eq 1 ] && grep -q 'MODEL COMPARE FAIL at .*kit free' $(LP_MODELS_DIR)_fault.log; then \
	  echo "lp-proof-models-fault: pass, the wrong model was caught"; \
	else echo "lp-proof-models-fault: FAIL, exit $$code"; exit 1; fi
