DESIGN := prattle_sic
BUILD ?= build/flow
THREADS := 4
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
SHELL := /bin/bash
# The functional constraints. The 86 MHz grade (fast/) gives its own, derived from these.
FUNC_SDC ?= constraints/func.sdc

SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# KIT
PLATFORM := $(FLOW_HOME)/platforms/sky130hd
CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
MEMORIES := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MACRO := sky130_sram_1kbyte_1rw1r_32x256_8
KIT := build/flow/kit
TECH_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
SLOW_LIB := $(CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TYPICAL_LIB := $(CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
FAST_LIB := $(CELLS)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
MACRO_LEF := $(KIT)/lef/$(MACRO).lef
MACRO_LIB := $(KIT)/lib/$(MACRO)_TT_1p8V_25C.lib

include tools/tools.mk
include tools/bench.mk
include tools/checks.mk
include tools/equiv.mk
include tools/mutants.mk
.DEFAULT_GOAL := all

FLOW_ENV = DESIGN_TOP=$(DESIGN) BUILD=$(BUILD) ROUTER_OPTIONS=$(ROUTER_OPTIONS) PLATFORM=$(PLATFORM) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
  MACRO_LEF=$(MACRO_LEF) SLOW_LIB=$(SLOW_LIB) TYPICAL_LIB=$(TYPICAL_LIB) FAST_LIB=$(FAST_LIB) \
  MACRO_LIB=$(MACRO_LIB) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=constraints/shift.sdc

.PHONY: all kit synth floorplan grid place picture check equiv early ci clean FORCE
.DELETE_ON_ERROR:

all: place picture

# FAULT TARGETS
# A fault target runs a check on a broken copy, where the check must fail. What the check prints there
# is shown through $(expected), so that none of it reads as a failure of the build: a fault target's own
# verdict is its last line, '<target>: pass, ...' or '<target>: FAIL, ...'.
expected = sed 's/^/    expected on the broken copy: /'

# STAGE STAMPS
# A stamp changes only when the content of its inputs changes, so a touched file redoes nothing.
stamp = @mkdir -p $(@D); md5sum $(filter-out FORCE,$^) > $@.new; cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# MEMORY SET
# The flow and the sign-off see only this copy, which leaves the 512x32 macro out. The 256x32 LEF gains
# a gate area on each input so that antenna repair protects its pins. Its Liberty is characterized to
# 0.04 ns of input slew, which no cell meets, and the copy holds every address, data, mask and select
# input to 0.5 ns instead, the bound that the floorplan notes derive. SDC can limit slew only on the
# design, ports and clocks, so the bound is set on the pins here. The copy is made aside and moved in
# whole, so that a run reading the kit never sees a half-edited view.
kit: $(MACRO_LEF) $(MACRO_LIB)

$(MACRO_LEF) $(MACRO_LIB) &: $(MEMORIES)/lef/$(MACRO).lef $(MEMORIES)/lib/$(MACRO)_TT_1p8V_25C.lib Makefile
	rm -rf $(KIT).new && mkdir -p $(KIT).new
	for folder in lef lib gds verilog; do \
	  mkdir -p $(KIT).new/$$folder; \
	  find $(MEMORIES)/$$folder -maxdepth 1 -type f ! -name '*32x512*' -exec cp {} $(KIT).new/$$folder/ \; ; \
	done
	sed -i '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $(KIT).new/lef/$(MACRO).lef
	sed -i 's/max_transition *: *0.04 *;/max_transition : 0.5 ;/' $(KIT).new/lib/$(notdir $(MACRO_LIB))
	sed -i '/bus(din0)\|pin(csb0)\|pin(web0)/,/direction *: *input/s/\(direction *: *input *;\)/\1 max_transition : 0.5 ;/' $(KIT).new/lib/$(notdir $(MACRO_LIB))
	test $$(grep -c 'max_transition : 0.5 ;' $(KIT).new/lib/$(notdir $(MACRO_LIB))) -eq 6
	! ls $(KIT).new/*/*32x512* 2>/dev/null
	rm -rf $(KIT) && mv $(KIT).new $(KIT)

# SYNTHESIS
synth: $(BUILD)/synth/$(DESIGN).v

$(BUILD)/stamps/synth.md5: $(SOURCES) $(FUNC_SDC) tools/synth.tcl $(MACRO_LIB) $(MACRO_LEF) FORCE
	$(stamp)

# FLOORPLAN, GRID AND PLACEMENT
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
grid: $(BUILD)/grid/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb

$(BUILD)/stamps/floorplan.md5: $(BUILD)/synth/$(DESIGN).v flow/setup.tcl flow/wire_rc.tcl $(ROUTER_OPTIONS) flow/floorplan.tcl flow/scan.tcl $(FUNC_SDC) FORCE
	$(stamp)

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/stamps/floorplan.md5
	@mkdir -p $(@D)
	$(call pnr,flow/floorplan.tcl,$(@D)/floorplan.log)

$(BUILD)/stamps/grid.md5: $(BUILD)/floorplan/$(DESIGN).odb flow/setup.tcl flow/wire_rc.tcl $(ROUTER_OPTIONS) flow/pdn.tcl FORCE
	$(stamp)

$(BUILD)/grid/$(DESIGN).odb: $(BUILD)/stamps/grid.md5
	@mkdir -p $(@D)
	$(call pnr,flow/pdn.tcl,$(@D)/grid.log)

$(BUILD)/stamps/place.md5: $(BUILD)/grid/$(DESIGN).odb flow/setup.tcl flow/wire_rc.tcl $(ROUTER_OPTIONS) flow/place.tcl flow/scan.tcl flow/congestion_map.py \
  $(FUNC_SDC) constraints/shift.sdc FORCE
	$(stamp)

# The congestion map and its tile table go beside the placed database.
$(BUILD)/place/$(DESIGN).odb: $(BUILD)/stamps/place.md5
	@mkdir -p $(@D)
	$(call pnr,flow/place.tcl,$(@D)/place.log)
	python3 flow/congestion_map.py $(@D)/congestion.rpt --def $(@D)/$(DESIGN).def --macro-lef $(MACRO_LEF) --out $(@D)

# The router draws no pictures, so the placed DEF is drawn by the viewer.
picture: $(BUILD)/place/layout.png

$(BUILD)/place/layout.png: $(BUILD)/place/$(DESIGN).odb flow/picture.tcl
	$(FLOW_ENV) $(VIEWER) flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

# CHECKS
# Each mode is checked in a session of its own, because constraints read later add to earlier ones.
check: $(BUILD)/place/$(DESIGN).odb
	for sdc in $(FUNC_SDC) constraints/shift.sdc; do \
	  CHECK_SDC=$$sdc $(FLOW_ENV) $(PNR) -log $(BUILD)/place/check_$$(basename $$sdc .sdc).log flow/checks/constraints.tcl > /dev/null 2>&1 \
	    || { tail -5 $(BUILD)/place/check_$$(basename $$sdc .sdc).log; exit 1; }; \
	done
	$(FLOW_ENV) $(PNR) -log $(BUILD)/place/check_floorplan_scan.log flow/checks/floorplan_scan.tcl > /dev/null 2>&1 \
	  || { grep FAIL $(BUILD)/place/check_floorplan_scan.log | head -20; exit 1; }
	grep -h "constraint check\|utilization\|chain\|floorplan and scan" $(BUILD)/place/check_*.log

early: $(BUILD)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).def --out $(BUILD)/signoff-early

ci:
	for name in $$(ls tests/cases/*.cfg.hex | xargs -n 1 basename | sed 's/\.cfg\.hex$$//'); do \
	  python3 model/sic_model.py tests/cases/$$name || exit 1; \
	done
	python3 model/check_cancellation.py tests/cases/full
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
	$(MAKE) place
	$(MAKE) check early equiv equiv-fault mutant-proofs mutant-proofs-fault
	$(MAKE) ci-eco
	$(MAKE) ci-metal
	$(MAKE) ci-lp
	$(MAKE) ci-fast
	$(MAKE) ci-square

clean:
	rm -rf $(BUILD)
include flow/backend.mk
include flow/views.mk
include flow/integration.mk
include eco/eco.mk
include eco/metal/metal.mk
include lp/lp.mk
include fast/fast.mk
include fast/checks.mk
include lp/checks.mk
include lp/correlate/correlate.mk
include lp/power.mk
include lp/proof/proof.mk
include tools/lp_equiv.mk
include tools/lp_models.mk
include square/square.mk
include square/checks.mk
