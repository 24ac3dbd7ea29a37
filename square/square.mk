# RELEASE 1.5, THE 1.3 DESIGN IN A SQUARE OUTLINE
# The 1.3 RTL (the 1.2 function with the macro clock gates) in a square die of 1.2's area at 12.82 ns:
# a new floorplan, grid, clock tree, placement and route, built in the base folder. The release
# folder takes the mend of the APB side's crossings (square/rtl.patch) as an ECO on that layout: the
# changed registers' cones of the patched synthesis go into a copy of the base database, as in the 1.1
# ECO. The patched copies and their syntheses are made by the rules of lp/lp.mk in sub-makes with the
# 1.5 folders; only the release folder takes the 1.5 patches. Every layout stage runs a script of
# square/ or eco/, or a 1.0 or 1.3 script that takes its settings from the environment; no stage of
# 1.0 to 1.4 reads a file of square/.
SQ_BUILD := build/sq15
SQ_PATCHES := square/rtl.patch square/tb.patch
# Every sub-make that builds into the 1.5 folder takes the 1.5 patches, however it is called.
ifeq ($(LP_BUILD),$(SQ_BUILD))
LP_PATCHES += $(SQ_PATCHES)
endif
SQ_MAKE = $(MAKE) LP_BUILD=$(SQ_BUILD)
# With SQ_MEND at 1 the folder's final layout is the ECO on the base layout; at 0 the folder holds
# the layout stages themselves, as the base folder and a trial of the layout flow do.
SQ_MEND ?= 1
SQ_BASE := $(SQ_BUILD)base
# A trial names a settings file of its own in SQUARE_TRIAL and a build folder in SQ_BUILD.
SQUARE_TRIAL ?=
SQ_BASE_MAKE = $(MAKE) SQ_BUILD=$(SQ_BASE) SQ_PATCHES= SQ_MEND=0 SQUARE_TRIAL=$(SQUARE_TRIAL)
SQ_ENV = $(FLOW_ENV) BUILD=$(SQ_BUILD) SQUARE_TRIAL=$(SQUARE_TRIAL)
sq_pnr = $(SQ_ENV) $(PNR) -log $(2) $(1) > /dev/null 2>&1 || { tail -40 $(2); exit 1; }
SQ_COMMON = flow/setup.tcl flow/wire_rc.tcl $(ROUTER_OPTIONS) square/settings.tcl $(SQUARE_TRIAL)

.PHONY: square-sources square-synth square-floorplan square-grid square-place square-picture

square-sources:
	$(SQ_MAKE) lp-sources
square-synth:
	$(SQ_MAKE) lp-synth

ifeq ($(filter $(SQ_BUILD),$(BUILD) $(LP_BUILD)),)

$(SQ_BUILD)/synth/$(DESIGN).v: square-synth

ifeq ($(SQ_MEND),0)

# FLOORPLAN AND GRID
$(SQ_BUILD)/stamps/floorplan.md5: $(SQ_BUILD)/synth/$(DESIGN).v $(SQ_COMMON) square/floorplan.tcl square/pin_order.txt flow/scan.tcl \
  constraints/func.sdc FORCE
	$(stamp)

$(SQ_BUILD)/floorplan/$(DESIGN).odb: $(SQ_BUILD)/stamps/floorplan.md5
	@mkdir -p $(@D)
	$(call sq_pnr,square/floorplan.tcl,$(@D)/floorplan.log)
	grep -h "^slot \|^channel \|^pins \|soft blockages" $(@D)/floorplan.log

$(SQ_BUILD)/stamps/grid.md5: $(SQ_BUILD)/floorplan/$(DESIGN).odb $(SQ_COMMON) square/pdn.tcl FORCE
	$(stamp)

$(SQ_BUILD)/grid/$(DESIGN).odb: $(SQ_BUILD)/stamps/grid.md5
	@mkdir -p $(@D)
	$(call sq_pnr,square/pdn.tcl,$(@D)/grid.log)
	grep -h "macros turned" $(@D)/grid.log

# PLACEMENT
$(SQ_BUILD)/stamps/place.md5: $(SQ_BUILD)/grid/$(DESIGN).odb $(SQ_COMMON) square/place.tcl flow/scan.tcl flow/congestion_map.py \
  constraints/func.sdc constraints/shift.sdc FORCE
	$(stamp)

$(SQ_BUILD)/place/$(DESIGN).odb: $(SQ_BUILD)/stamps/place.md5
	@mkdir -p $(@D)
	$(call sq_pnr,square/place.tcl,$(@D)/place.log)
	python3 flow/congestion_map.py $(@D)/congestion.rpt --def $(@D)/$(DESIGN).def --macro-lef $(MACRO_LEF) --out $(@D)
	cat $(@D)/figures.txt

$(SQ_BUILD)/place/layout.png: $(SQ_BUILD)/place/$(DESIGN).odb flow/picture.tcl
	$(SQ_ENV) $(VIEWER) flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

# CLOCK TREE
# A new tree with the macro gates hung above their capture flops' leaves, then hold in shift as in 1.3.
$(SQ_BUILD)/stamps/cts.md5: $(SQ_BUILD)/place/$(DESIGN).odb $(SQ_COMMON) lp/settings.tcl square/cts.tcl lp/hold_shift.tcl \
  constraints/func.sdc constraints/shift.sdc FORCE
	$(stamp)

$(SQ_BUILD)/cts/$(DESIGN).odb: $(SQ_BUILD)/stamps/cts.md5
	@mkdir -p $(@D)
	$(call sq_pnr,square/cts.tcl,$(@D)/cts.log)
	$(call sq_pnr,lp/hold_shift.tcl,$(@D)/hold_shift.log)
	cat $(@D)/figures.txt $(@D)/figures_shift.txt

# ROUTING
$(SQ_BUILD)/stamps/route.md5: $(SQ_BUILD)/cts/$(DESIGN).odb $(SQ_COMMON) lp/settings.tcl lp/route.tcl constraints/func.sdc FORCE
	$(stamp)

$(SQ_BUILD)/route/$(DESIGN).odb: $(SQ_BUILD)/stamps/route.md5
	@mkdir -p $(@D)
	$(call sq_pnr,lp/route.tcl,$(@D)/route.log)
	grep -h "GRT-9038" $(@D)/route.log | tail -1
	cat $(@D)/figures.txt

# ECO ROUNDS
# Two functional rounds and a shift round on extracted wires, as in 1.4: the router's leftovers are
# ripped up, and the shift round pads hold only where an endpoint misses its margin. The tree is new,
# so the rounds may add clock leaf buffers as in 1.0. The slew and load margin is 20%, because with
# 1.0's 10% three pins of long strip nets came out up to 8 ps over the slew limit at sign-off (R61).
SQ_ECO_COMMON = flow/setup.tcl flow/wire_rc.tcl $(ROUTER_OPTIONS) flow/eco.tcl
SQ_ECO_LIMIT_MARGIN := 20

$(SQ_BUILD)/stamps/eco_func.md5: $(SQ_BUILD)/route/$(DESIGN).odb $(SQ_ECO_COMMON) constraints/func.sdc FORCE
	$(stamp)

$(SQ_BUILD)/eco_func/$(DESIGN).odb: $(SQ_BUILD)/stamps/eco_func.md5
	@mkdir -p $(@D)
	ECO_FROM=route ECO_TO=eco_func ECO_SDC=constraints/func.sdc ECO_RIP_UP=1 ECO_LIMIT_MARGIN=$(SQ_ECO_LIMIT_MARGIN) $(call sq_pnr,flow/eco.tcl,$(@D)/eco.log)
	cat $(@D)/figures.txt

$(SQ_BUILD)/stamps/eco_limits.md5: $(SQ_BUILD)/eco_func/$(DESIGN).odb $(SQ_ECO_COMMON) constraints/func.sdc FORCE
	$(stamp)

$(SQ_BUILD)/eco_limits/$(DESIGN).odb: $(SQ_BUILD)/stamps/eco_limits.md5
	@mkdir -p $(@D)
	ECO_FROM=eco_func ECO_TO=eco_limits ECO_SDC=constraints/func.sdc ECO_RIP_UP=1 ECO_LIMIT_MARGIN=$(SQ_ECO_LIMIT_MARGIN) $(call sq_pnr,flow/eco.tcl,$(@D)/eco.log)
	cat $(@D)/figures.txt

$(SQ_BUILD)/stamps/eco_shift.md5: $(SQ_BUILD)/eco_limits/$(DESIGN).odb $(SQ_ECO_COMMON) constraints/shift.sdc FORCE
	$(stamp)

$(SQ_BUILD)/eco_shift/$(DESIGN).odb: $(SQ_BUILD)/stamps/eco_shift.md5
	@mkdir -p $(@D)
	ECO_FROM=eco_limits ECO_TO=eco_shift ECO_SDC=constraints/shift.sdc ECO_CLOCK_SPLIT=0 ECO_RIP_UP=1 ECO_HOLD_ONLY_MISSES=1 ECO_LIMIT_MARGIN=$(SQ_ECO_LIMIT_MARGIN) \
	  $(call sq_pnr,flow/eco.tcl,$(@D)/eco.log)
	cat $(@D)/figures.txt

# A last functional round on the shift round's result: the shift constraints do not time the
# functional paths, and a net that the shift round routes again can come out long enough to miss
# setup there (R65). It repairs only misses, so a clean database passes unchanged, and after its own
# reroute it repairs setup again while the extraction shows a miss.
$(SQ_BUILD)/stamps/eco_close.md5: $(SQ_BUILD)/eco_shift/$(DESIGN).odb $(SQ_ECO_COMMON) constraints/func.sdc FORCE
	$(stamp)

$(SQ_BUILD)/eco_close/$(DESIGN).odb: $(SQ_BUILD)/stamps/eco_close.md5
	@mkdir -p $(@D)
	ECO_FROM=eco_shift ECO_TO=eco_close ECO_SDC=constraints/func.sdc ECO_CLOCK_SPLIT=0 ECO_RIP_UP=1 ECO_HOLD_ONLY_MISSES=1 ECO_SETUP_ONLY_MISSES=1 \
	  ECO_AFTER_SETUP=1 ECO_LIMIT_MARGIN=$(SQ_ECO_LIMIT_MARGIN) $(call sq_pnr,flow/eco.tcl,$(@D)/eco.log)
	cat $(@D)/figures.txt

# SPARE CELLS
# The spares of 1.1 in its kinds, counts and 20 groups, after the last repair, with their ties routed.
SQ_SPARE_GROUPS := 20

$(SQ_BUILD)/stamps/spares.md5: $(SQ_BUILD)/eco_close/$(DESIGN).odb flow/setup.tcl eco/spares.tcl fast/start_cells.tcl FORCE
	$(stamp)

$(SQ_BUILD)/spares/$(DESIGN).odb: $(SQ_BUILD)/stamps/spares.md5
	@mkdir -p $(@D)
	SPARES_FROM=$(SQ_BUILD)/eco_close/$(DESIGN).odb SPARES_TO=$@ SPARES_TABLE=$(@D)/spares.csv SPARES_GROUPS=$(SQ_SPARE_GROUPS) \
	  $(call sq_pnr,eco/spares.tcl,$(@D)/spares.log)
	START_CELLS_FROM=$(SQ_BUILD)/eco_close/$(DESIGN).odb START_CELLS=$(@D)/start_cells.txt \
	  $(call sq_pnr,fast/start_cells.tcl,$(@D)/start_cells.log)
	grep -h "spare groups:" $(@D)/spares.log | tail -1

$(SQ_BUILD)/stamps/eco.md5: $(SQ_BUILD)/spares/$(DESIGN).odb flow/setup.tcl flow/wire_rc.tcl eco/common.tcl eco/route.tcl \
  constraints/func.sdc FORCE
	$(stamp)

$(SQ_BUILD)/eco/$(DESIGN).odb: $(SQ_BUILD)/stamps/eco.md5
	@mkdir -p $(@D)
	ECO_FROM=$(SQ_BUILD)/spares/$(DESIGN).odb ECO_START_CELLS=$(SQ_BUILD)/spares/start_cells.txt ECO_STAGE=$(@D) \
	  $(call sq_pnr,eco/route.tcl,$(@D)/route.log)
	cat $(@D)/figures.txt

# FILL, GDS AND VIEWS
# The 1.0 rules in a sub-make with the 1.5 build folder, with the ECO database marked as old.
SQ_SUBMAKE = $(MAKE) BUILD=$(SQ_BUILD) SOURCES="$(patsubst rtl/%,$(SQ_BUILD)/src/rtl/%,$(SOURCES))" CHECKS_DIR=$(SQ_BUILD)/checks \
  SYNTH_CLOCK_GATING=0
SQ_FINAL_OLD = -o $(SQ_BUILD)/eco/$(DESIGN).odb -o $(SQ_BUILD)/place/$(DESIGN).odb -o $(SQ_BUILD)/grid/$(DESIGN).odb
SQ_DONE_OLD = $(SQ_FINAL_OLD) $(foreach file,def odb,-o $(SQ_BUILD)/final/$(DESIGN).$(file))

$(SQ_BUILD)/final/$(DESIGN).def: $(SQ_BUILD)/eco/$(DESIGN).odb
	$(SQ_SUBMAKE) $(SQ_FINAL_OLD) $@

else

# THE MEND AS AN ECO ON THE BASE LAYOUT
# The base layout is the square flow on the 1.3 RTL, in a sub-make with its own folder. The changed
# registers (square/registers.txt, all of the APB block) take their cones from the patched synthesis;
# every cell of the base layout keeps its size and place, the new gates are legalized round them, the
# touched nets are routed again, and one repair round in each mode and the fill follow, as in 1.1.
# Two settings of square/mend.tcl keep the mend's wiring changes near the APB block: touched nets of
# the base layout keep their wires, and the antenna repair bridges only the mend's nets.
SQ_START := $(SQ_BASE)/final/$(DESIGN).odb
SQ_MEND_DIR := $(SQ_BUILD)/mend
sq_eco = $(SQ_ENV) FUNC_SDC=constraints/func.sdc ECO_SETTINGS=square/mend.tcl $(PNR) -log $(2) $(1) > /dev/null 2>&1 || { tail -40 $(2); exit 1; }

.PHONY: square-base
square-base:
	$(SQ_BASE_MAKE) square-final

$(SQ_START) $(SQ_BASE)/synth/registers.tsv: square-base
$(SQ_BUILD)/synth/registers.tsv: $(SQ_BUILD)/synth/$(DESIGN).v

$(SQ_MEND_DIR)/logic/cones.json: $(SQ_BUILD)/synth/$(DESIGN).v $(SQ_BUILD)/synth/registers.tsv $(SQ_BASE)/synth/registers.tsv \
  eco/cone_transfer.py square/registers.txt
	@mkdir -p $(@D)
	python3 eco/cone_transfer.py --netlist $(SQ_BUILD)/synth/$(DESIGN).v --new-registers $(SQ_BUILD)/synth/registers.tsv \
	  --old-registers $(SQ_BASE)/synth/registers.tsv --liberty $(SLOW_LIB) $(MACRO_LIB) --changed square/registers.txt \
	  --out $@ > $(@D)/cones.log || { cat $(@D)/cones.log; exit 1; }
	head -4 $(@D)/cones.log

$(SQ_MEND_DIR)/stamps/logic.md5: $(SQ_MEND_DIR)/logic/cones.json $(SQ_START) flow/setup.tcl eco/common.tcl eco/logic.tcl square/mend.tcl FORCE
	$(stamp)

$(SQ_MEND_DIR)/logic/$(DESIGN).odb: $(SQ_MEND_DIR)/stamps/logic.md5
	ECO_START=$(SQ_START) ECO_CONES=$(SQ_MEND_DIR)/logic/cones.tcl ECO_STAGE=$(@D) $(call sq_eco,eco/logic.tcl,$(@D)/logic.log)
	cat $(@D)/figures.txt

$(SQ_MEND_DIR)/stamps/route.md5: $(SQ_MEND_DIR)/logic/$(DESIGN).odb flow/setup.tcl flow/wire_rc.tcl eco/common.tcl eco/route.tcl square/mend.tcl FORCE
	$(stamp)

$(SQ_MEND_DIR)/route/$(DESIGN).odb: $(SQ_MEND_DIR)/stamps/route.md5
	@mkdir -p $(@D)
	ECO_FROM=$(SQ_MEND_DIR)/logic/$(DESIGN).odb ECO_START_CELLS=$(SQ_MEND_DIR)/logic/start_cells.txt ECO_STAGE=$(@D) \
	  $(call sq_eco,eco/route.tcl,$(@D)/route.log)
	cat $(@D)/figures.txt

$(SQ_MEND_DIR)/stamps/repair_func.md5: $(SQ_MEND_DIR)/route/$(DESIGN).odb flow/setup.tcl flow/wire_rc.tcl eco/common.tcl eco/repair.tcl \
  constraints/func.sdc square/mend.tcl FORCE
	$(stamp)

$(SQ_MEND_DIR)/repair_func/$(DESIGN).odb: $(SQ_MEND_DIR)/stamps/repair_func.md5
	@mkdir -p $(@D)
	ECO_FROM=$(SQ_MEND_DIR)/route/$(DESIGN).odb ECO_SDC=constraints/func.sdc ECO_START_CELLS=$(SQ_MEND_DIR)/logic/start_cells.txt \
	  ECO_STAGE=$(@D) $(call sq_eco,eco/repair.tcl,$(@D)/repair.log)
	cat $(@D)/figures.txt

$(SQ_MEND_DIR)/stamps/repair_shift.md5: $(SQ_MEND_DIR)/repair_func/$(DESIGN).odb flow/setup.tcl flow/wire_rc.tcl eco/common.tcl \
  eco/repair.tcl constraints/shift.sdc square/mend.tcl FORCE
	$(stamp)

$(SQ_MEND_DIR)/repair_shift/$(DESIGN).odb: $(SQ_MEND_DIR)/stamps/repair_shift.md5
	@mkdir -p $(@D)
	ECO_FROM=$(SQ_MEND_DIR)/repair_func/$(DESIGN).odb ECO_SDC=constraints/shift.sdc ECO_START_CELLS=$(SQ_MEND_DIR)/logic/start_cells.txt \
	  ECO_STAGE=$(@D) $(call sq_eco,eco/repair.tcl,$(@D)/repair.log)
	cat $(@D)/figures.txt

$(SQ_MEND_DIR)/stamps/finish.md5: $(SQ_MEND_DIR)/repair_shift/$(DESIGN).odb flow/setup.tcl flow/wire_rc.tcl eco/common.tcl eco/finish.tcl square/mend.tcl FORCE
	$(stamp)

$(SQ_BUILD)/final/$(DESIGN).def $(SQ_BUILD)/final/$(DESIGN).odb &: $(SQ_MEND_DIR)/stamps/finish.md5
	@mkdir -p $(@D)
	ECO_FROM=$(SQ_MEND_DIR)/repair_shift/$(DESIGN).odb ECO_STAGE=$(@D) $(call sq_eco,eco/finish.tcl,$(@D)/finish.log)
	cat $(@D)/figures.txt

SQ_SUBMAKE = $(MAKE) BUILD=$(SQ_BUILD) SOURCES="$(patsubst rtl/%,$(SQ_BUILD)/src/rtl/%,$(SOURCES))" CHECKS_DIR=$(SQ_BUILD)/checks \
  SYNTH_CLOCK_GATING=0
SQ_FINAL_OLD = -o $(SQ_BUILD)/eco/$(DESIGN).odb -o $(SQ_BUILD)/place/$(DESIGN).odb -o $(SQ_BUILD)/grid/$(DESIGN).odb
SQ_DONE_OLD = $(SQ_FINAL_OLD) $(foreach file,def odb,-o $(SQ_BUILD)/final/$(DESIGN).$(file))

endif
endif

.PHONY: square-cts square-route square-eco square-final square-gds square-views
square-final: $(SQ_BUILD)/final/$(DESIGN).def

square-gds: square-final
	$(SQ_SUBMAKE) $(SQ_DONE_OLD) $(SQ_BUILD)/final/$(DESIGN).gds $(SQ_BUILD)/final/feed_points.toml final-picture

square-views: square-gds
	$(SQ_SUBMAKE) $(SQ_DONE_OLD) views

ifeq ($(SQ_MEND),0)
square-floorplan: $(SQ_BUILD)/floorplan/$(DESIGN).odb
square-grid: $(SQ_BUILD)/grid/$(DESIGN).odb
square-place: $(SQ_BUILD)/place/$(DESIGN).odb
square-picture: $(SQ_BUILD)/place/layout.png
square-cts: $(SQ_BUILD)/cts/$(DESIGN).odb
square-route: $(SQ_BUILD)/route/$(DESIGN).odb
square-eco: $(SQ_BUILD)/eco/$(DESIGN).odb
else
# The layout stages are those of the base folder.
square-floorplan square-grid square-place square-picture square-cts square-route square-eco:
	$(SQ_BASE_MAKE) $@
endif

# CHECKS
# The bench of the 1.5 copy on the 1.3 RTL, where the run of the crossing mend must fail alone, on both
# of its halves: the status copy through a core reset and the send after an APB reset. Then the final
# netlist against the patched RTL, the 1.0 checks of clocks, macro offsets, feed points, scan,
# X-propagation and views on the 1.5 layout, the port-register clock table, and 1.5's own checks:
# outline, floorplan and scan, the five earlier DEFs with the base layout's (R68's), the spares and
# the locality of the mend.
SQ_SOURCES = $(patsubst rtl/%,$(SQ_BUILD)/src/rtl/%,$(SOURCES))
SQ_BENCH_TB = $(patsubst tb/%,$(SQ_BUILD)/src/tb/%,$(BENCH_TB))
SQ_MENDED_RUN := crossing_resets

.PHONY: square-locality square-locality-fault square-bench-fault square-equiv square-clock-table square-earlier-defs square-spares \
  square-all-checks square-own-checks square-signoff ci-square

SQ_BENCH_FAULT_DIR := $(SQ_BUILD)/bench_fault

square-bench-fault: square-sources lp-sources
	@mkdir -p $(SQ_BENCH_FAULT_DIR)
	-$(MAKE) --no-print-directory bench BENCH_DIR=$(SQ_BENCH_FAULT_DIR) BENCH_RTL="$(LP_SOURCES)" BENCH_TB="$(SQ_BENCH_TB)" \
	  BENCH_RUNS=$(SQ_BUILD)/src/tb/runs.txt > $(SQ_BENCH_FAULT_DIR)/bench.log 2>&1
	grep -e '^pass' -e '^FAIL' $(SQ_BENCH_FAULT_DIR)/bench.log | $(expected)
	@runs=$$(grep -c . $(SQ_BUILD)/src/tb/runs.txt); \
	log=$$(ls $(SQ_BENCH_FAULT_DIR)/verilator/test=$(SQ_MENDED_RUN),*.log 2>/dev/null | head -1); \
	if [ $$(grep -c '^FAIL' $(SQ_BENCH_FAULT_DIR)/bench.log) -eq 1 ] && grep -q '^FAIL  test=$(SQ_MENDED_RUN),' $(SQ_BENCH_FAULT_DIR)/bench.log && \
	   [ $$(grep -c '^pass' $(SQ_BENCH_FAULT_DIR)/bench.log) -eq $$((runs - 1)) ] && [ -n "$$log" ] && \
	   grep -q -e '^BENCH FAIL .*: STATE reads .* into the core reset' -e '^BENCH FAIL .*: STATUS read with its setup' "$$log" && \
	   grep -q '^BENCH FAIL .*: CODE_EN written at APB edge' "$$log"; then \
	  echo "square-bench-fault: pass, the run $(SQ_MENDED_RUN) fails on the 1.3 RTL in both halves and the other $$((runs - 1)) pass"; \
	else \
	  echo "square-bench-fault: FAIL, the run $(SQ_MENDED_RUN) did not fail alone and in both halves on the 1.3 RTL"; exit 1; \
	fi

square-equiv: square-gds
	$(MAKE) equiv EQUIV_ODB=$(SQ_BUILD)/final/$(DESIGN).odb EQUIV_SYNTH=$(SQ_BUILD)/synth EQUIV_DIR=$(SQ_BUILD)/equiv \
	  SOURCES="$(SQ_SOURCES)"

square-clock-table:
	$(MAKE) LP_BUILD=$(SQ_BUILD) $(SQ_DONE_OLD) LP_TABLE_ORIGIN="the release 1.5 final DEF" lp-clock-table

square-earlier-defs:
	$(MAKE) LP_BUILD=$(SQ_BUILD) LP_EARLIER_SUMS=square/earlier_defs.md5 LP_EARLIER_RELEASES="flow eco11 eco12 lp13 fast14 sq15base" \
	  lp-earlier-defs lp-earlier-defs-fault

square-spares:
	$(MAKE) FAST_SPARE_DEF=$(SQ_BUILD)/final/$(DESIGN).def FAST_CHECK_DIR=$(SQ_BUILD)/checks fast-spares fast-spares-fault

# Every net whose wires the mend changed passes within 150 um of a cell that it added or removed. The
# broken copy moves one wire of a tap input, in the north channel, far from the APB block.
SQ_LOCALITY_FAULT_NET := tap_data[0]

square-locality: eco/locality.py
	python3 eco/locality.py $(SQ_BASE)/final/$(DESIGN).def $(SQ_BUILD)/final/$(DESIGN).def --distance-um $(ECO_LOCALITY_UM)

square-locality-fault: eco/locality.py
	@mkdir -p $(SQ_BUILD)/locality_fault
	awk -v name='$(SQ_LOCALITY_FAULT_NET)' 'inside && $$1 == "+" && $$2 == "ROUTED" && $$4 == "(" { $$5 += 460; inside = 0 } \
	  /^NETS / { nets = 1 } nets && $$1 == "-" && $$2 == name { inside = 1 } { print }' $(SQ_BUILD)/final/$(DESIGN).def \
	  > $(SQ_BUILD)/locality_fault/moved.def
	! cmp -s $(SQ_BUILD)/final/$(DESIGN).def $(SQ_BUILD)/locality_fault/moved.def
	@python3 eco/locality.py $(SQ_BASE)/final/$(DESIGN).def $(SQ_BUILD)/locality_fault/moved.def --distance-um $(ECO_LOCALITY_UM) \
	  > $(SQ_BUILD)/locality_fault/locality.log; code=$$?; tail -3 $(SQ_BUILD)/locality_fault/locality.log | $(expected); \
	if [ $$code -eq 1 ] && grep -q -F '  far $(SQ_LOCALITY_FAULT_NET) ' $(SQ_BUILD)/locality_fault/locality.log; then \
	  echo "square-locality-fault: pass, the moved wire of $(SQ_LOCALITY_FAULT_NET) was caught"; \
	else \
	  echo "square-locality-fault: FAIL, the moved wire of $(SQ_LOCALITY_FAULT_NET) was not caught"; exit 1; \
	fi

square-own-checks: square-checks square-earlier-defs square-spares square-locality square-locality-fault

square-all-checks: square-views
	status=0; \
	$(MAKE) -k square-bench-fault square-equiv square-clock-table square-own-checks || status=1; \
	$(SQ_SUBMAKE) $(SQ_DONE_OLD) SCAN_UNCHAINED=spare_ -k clocks clock-offsets clock-offsets-fault feed-points-fault scan-shift \
	  scan-shift-fault xcheck xcheck-fault views-check views-check-fault || status=1; \
	exit $$status

square-signoff: square-gds square-views
	signoff run signoff/$(DESIGN)-square.toml $(SIGNOFF_OPTIONS)

# CI
# The 1.5 configuration's lock, design and bench checks on the patched copy, the failure of the mended
# run on the 1.3 RTL, the outline and the floorplan and scan check on the base placement, and the early
# check of the 1.5 level on the base floorplan with taps and grid.
ci-square:
	$(MAKE) square-sources
	signoff run signoff/$(DESIGN)-square.toml --only lock,design,bench --out build/signoff-ci-square
	$(MAKE) square-bench-fault
	$(MAKE) square-place
	$(MAKE) square-checks SQ_CHECK_DEF=$(SQ_BASE)/place/$(DESIGN).def SQ_CHECK_DB=$(SQ_BASE)/place/$(DESIGN).odb \
	  SQ_CHECK_DIR=$(SQ_BUILD)/checks/place
	signoff run signoff/$(DESIGN)-square.toml --early $(SQ_BASE)/grid/$(DESIGN).def --out build/signoff-early-square
