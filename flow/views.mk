FINAL_DEF ?= $(BUILD)/final/$(DESIGN).def
FINAL_GDS ?= $(FINAL_DEF:.def=.gds)
PLACED_DEF ?= $(BUILD)/place/$(DESIGN).def
VIEWS ?= $(BUILD)/views
VIEW_WORK = $(VIEWS)/work
VIEW_MODES := func shift
SLOW_CORNER := ss_100C_1v60
RCX_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
VIEW_SPEFS = $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)
VIEW_FILES = $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_power.v $(VIEW_SPEFS) \
  $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
VIEW_ENV = VIEWS=$(VIEWS) FINAL_DEF=$(FINAL_DEF) $(FLOW_ENV)
# The macro's LEF and Liberty are read but are no prerequisites, so that no view rule can start the
# rule that rebuilds the flow's copy of the memory set.
VIEW_INPUTS = $(FINAL_DEF) $(TECH_LEF) $(CELL_LEF) flow/views.tcl

# $(call view_step,STEP,LOG,TOOL) runs one step of the views script and shows the log's end if it fails.
view_step = @mkdir -p $(VIEW_WORK); VIEW_STEP=$(1) $(VIEW_ENV) $(3) -log $(VIEW_WORK)/$(2).log flow/views.tcl > /dev/null 2>&1 \
  || { tail -20 $(VIEW_WORK)/$(2).log; exit 1; }

.PHONY: views views-check views-check-fault macro-slots macro-slots-fault

# HAND-OFF VIEWS
# Every view is written from the final layout. Set FINAL_DEF and VIEWS to write them from another one.
views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES) | awk '{print $$5, $$9}'

$(VIEWS)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# The router's own extraction gave 5.5% more capacitance than the sign-off's on the same layout (run
# R24), so the parasitics are extracted by OpenROAD with the sign-off's rules.
$(VIEW_SPEFS) &: $(VIEW_INPUTS)
	$(call view_step,parasitics,parasitics,RCX_RULES=$(RCX_RULES) $(VIEWER) -threads $(THREADS))

$(VIEW_WORK)/model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@
	! cmp -s $< $@

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_%.spef $(VIEW_WORK)/model.sdc $(VIEW_INPUTS)
	$(call view_step,model,model_$*,VIEW_CORNER=$* VIEW_LIB=$(call lib_of,$*) VIEW_SDC=$(VIEW_WORK)/model.sdc $(PNR))
	test -s $@

$(VIEWS)/$(DESIGN)_func.sdc: $(FUNC_SDC)
$(VIEWS)/$(DESIGN)_shift.sdc: constraints/shift.sdc

$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/$(DESIGN)_$(SLOW_CORNER).spef $(VIEW_INPUTS)
	test $(words $(filter %.sdc,$^)) -eq 1
	$(call view_step,constraints,constraints_$*,VIEW_MODE=$* VIEW_SDC=$(filter %.sdc,$^) VIEW_CORNER=$(SLOW_CORNER) VIEW_LIB=$(call lib_of,$(SLOW_CORNER)) $(PNR))
	test -s $@

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_power.v &: $(VIEW_INPUTS)
	$(call view_step,abstract,abstract,$(PNR))
	grep -q '^END LIBRARY' $(VIEWS)/$(DESIGN).lef

# VIEWS AGAINST THE LAYOUT
# The abstract's outline and pins against the final DEF, and each corner's model against the block's
# own port paths at that corner, timed on the same layout, parasitics and constraints. The broken
# copies are the abstract with one pin moved up by a met3 track and the slow model with the first
# setup value of one input raised by 0.2 ns, and each must fail on that pin alone.
VIEW_TOLERANCE_NS := 0.02
FAULT_PIN := chip_data[5]
FAULT_ARC_PIN := tap_data[3]
VIEW_PORTS = $(foreach corner,$(CORNERS),$(VIEW_WORK)/ports_$(corner).rpt)

# $(call views_check,LEF,CORNER,MODEL,LOG) runs the comparison and leaves its exit code in code.
views_check = python3 flow/checks/views_check.py --def $(FINAL_DEF) --lef $(1) --corner $(2) --lib $(3) \
  --ports $(VIEW_WORK)/ports_$(2).rpt --sdc $(VIEW_WORK)/model.sdc --tolerance-ns $(VIEW_TOLERANCE_NS) > $(4) 2>&1; code=$$?

$(VIEW_WORK)/ports_%.rpt: $(VIEWS)/$(DESIGN)_%.spef $(VIEW_WORK)/model.sdc $(VIEW_INPUTS) flow/checks/views_check.tcl
	VIEW_LIB=$(call lib_of,$*) VIEW_SPEF=$< VIEW_SDC=$(VIEW_WORK)/model.sdc CHECK_REPORT=$@ $(VIEW_ENV) \
	  $(PNR) -log $(VIEW_WORK)/ports_$*.log flow/checks/views_check.tcl > /dev/null 2>&1 || { tail -20 $(VIEW_WORK)/ports_$*.log; exit 1; }
	grep -q '^END OF PORTS$$' $@

views-check: $(VIEWS)/$(DESIGN).lef $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) $(VIEW_PORTS) \
  flow/checks/views_check.py
	@status=0; \
	for corner in $(CORNERS); do \
	  log=$(VIEW_WORK)/views_check_$$corner.log; \
	  $(call views_check,$(VIEWS)/$(DESIGN).lef,$$corner,$(VIEWS)/$(DESIGN)_$$corner.lib,$$log); \
	  echo "$$corner:"; grep -v -e '^ok ' -e '^note: ' $$log; \
	  echo "$$(grep -c '^note: ' $$log) arcs not compared, listed in $$log"; \
	  if [ $$code -ne 0 ] || [ "$$(tail -n 1 $$log)" != "VIEWS CHECK PASS" ]; then status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "views-check: pass"; else echo "views-check: FAIL"; fi; \
	exit $$status

$(VIEW_WORK)/broken/$(DESIGN).lef: $(VIEWS)/$(DESIGN).lef
	@mkdir -p $(@D)
	awk -v pin='$(FAULT_PIN)' '$$1 == "PIN" && $$2 == pin { inside = 1 } \
	  inside && $$1 == "RECT" { $$3 += 0.68; $$5 += 0.68; inside = 0 } { print }' $< > $@
	! cmp -s $< $@

$(VIEW_WORK)/broken/$(DESIGN)_$(SLOW_CORNER).lib: $(VIEWS)/$(DESIGN)_$(SLOW_CORNER).lib
	@mkdir -p $(@D)
	awk -v pin='pin("$(FAULT_ARC_PIN)")' 'index($$0, pin) { inside = 1 } inside && /timing_type : setup_rising/ { setup = 1 } \
	  setup && /values\("/ { match($$0, /-?[0-9.]+/); $$0 = substr($$0, 1, RSTART - 1) sprintf("%.5f", substr($$0, RSTART, RLENGTH) + 0.2) \
	  substr($$0, RSTART + RLENGTH); inside = 0; setup = 0 } { print }' $< > $@
	! cmp -s $< $@

views-check-fault: $(VIEW_WORK)/broken/$(DESIGN).lef $(VIEW_WORK)/broken/$(DESIGN)_$(SLOW_CORNER).lib \
  $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_$(SLOW_CORNER).lib $(VIEW_WORK)/ports_$(SLOW_CORNER).rpt flow/checks/views_check.py
	@status=0; \
	log=$(VIEW_WORK)/broken/lef_check.log; \
	$(call views_check,$(VIEW_WORK)/broken/$(DESIGN).lef,$(SLOW_CORNER),$(VIEWS)/$(DESIGN)_$(SLOW_CORNER).lib,$$log); \
	grep '^FAIL' $$log | $(expected); \
	if [ $$code -eq 1 ] && [ $$(grep -c '^FAIL' $$log) -eq 1 ] && grep -qF 'FAIL pin $(FAULT_PIN) ' $$log; then \
	  echo "views-check-fault: pass, the moved pin $(FAULT_PIN) was caught"; \
	else \
	  echo "views-check-fault: FAIL, the moved pin $(FAULT_PIN) was not caught"; status=1; \
	fi; \
	log=$(VIEW_WORK)/broken/lib_check.log; \
	$(call views_check,$(VIEWS)/$(DESIGN).lef,$(SLOW_CORNER),$(VIEW_WORK)/broken/$(DESIGN)_$(SLOW_CORNER).lib,$$log); \
	grep '^FAIL' $$log | $(expected); \
	if [ $$code -eq 1 ] && [ $$(grep -c '^FAIL' $$log) -eq 1 ] && grep -qF 'FAIL arc $(FAULT_ARC_PIN) ' $$log; then \
	  echo "views-check-fault: pass, the changed arc of $(FAULT_ARC_PIN) was caught"; \
	else \
	  echo "views-check-fault: FAIL, the changed arc of $(FAULT_ARC_PIN) was not caught"; status=1; \
	fi; \
	exit $$status

# MACRO SLOTS
# Both final netlists and the placed DEF must hold exactly the ten 256x32 macros of the floorplan's
# slots. One broken copy of the netlist names the withdrawn 512x32 macro in one instance, and one copy
# of the placed DEF moves one macro a gcell east, off its column.
FAULT_MACRO_INSTANCE := u_res_a2_b1.u_macro
FAULT_SLOT_INSTANCE := u_chan_b1.u_macro
FAULT_MACRO := $(subst 32x256,32x512,$(MACRO))

# $(call macro_slots,NETLISTS,DEF,LOG) runs the check and leaves its exit code in code.
macro_slots = python3 flow/checks/macro_slots.py $(foreach netlist,$(1),--netlist $(netlist)) --def $(2) \
  --floorplan flow/floorplan.tcl --macro $(MACRO) --macro-lef $(MACRO_LEF) --cell-lef $(CELL_LEF) > $(3) 2>&1; code=$$?

macro-slots: $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_power.v $(PLACED_DEF) flow/floorplan.tcl flow/checks/macro_slots.py
	@mkdir -p $(VIEW_WORK); \
	log=$(VIEW_WORK)/macro_slots.log; \
	$(call macro_slots,$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_power.v,$(PLACED_DEF),$$log); \
	cat $$log; \
	if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "MACRO SLOTS PASS" ]; then \
	  echo "macro-slots: pass"; \
	else \
	  echo "macro-slots: FAIL"; exit 1; \
	fi

$(VIEW_WORK)/broken/$(DESIGN).v: $(VIEWS)/$(DESIGN).v
	@mkdir -p $(@D)
	sed 's/^\( *\)$(MACRO) \(\\$(FAULT_MACRO_INSTANCE) \)/\1$(FAULT_MACRO) \2/' $< > $@
	test $$(grep -c '$(FAULT_MACRO)' $@) -eq 1

$(VIEW_WORK)/broken/placed.def: $(PLACED_DEF)
	@mkdir -p $(@D)
	awk -v name='$(FAULT_SLOT_INSTANCE)' '$$1 == "-" && $$2 == name && $$5 == "FIXED" { $$7 += 6900 } { print }' $< > $@
	! cmp -s $< $@

macro-slots-fault: $(VIEW_WORK)/broken/$(DESIGN).v $(VIEW_WORK)/broken/placed.def $(VIEWS)/$(DESIGN).v $(PLACED_DEF) \
  flow/floorplan.tcl flow/checks/macro_slots.py
	@status=0; \
	log=$(VIEW_WORK)/broken/macro_slots_netlist.log; \
	$(call macro_slots,$(VIEW_WORK)/broken/$(DESIGN).v,$(PLACED_DEF),$$log); \
	grep '^FAIL' $$log | $(expected); \
	if [ $$code -eq 1 ] && grep -qF 'FAIL netlist $(FAULT_MACRO_INSTANCE) is a $(FAULT_MACRO),' $$log && \
	   [ $$(grep '^FAIL' $$log | grep -vcF '$(FAULT_MACRO_INSTANCE)') -eq 1 ]; then \
	  echo "macro-slots-fault: pass, the 512x32 macro in $(FAULT_MACRO_INSTANCE) was caught"; \
	else \
	  echo "macro-slots-fault: FAIL, the 512x32 macro in $(FAULT_MACRO_INSTANCE) was not caught"; status=1; \
	fi; \
	log=$(VIEW_WORK)/broken/macro_slots_def.log; \
	$(call macro_slots,$(VIEWS)/$(DESIGN).v,$(VIEW_WORK)/broken/placed.def,$$log); \
	grep '^FAIL' $$log | $(expected); \
	if [ $$code -eq 1 ] && [ $$(grep -c '^FAIL' $$log) -eq 1 ] && grep -qF 'FAIL placed DEF macros of column 3 ' $$log; then \
	  echo "macro-slots-fault: pass, $(FAULT_SLOT_INSTANCE) off its column was caught"; \
	else \
	  echo "macro-slots-fault: FAIL, $(FAULT_SLOT_INSTANCE) off its column was not caught"; status=1; \
	fi; \
	exit $$status
