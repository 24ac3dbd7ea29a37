# TOOL COMMANDS
SYNTH := gatesyn
PNR := laypnr -no_splash -threads $(THREADS) -exit
VIEWER := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
EQUIV := eqcheck
ROUTER_OPTIONS := tools/router_options.tcl

# SYNTHESIS
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/stamps/synth.md5
	@mkdir -p $(@D)
	DESIGN_TOP=$(DESIGN) SYNTH_DIR=$(@D) THREADS=$(THREADS) RTL_SOURCES="$(SOURCES)" \
	SLOW_LIB=$(SLOW_LIB) MACRO_LIB=$(MACRO_LIB) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	MACRO_LEF=$(MACRO_LEF) FUNC_SDC=constraints/func.sdc \
	$(SYNTH) --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log | tail -1

# LAYOUT STAGES
# $(call pnr,SCRIPT,LOG) runs one stage script with the flow's settings in the environment.
pnr = $(FLOW_ENV) $(PNR) -log $(2) $(1) > /dev/null 2>&1 || { tail -40 $(2); exit 1; }

# EQUIVALENCE
# The placed netlist, with its scan chains, is proved against the RTL in functional mode. The proof
# runs in the real build folder with its inputs one folder below, and only exit 0 passes.
EQUIV_DIR := $(BUILD)/equiv

equiv: $(BUILD)/place/$(DESIGN).odb
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(DESIGN) --lib $(SLOW_LIB) --lib $(MACRO_LIB) --remove-port 'scan_out' \
	  -o $(EQUIV_DIR)/in/ref.v $(SOURCES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	echo 'read_db $(BUILD)/place/$(DESIGN).odb; write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $(EQUIV_DIR)/in/net.v' > $(EQUIV_DIR)/write.tcl
	$(FLOW_ENV) $(PNR) $(EQUIV_DIR)/write.tcl > $(EQUIV_DIR)/write.log 2>&1
	python3 flow/remove_port.py $(EQUIV_DIR)/in/net.v scan_out
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: ['$(SLOW_LIB)', '$(abspath $(MACRO_LIB))']" "registers: paired" "golden_x: free" "coarse_cells: true" \
	  "clock: ['core_clk', 'apb_clk']" "control_rule: off" "constants: {scan_en: 0, test_mode: 0}" \
	  "hints: ['$(abspath $(BUILD)/synth/stages)']" "budget_wall_s: 900" > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > equiv.log 2>&1 || { tail -20 equiv.log; exit 1; }
