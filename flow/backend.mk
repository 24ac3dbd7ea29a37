# BACK-END STAGES
# Clock tree, routing, the scripted ECO on the routed database, fill, GDS and the hand-off views.
# Every stage script is run by $(PNR) through the pnr call of the tool layer.
PYTHON_EXE ?= /opt/eda/bin/python3
CELL_GDS := $(PLATFORM)/gds/sky130_fd_sc_hd.gds
MACRO_GDS := $(KIT)/gds/$(MACRO).gds
LAYER_TECHNOLOGY := $(PLATFORM)/sky130hd.lyt
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
lib_of = $(CELLS)/lib/sky130_fd_sc_hd__$(1).lib

.PHONY: cts route eco finish gds clocks final-picture signoff

# CLOCK TREE
# The tree and the functional repair come first, then hold in shift in a session of its own.
cts: $(BUILD)/cts/$(DESIGN).odb

$(BUILD)/stamps/cts.md5: $(BUILD)/place/$(DESIGN).odb flow/setup.tcl flow/wire_rc.tcl $(ROUTER_OPTIONS) flow/cts.tcl flow/hold_shift.tcl $(FUNC_SDC) constraints/shift.sdc FORCE
	$(stamp)

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/stamps/cts.md5
	@mkdir -p $(@D)
	$(call pnr,flow/cts.tcl,$(@D)/cts.log)
	$(call pnr,flow/hold_shift.tcl,$(@D)/hold_shift.log)
	cat $(@D)/figures.txt $(@D)/figures_shift.txt

# ROUTING
route: $(BUILD)/route/$(DESIGN).odb

$(BUILD)/stamps/route.md5: $(BUILD)/cts/$(DESIGN).odb flow/setup.tcl flow/wire_rc.tcl $(ROUTER_OPTIONS) flow/route.tcl $(FUNC_SDC) FORCE
	$(stamp)

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/stamps/route.md5
	@mkdir -p $(@D)
	$(call pnr,flow/route.tcl,$(@D)/route.log)
	grep -h "GRT-9038" $(@D)/route.log | tail -1
	cat $(@D)/figures.txt

# SCRIPTED ECO
eco: $(BUILD)/eco/$(DESIGN).odb

$(BUILD)/stamps/eco_func.md5: $(BUILD)/route/$(DESIGN).odb flow/setup.tcl flow/wire_rc.tcl $(ROUTER_OPTIONS) flow/eco.tcl $(FUNC_SDC) FORCE
	$(stamp)

$(BUILD)/eco_func/$(DESIGN).odb: $(BUILD)/stamps/eco_func.md5
	@mkdir -p $(@D)
	ECO_FROM=route ECO_TO=eco_func ECO_SDC=$(FUNC_SDC) $(call pnr,flow/eco.tcl,$(@D)/eco.log)

$(BUILD)/stamps/eco.md5: $(BUILD)/eco_func/$(DESIGN).odb flow/setup.tcl flow/wire_rc.tcl $(ROUTER_OPTIONS) flow/eco.tcl constraints/shift.sdc FORCE
	$(stamp)

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/stamps/eco.md5
	@mkdir -p $(@D)
	ECO_FROM=eco_func ECO_TO=eco ECO_SDC=constraints/shift.sdc $(call pnr,flow/eco.tcl,$(@D)/eco.log)

# FILL AND FINAL DATABASE
finish: $(BUILD)/final/$(DESIGN).def

$(BUILD)/stamps/finish.md5: $(BUILD)/eco/$(DESIGN).odb flow/setup.tcl flow/wire_rc.tcl $(ROUTER_OPTIONS) flow/finish.tcl FORCE
	$(stamp)

$(BUILD)/final/$(DESIGN).def: $(BUILD)/stamps/finish.md5
	@mkdir -p $(@D)
	$(call pnr,flow/finish.tcl,$(@D)/finish.log)
	cat $(@D)/figures.txt

# MERGED GDS
gds: $(BUILD)/final/$(DESIGN).gds

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).def flow/gds.py $(MACRO_GDS)
	DESIGN_TOP=$(DESIGN) FINAL_DEF=$< FINAL_GDS=$@ TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEF=$(MACRO_LEF) \
	  CELL_GDS="$(CELL_GDS) $(MACRO_GDS)" LAYER_TECHNOLOGY=$(LAYER_TECHNOLOGY) \
	  $(PYTHON_EXE) flow/gds.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	tail -1 $(@D)/gds.log

final-picture: $(BUILD)/final/layout.png

$(BUILD)/final/layout.png: $(BUILD)/final/$(DESIGN).def flow/final_picture.tcl
	$(FLOW_ENV) $(VIEWER) flow/final_picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

# CLOCK SKEW, INSERTION AND SLEW
# One session for each mode and corner, on the final layout. The slew limit binds at the typical corner.
CLOCK_REPORTS := $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(BUILD)/final/clock_$(mode)_$(corner).rpt))

clocks: $(CLOCK_REPORTS)
	cat $^ | grep -v "CLOCK FAIL" | cut -c1-160
	! grep -h "CLOCK FAIL" $^

$(BUILD)/final/clock_%.rpt: $(BUILD)/final/$(DESIGN).def flow/clock_report.tcl $(FUNC_SDC) constraints/shift.sdc
	mode=$(firstword $(subst _, ,$*)); corner=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*); \
	slew=$$( [ $$corner = tt_025C_1v80 ] && echo 150 || echo 1500 ); \
	sdc=$$( [ $$mode = func ] && echo $(FUNC_SDC) || echo constraints/$$mode.sdc ); \
	CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_LIB=$(CELLS)/lib/sky130_fd_sc_hd__$$corner.lib CLOCK_SLEW_PS=$$slew \
	CLOCK_SDC=$$sdc CLOCK_DEF=$< CLOCK_REPORT=$@ $(FLOW_ENV) \
	  $(PNR) -log $(@:.rpt=.log) flow/clock_report.tcl > /dev/null 2>&1 || { cat $@ 2>/dev/null | grep "CLOCK FAIL" | head -20; tail -5 $(@:.rpt=.log); }
	test -f $@

# SIGN-OFF
# Rebuilds every stage that is out of date, from synthesis to the GDS and the views: release 1.0, the
# 1.1 ECO on its database, the 1.2 metal change on that one, releases 1.3 and 1.4 in builds of their
# own on the 1.2 floorplan, and release 1.5 in the square outline. 1.5 depends on no earlier layout and
# is built from the start, beside 1.0; 1.3 and 1.4 are built beside the checks and sign-off runs of 1.0
# to 1.2, and the checks of 1.5 run beside those of 1.3 and 1.4. Sign-off runs go one at a time. The
# logs of the side builds are build/lp13-build.log, build/fast14-build.log, build/sq15-build.log and
# build/sq15-checks.log. The hand-off views are in build/flow/views, build/eco11/views,
# build/eco12/views, build/lp13/views, build/fast14/views and build/sq15/views. SIGNOFF_OPTIONS passes
# options to the sign-off command, such as --record after a change that moves the recorded figures.
SIGNOFF_OPTIONS ?=

signoff:
	$(if $(filter build/flow,$(BUILD)),,$(error make signoff reads build/flow, not $(BUILD)))
	$(MAKE) kit
	status=0; \
	{ $(MAKE) square-gds square-views > build/sq15-build.log 2>&1; echo $$? > build/sq15-build.status; } & \
	$(MAKE) gds views final-picture feed-points && $(MAKE) eco-gds eco-views eco-tables && $(MAKE) metal-gds metal-views metal-tables \
	  || { wait; exit 1; }; \
	{ $(MAKE) lp-gds lp-views > build/lp13-build.log 2>&1; echo $$? > build/lp13-build.status; } & \
	{ $(MAKE) fast-gds fast-views > build/fast14-build.log 2>&1; echo $$? > build/fast14-build.status; } & \
	$(MAKE) -k check equiv clocks clock-offsets clock-offsets-fault feed-points-fault scan-shift scan-shift-fault xcheck xcheck-fault \
	  views-check views-check-fault macro-slots macro-slots-fault || status=1; \
	$(MAKE) -k eco-checks || status=1; \
	$(MAKE) -k metal-checks || status=1; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_OPTIONS) || status=1; \
	signoff run signoff/$(DESIGN)-eco.toml $(SIGNOFF_OPTIONS) || status=1; \
	signoff run signoff/$(DESIGN)-metal.toml $(SIGNOFF_OPTIONS) || status=1; \
	wait; \
	for release in lp13 fast14 sq15; do \
	  tail -5 build/$$release-build.log; \
	  [ "$$(cat build/$$release-build.status 2>/dev/null)" = 0 ] || { echo "make signoff: the $$release build failed, see build/$$release-build.log"; exit 1; }; \
	done; \
	{ $(MAKE) -k square-all-checks > build/sq15-checks.log 2>&1; echo $$? > build/sq15-checks.status; } & \
	$(MAKE) -k lp-checks || status=1; \
	signoff run signoff/$(DESIGN)-lp.toml $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) -k fast-checks || status=1; \
	signoff run signoff/$(DESIGN)-fast.toml $(SIGNOFF_OPTIONS) || status=1; \
	wait; \
	tail -20 build/sq15-checks.log; \
	[ "$$(cat build/sq15-checks.status 2>/dev/null)" = 0 ] || { echo "make signoff: a 1.5 check failed, see build/sq15-checks.log"; status=1; }; \
	signoff run signoff/$(DESIGN)-square.toml $(SIGNOFF_OPTIONS) || status=1; \
	exit $$status
