# TOOL COMMANDS
SYNTH := gatesyn
PNR := laypnr -no_splash -threads $(THREADS) -exit
VIEWER := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
EQUIV := eqcheck

# PROOFS
# $(PROOF_LOCK) COMMAND runs one proof at a time, so that no two proofs of the flow share the machine
# when releases are built side by side. The lock is taken before a proof's budget and time-out start.
PROOF_LOCK = flock $(CURDIR)/build/.proofs.lock

ROUTER_OPTIONS := tools/router_options.tcl
METAL_ROUTER_OPTIONS := tools/metal_router_options.tcl

# SYNTHESIS
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/stamps/synth.md5
	@mkdir -p $(@D)
	DESIGN_TOP=$(DESIGN) SYNTH_DIR=$(@D) THREADS=$(THREADS) RTL_SOURCES="$(SOURCES)" $(if $(SYNTH_CLOCK_GATING),SYNTH_CLOCK_GATING=$(SYNTH_CLOCK_GATING)) \
	SLOW_LIB=$(SLOW_LIB) MACRO_LIB=$(MACRO_LIB) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	MACRO_LEF=$(MACRO_LEF) FUNC_SDC=$(FUNC_SDC) \
	$(SYNTH) --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log | tail -1

# LAYOUT STAGES
# $(call pnr,SCRIPT,LOG) runs one stage script with the flow's settings in the environment.
pnr = $(FLOW_ENV) $(PNR) -log $(2) $(1) > /dev/null 2>&1 || { tail -40 $(2); exit 1; }
