# RELEASE 1.3 LOW-POWER IMPLEMENTATION
# A new placement and route of the 1.2 function on the 1.2 floorplan, macros and grid. The 1.1 and 1.2
# patches and then lp/rtl.patch are applied to a copy of rtl/ and tb/. The floorplan, grid, placement,
# fill and view stages run the 1.0 scripts unchanged in a sub-make. The clock tree and routing stages
# run the scripts in lp/, which no 1.0, 1.1 or 1.2 stage reads.
LP_BUILD := build/lp13
LP_SRC := $(LP_BUILD)/src
LP_PATCHES := eco/rtl.patch eco/tb.patch eco/metal/rtl.patch eco/metal/tb.patch lp/rtl.patch
LP_SOURCES = $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(SOURCES))
LP_BENCH_TB = $(patsubst tb/%,$(LP_SRC)/tb/%,$(BENCH_TB))
LP_OLD_STAGES ?=
# The functional constraints of this build. A later release names its own here, never in FUNC_SDC, so
# that a rule of an earlier release which the checks reach keeps that release's constraints.
LP_FUNC_SDC ?= constraints/func.sdc
# Synthesis gates no register groups of its own, because 1.3 takes over 1.2's clock tree, whose roots
# are the RTL's gates and the one group that synthesis gated in 1.0.
LP_SUBMAKE = $(MAKE) BUILD=$(LP_BUILD) SOURCES="$(LP_SOURCES)" CHECKS_DIR=$(LP_BUILD)/checks SYNTH_CLOCK_GATING=0 \
  FUNC_SDC=$(LP_FUNC_SDC) $(LP_OLD_STAGES)

.PHONY: lp-sources lp-synth lp-bench lp-grid lp-place lp-cts lp-route lp-eco lp-final lp-gds lp-views lp-equiv lp-checks \
  lp-signoff ci-lp

# PATCHED COPY
lp-sources: $(LP_SRC)/sources.md5

$(LP_SRC)/sources.md5: $(LP_PATCHES) $(SOURCES) $(BENCH_TB) $(BENCH_RUNS) FORCE
	rm -rf $(LP_SRC).new && mkdir -p $(LP_SRC).new
	cp -r rtl tb $(LP_SRC).new/
	for patch in $(LP_PATCHES); do patch -s -p1 -d $(LP_SRC).new < $$patch || exit 1; done
	! find $(LP_SRC).new -name '*.orig' -o -name '*.rej' | grep -q .
	mkdir -p $(LP_SRC)
	cd $(LP_SRC).new && find rtl tb -type f | sort | while read -r file; do \
	  cmp -s $$file ../src/$$file || { mkdir -p ../src/$$(dirname $$file); cp $$file ../src/$$file; }; \
	done
	rm -rf $(LP_SRC).new
	cd $(LP_SRC) && md5sum $$(find rtl tb -type f | sort) > sources.md5.new
	cmp -s $(LP_SRC)/sources.md5.new $@ && rm $(LP_SRC)/sources.md5.new || mv $(LP_SRC)/sources.md5.new $@

# CI
# The 1.3 configuration's lock, design and bench checks, the wrapper proof with its models, and the
# top-level equivalence with its fault.
ci-lp: lp-sources
	signoff run signoff/$(DESIGN)-lp.toml --only lock,design,bench --out build/signoff-ci-lp
	$(MAKE) lp-proof lp-proof-fault lp-proof-models lp-proof-models-fault lp-equiv-top lp-equiv-top-fault

# SYNTHESIS AND BENCH
lp-synth: lp-sources
	$(LP_SUBMAKE) $(LP_BUILD)/synth/$(DESIGN).v

# A later release may give its own run list in LP_BENCH_RUNS.
LP_BENCH_RUNS ?= $(LP_SRC)/tb/runs.txt
# A later release that carries spare flops names their prefix here, so that the chain trace leaves them.
LP_SCAN_UNCHAINED ?=

lp-bench: lp-sources $(LP_BENCH_RUNS)
	$(MAKE) bench BENCH_DIR=$(LP_BUILD)/bench BENCH_RTL="$(LP_SOURCES)" BENCH_TB="$(LP_BENCH_TB)" BENCH_RUNS=$(LP_BENCH_RUNS)

# FLOORPLAN AND GRID
lp-grid: lp-sources
	$(LP_SUBMAKE) $(LP_BUILD)/grid/$(DESIGN).odb

# LAYOUT STAGES
# Each stage runs in the top make with the build folder of 1.3. LP_TRIAL names a file that sets other
# settings for a trial run in a build folder of its own.
LP_ENV = $(FLOW_ENV) BUILD=$(LP_BUILD) FUNC_SDC=$(LP_FUNC_SDC) $(if $(LP_TRIAL),LP_TRIAL=$(LP_TRIAL))
lp_pnr = $(LP_ENV) $(PNR) -log $(2) $(1) > /dev/null 2>&1 || { tail -40 $(2); exit 1; }
LP_COMMON = flow/setup.tcl flow/wire_rc.tcl $(ROUTER_OPTIONS) lp/settings.tcl $(LP_TRIAL)

ifneq ($(BUILD),$(LP_BUILD))

$(LP_BUILD)/grid/$(DESIGN).odb: lp-grid

# PLACEMENT
# The registers, clock gates, clock muxes and clock tree take their places from the 1.2 final layout.
LP_SINKS_DEF := build/eco12/final/$(DESIGN).def

# The 1.2 DEF is stamped by content without a rule, so that building 1.3 never walks the 1.2 chain.
lp_stamp = @mkdir -p $(@D); md5sum $(filter-out FORCE,$^) $(LP_SINKS_DEF) > $@.new || { rm -f $@.new; exit 1; }; \
  cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(LP_BUILD)/stamps/place.md5: $(LP_BUILD)/grid/$(DESIGN).odb $(LP_COMMON) lp/place.tcl lp/clock_tree.tcl flow/scan.tcl flow/congestion_map.py \
  $(LP_FUNC_SDC) constraints/shift.sdc FORCE
	$(lp_stamp)

$(LP_BUILD)/place/$(DESIGN).odb: $(LP_BUILD)/stamps/place.md5
	@mkdir -p $(@D)
	LP_SINKS_DEF=$(LP_SINKS_DEF) $(call lp_pnr,lp/place.tcl,$(@D)/place.log)
	python3 flow/congestion_map.py $(@D)/congestion.rpt --def $(@D)/$(DESIGN).def --macro-lef $(MACRO_LEF) --out $(@D)
	cat $(@D)/figures.txt

$(LP_BUILD)/stamps/cts.md5: $(LP_BUILD)/place/$(DESIGN).odb $(LP_COMMON) lp/cts.tcl lp/clock_tree.tcl lp/hold_shift.tcl $(LP_FUNC_SDC) constraints/shift.sdc FORCE
	$(lp_stamp)

$(LP_BUILD)/cts/$(DESIGN).odb: $(LP_BUILD)/stamps/cts.md5
	@mkdir -p $(@D)
	LP_SINKS_DEF=$(LP_SINKS_DEF) $(call lp_pnr,lp/cts.tcl,$(@D)/cts.log)
	$(call lp_pnr,lp/hold_shift.tcl,$(@D)/hold_shift.log)
	cat $(@D)/figures.txt $(@D)/figures_shift.txt

$(LP_BUILD)/stamps/route.md5: $(LP_BUILD)/cts/$(DESIGN).odb $(LP_COMMON) lp/route.tcl $(LP_FUNC_SDC) FORCE
	$(stamp)

$(LP_BUILD)/route/$(DESIGN).odb: $(LP_BUILD)/stamps/route.md5
	@mkdir -p $(@D)
	$(call lp_pnr,lp/route.tcl,$(@D)/route.log)
	grep -h "GRT-9038" $(@D)/route.log | tail -1
	cat $(@D)/figures.txt

# The ECO rounds on extracted wires are those of 1.0, without new clock leaf buffers, because the tree
# already holds 1.2's and another one would move its sinks off 1.2's arrival. A second functional round
# mends the slew misses that the first left after its last reroute, and the shift round comes last.
LP_ECO_COMMON = flow/setup.tcl flow/wire_rc.tcl $(ROUTER_OPTIONS) flow/eco.tcl
# A later release may pass more settings to the ECO script in LP_ECO_OPTIONS, and to its shift round
# in LP_ECO_SHIFT_OPTIONS.
LP_ECO_OPTIONS ?=
LP_ECO_SHIFT_OPTIONS ?=

$(LP_BUILD)/stamps/eco_func.md5: $(LP_BUILD)/route/$(DESIGN).odb $(LP_ECO_COMMON) $(LP_FUNC_SDC) FORCE
	$(stamp)

$(LP_BUILD)/eco_func/$(DESIGN).odb: $(LP_BUILD)/stamps/eco_func.md5
	@mkdir -p $(@D)
	ECO_FROM=route ECO_TO=eco_func ECO_SDC=$(LP_FUNC_SDC) ECO_CLOCK_SPLIT=0 $(LP_ECO_OPTIONS) $(call lp_pnr,flow/eco.tcl,$(@D)/eco.log)

$(LP_BUILD)/stamps/eco_limits.md5: $(LP_BUILD)/eco_func/$(DESIGN).odb $(LP_ECO_COMMON) $(LP_FUNC_SDC) FORCE
	$(stamp)

$(LP_BUILD)/eco_limits/$(DESIGN).odb: $(LP_BUILD)/stamps/eco_limits.md5
	@mkdir -p $(@D)
	ECO_FROM=eco_func ECO_TO=eco_limits ECO_SDC=$(LP_FUNC_SDC) ECO_CLOCK_SPLIT=0 $(LP_ECO_OPTIONS) $(call lp_pnr,flow/eco.tcl,$(@D)/eco.log)
	cat $(@D)/figures.txt

$(LP_BUILD)/stamps/eco_shift.md5: $(LP_BUILD)/eco_limits/$(DESIGN).odb $(LP_ECO_COMMON) constraints/shift.sdc FORCE
	$(stamp)

$(LP_BUILD)/eco_shift/$(DESIGN).odb: $(LP_BUILD)/stamps/eco_shift.md5
	@mkdir -p $(@D)
	ECO_FROM=eco_limits ECO_TO=eco_shift ECO_SDC=constraints/shift.sdc ECO_CLOCK_SPLIT=0 $(LP_ECO_OPTIONS) $(LP_ECO_SHIFT_OPTIONS) \
	  $(call lp_pnr,flow/eco.tcl,$(@D)/eco.log)

# PORT-REGISTER INSERTION
# The last stage resizes four cells of the routed tree, so that the port registers' insertion and
# offsets stay at 1.2's, and writes the database that the fill stage of 1.0 reads.
# A later release may add stages after this one, and names the stage that it writes in LP_INSERTION_TO.
# It names the file of its own edits in LP_INSERTION_EDITS.
LP_INSERTION_TO ?= eco
LP_INSERTION_EDITS ?=

$(LP_BUILD)/stamps/$(LP_INSERTION_TO).md5: $(LP_BUILD)/eco_shift/$(DESIGN).odb flow/setup.tcl flow/wire_rc.tcl $(ROUTER_OPTIONS) \
  lp/insertion.tcl $(LP_INSERTION_EDITS) $(LP_FUNC_SDC) FORCE
	$(stamp)

$(LP_BUILD)/$(LP_INSERTION_TO)/$(DESIGN).odb: $(LP_BUILD)/stamps/$(LP_INSERTION_TO).md5
	@mkdir -p $(@D)
	INSERTION_FROM=eco_shift INSERTION_TO=$(LP_INSERTION_TO) $(if $(LP_INSERTION_EDITS),INSERTION_EDITS=$(LP_INSERTION_EDITS)) \
	  $(call lp_pnr,lp/insertion.tcl,$(@D)/insertion.log)
	cat $(@D)/figures.txt

# FILL, GDS AND VIEWS
# The 1.0 rules in a sub-make, with the ECO database marked as old.
LP_FINAL_OLD := -o $(LP_BUILD)/eco/$(DESIGN).odb -o $(LP_BUILD)/place/$(DESIGN).odb -o $(LP_BUILD)/grid/$(DESIGN).odb

$(LP_BUILD)/final/$(DESIGN).def: $(LP_BUILD)/eco/$(DESIGN).odb
	$(LP_SUBMAKE) $(LP_FINAL_OLD) $@

lp-place: $(LP_BUILD)/place/$(DESIGN).odb
lp-cts: $(LP_BUILD)/cts/$(DESIGN).odb
lp-route: $(LP_BUILD)/route/$(DESIGN).odb
lp-eco: $(LP_BUILD)/eco/$(DESIGN).odb
lp-final: $(LP_BUILD)/final/$(DESIGN).def

LP_DONE_OLD = $(LP_FINAL_OLD) $(foreach file,def odb,-o $(LP_BUILD)/final/$(DESIGN).$(file))

lp-gds: $(LP_BUILD)/final/$(DESIGN).def
	$(LP_SUBMAKE) $(LP_DONE_OLD) $(LP_BUILD)/final/$(DESIGN).gds $(LP_BUILD)/final/feed_points.toml final-picture

# VIEWS, CHECKS AND SIGN-OFF
lp-views: lp-gds
	$(LP_SUBMAKE) $(LP_DONE_OLD) views

lp-equiv: lp-gds
	$(MAKE) equiv EQUIV_ODB=$(LP_BUILD)/final/$(DESIGN).odb EQUIV_SYNTH=$(LP_BUILD)/synth EQUIV_DIR=$(LP_BUILD)/equiv \
	  SOURCES="$(LP_SOURCES)"

lp-checks: lp-views
	status=0; \
	$(MAKE) -k lp-bench lp-proof lp-proof-fault lp-proof-models lp-proof-models-fault lp-equiv-top lp-equiv-top-fault lp-equiv \
	  lp-own-checks || status=1; \
	$(LP_SUBMAKE) $(LP_DONE_OLD) $(if $(LP_SCAN_UNCHAINED),SCAN_UNCHAINED=$(LP_SCAN_UNCHAINED)) -k clocks clock-offsets clock-offsets-fault feed-points-fault scan-shift scan-shift-fault \
	  xcheck xcheck-fault views-check views-check-fault macro-slots macro-slots-fault || status=1; \
	exit $$status

lp-signoff: lp-gds lp-views
	signoff run signoff/$(DESIGN)-lp.toml $(SIGNOFF_OPTIONS)

endif
