# RELEASE 1.4, THE 86 MHZ SPEED GRADE
# The 1.3 design (the 1.2 function with the macro clock gates) placed, routed and closed with core_clk
# at 11.63 ns on the 1.2 floorplan, macros and grid. The 1.3 rules of lp/lp.mk run again in a sub-make
# with the 1.4 build folder, the constraints of constraints/fast/, the settings of fast/settings.tcl and
# the 1.4 RTL patches after those of 1.3. No stage of 1.0 to 1.3 reads a file of fast/. After the
# port-register insertion stage, 1.4 adds the spare cells of 1.1 and routes their ties.
FAST_BUILD := build/fast14
FAST_SDC := constraints/fast/func.sdc
FAST_RTL_PATCHES :=
FAST_PATCHES = $(LP_PATCHES) $(FAST_RTL_PATCHES)
FAST_MAKE = $(MAKE) LP_BUILD=$(FAST_BUILD) LP_PATCHES="$(FAST_PATCHES)" LP_FUNC_SDC=$(FAST_SDC) LP_TRIAL=$(FAST_SETTINGS) \
  LP_INSERTION_TO=eco_clock LP_INSERTION_EDITS=fast/insertion.tcl LP_EARLIER_SUMS=fast/earlier_defs.md5 LP_EARLIER_RELEASES="flow eco11 eco12 lp13" \
  LP_BENCH_RUNS=$(FAST_RUNS) LP_SCAN_UNCHAINED=spare_ LP_ECO_OPTIONS=ECO_RIP_UP=1 LP_ECO_SHIFT_OPTIONS=ECO_HOLD_ONLY_MISSES=1
# A trial names a settings file of its own in FAST_SETTINGS, which sources fast/settings.tcl first.
FAST_SETTINGS ?= fast/settings.tcl

.PHONY: fast-sources fast-sdc-check fast-sdc-check-fault fast-synth fast-bench fast-place fast-cts fast-route fast-eco fast-final \
  fast-gds fast-views fast-checks fast-own-checks fast-signoff ci-fast

# CONSTRAINTS
# The committed 1.4 constraints must equal those derived again from the 1.0 ones.
fast-sdc-check: constraints/func.sdc constraints/fast/derive_sdc.py
	@mkdir -p $(FAST_BUILD)/checks
	python3 constraints/fast/derive_sdc.py constraints/func.sdc $(FAST_BUILD)/checks/func.sdc
	diff $(FAST_SDC) $(FAST_BUILD)/checks/func.sdc || { echo "fast-sdc-check: FAIL, $(FAST_SDC) is not derived from constraints/func.sdc"; exit 1; }
	@echo "fast-sdc-check: pass, $(FAST_SDC) equals its derivation from constraints/func.sdc"

# The broken copy keeps the falling-edge uncertainty of 12.82 ns, and the comparison must fail on that
# line alone. A source without its period line must stop the derivation.
fast-sdc-check-fault: constraints/func.sdc constraints/fast/derive_sdc.py
	@mkdir -p $(FAST_BUILD)/checks/fault
	python3 constraints/fast/derive_sdc.py constraints/func.sdc $(FAST_BUILD)/checks/fault/func.sdc
	sed 's/-rise_to \[get_clocks core_clk\] 0.609$$/-rise_to [get_clocks core_clk] 0.645/' $(FAST_SDC) > $(FAST_BUILD)/checks/fault/stale.sdc
	! diff $(FAST_BUILD)/checks/fault/stale.sdc $(FAST_BUILD)/checks/fault/func.sdc > $(FAST_BUILD)/checks/fault/stale.diff
	test $$(grep -c '^[<>]' $(FAST_BUILD)/checks/fault/stale.diff) -eq 2
	grep -q '^< .*-fall_from .* 0.645$$' $(FAST_BUILD)/checks/fault/stale.diff
	grep -v '^create_clock -name core_clk' constraints/func.sdc > $(FAST_BUILD)/checks/fault/no_period.sdc
	! python3 constraints/fast/derive_sdc.py $(FAST_BUILD)/checks/fault/no_period.sdc $(FAST_BUILD)/checks/fault/none.sdc
	test ! -e $(FAST_BUILD)/checks/fault/none.sdc
	@echo "fast-sdc-check-fault: pass, fast-sdc-check failed on the constraints with the 12.82 ns falling-edge uncertainty, and the derivation stopped without the period line"

# RUN LIST
# The testbench runs core_clk at 12.82 ns unless told otherwise, so every run of 1.4 gives the period,
# as the runs of fast/design.json do, and the power of the workload is read at 86 MHz.
FAST_PERIOD_NS := 11.63
FAST_RUNS := $(FAST_BUILD)/src/runs.txt

$(FAST_RUNS): $(FAST_BUILD)/src/sources.md5
	sed 's/$$/ +period_ns=$(FAST_PERIOD_NS)/' $(FAST_BUILD)/src/tb/runs.txt > $@
	python3 -c 'import json, sys; runs = json.load(open("fast/design.json"))["bench"]["plusargs"]; \
	  sys.exit(0 if runs == open("$@").read().splitlines() else "$@ differs from the runs of fast/design.json")'

# STAGES OF 1.3
fast-sources:
	$(FAST_MAKE) lp-sources
fast-synth:
	$(FAST_MAKE) lp-synth
fast-bench:
	$(FAST_MAKE) lp-bench
fast-place:
	$(FAST_MAKE) lp-place
fast-cts:
	$(FAST_MAKE) lp-cts
fast-route:
	$(FAST_MAKE) lp-route

# Only the 1.4 sub-make of the 1.3 rules, not the 1.0 sub-make inside it, takes these stages.
ifeq ($(LP_BUILD):$(filter-out $(FAST_BUILD),$(BUILD)),$(FAST_BUILD):$(BUILD))

# SPARE CELLS
# The spares of 1.1, in the same kinds, counts and 20 groups, go in after the clock tree and every
# repair, so that no flop of them can join the tree or a chain. 1.4 holds more cells than 1.1, so the
# group count is given rather than derived. Every cell that stood before is kept in size and place
# while the ties are routed.
FAST_SPARE_GROUPS := 20

$(FAST_BUILD)/stamps/spares.md5: $(FAST_BUILD)/eco_clock/$(DESIGN).odb flow/setup.tcl eco/spares.tcl fast/start_cells.tcl FORCE
	$(stamp)

$(FAST_BUILD)/spares/$(DESIGN).odb: $(FAST_BUILD)/stamps/spares.md5
	@mkdir -p $(@D)
	SPARES_FROM=$(FAST_BUILD)/eco_clock/$(DESIGN).odb SPARES_TO=$@ SPARES_TABLE=$(@D)/spares.csv SPARES_GROUPS=$(FAST_SPARE_GROUPS) \
	  $(call lp_pnr,eco/spares.tcl,$(@D)/spares.log)
	START_CELLS_FROM=$(FAST_BUILD)/eco_clock/$(DESIGN).odb START_CELLS=$(@D)/start_cells.txt \
	  $(call lp_pnr,fast/start_cells.tcl,$(@D)/start_cells.log)
	grep -h "spare groups:" $(@D)/spares.log | tail -1

$(FAST_BUILD)/stamps/eco.md5: $(FAST_BUILD)/spares/$(DESIGN).odb flow/setup.tcl flow/wire_rc.tcl eco/common.tcl eco/route.tcl \
  $(LP_FUNC_SDC) FORCE
	$(stamp)

$(FAST_BUILD)/eco/$(DESIGN).odb: $(FAST_BUILD)/stamps/eco.md5
	@mkdir -p $(@D)
	ECO_FROM=$(FAST_BUILD)/spares/$(DESIGN).odb ECO_START_CELLS=$(FAST_BUILD)/spares/start_cells.txt ECO_STAGE=$(@D) \
	  $(call lp_pnr,eco/route.tcl,$(@D)/route.log)
	cat $(@D)/figures.txt

endif

fast-eco:
	$(FAST_MAKE) lp-eco
fast-final:
	$(FAST_MAKE) lp-final
fast-gds:
	$(FAST_MAKE) lp-gds
fast-views:
	$(FAST_MAKE) lp-views

# CHECKS AND SIGN-OFF
# The checks of 1.3 on the 1.4 layout (bench, proofs of the 1.3 change, top-level equivalence against
# 1.2, final netlist against synthesis, macro positions, clock table, earlier DEFs, clocks, scan,
# X-propagation, views), then the checks of 1.4's own.
fast-checks: fast-views
	status=0; \
	$(FAST_MAKE) -k lp-checks || status=1; \
	$(MAKE) -k fast-own-checks || status=1; \
	exit $$status

fast-own-checks: fast-sdc-check fast-sdc-check-fault fast-spares fast-spares-fault

fast-signoff: fast-gds fast-views
	signoff run signoff/$(DESIGN)-fast.toml $(SIGNOFF_OPTIONS)

# CI
# The 1.4 lock, design and bench checks, the constraints' derivation, the top-level equivalence of the
# 1.4 synthesis against 1.2, and the early check of the 1.4 level on its floorplan with taps and grid. The placement needs the 1.2 layout, which CI does not
# build, and the synthesized netlist has no chains yet to match the scan_in bound.
ci-fast: fast-sdc-check fast-sdc-check-fault
	$(FAST_MAKE) lp-grid lp-equiv-top
	signoff run signoff/$(DESIGN)-fast.toml --only lock,design,bench --out build/signoff-ci-fast
	signoff run signoff/$(DESIGN)-fast.toml --early $(FAST_BUILD)/grid/$(DESIGN).def --out build/signoff-early-fast

# PATH CENSUS
# The sign-off's timing of a layout against the 1.4 limits, its failing endpoints sorted into groups,
# and the worst path of each group reported again at full detail on the same parasitics (runs R51).
CENSUS_LAYOUT ?= build/lp13
CENSUS_DIR ?= build/census_$(notdir $(CENSUS_LAYOUT))
CENSUS_MARGIN_NS ?= 0.3
# CENSUS_TIMED=1 reads the timing of a sign-off run already in CENSUS_DIR instead of starting one.
CENSUS_TIMED ?= 0

.PHONY: fast-census
fast-census:
	$(if $(filter 1,$(CENSUS_TIMED)),test -s $(CENSUS_DIR)/timing/func/$(SLOW_CORNER)/sta.tsv,\
	  signoff run signoff/$(DESIGN)-fast.toml -D layout=$(CENSUS_LAYOUT) --only timing --out $(CENSUS_DIR) | tail -12)
	@mkdir -p $(CENSUS_DIR)/paths
	python3 runs/r51_census.py group $(CENSUS_DIR)/timing/func/$(SLOW_CORNER)/sta.tsv $(CENSUS_DIR)/paths/groups.tsv $(CENSUS_MARGIN_NS)
	CENSUS_LIBS="$(SLOW_LIB) $(MACRO_LIB)" CENSUS_ODB=$(CENSUS_LAYOUT)/final/$(DESIGN).odb \
	  CENSUS_SPEF=$(CENSUS_DIR)/parasitics/$(SLOW_CORNER).spef CENSUS_SDC=$(FAST_SDC) CENSUS_GROUPS=$(CENSUS_DIR)/paths/groups.tsv \
	  CENSUS_OUT=$(CENSUS_DIR)/paths $(PNR) -log $(CENSUS_DIR)/paths/census.log runs/r51_census.tcl > /dev/null 2>&1 \
	  || { tail -20 $(CENSUS_DIR)/paths/census.log; exit 1; }
	python3 runs/r51_census.py summarize $(CENSUS_DIR)/paths/groups.tsv $(CENSUS_DIR)/paths $(CENSUS_DIR)/paths/census.rst

# POWER BREAKDOWN
# The breakdown of lp/power.mk on the 1.4 layout, from the sign-off's power check of signoff/
# prattle_sic-fast.toml and the 1.4 stages.
FAST_POWER_STAGES = cts:func+shift=$(FAST_BUILD)/cts/$(DESIGN).def route:func=$(FAST_BUILD)/route/$(DESIGN).def \
  eco_func:func=$(FAST_BUILD)/eco_func/$(DESIGN).def eco_limits:func=$(FAST_BUILD)/eco_limits/$(DESIGN).def \
  eco_shift:shift=$(FAST_BUILD)/eco_shift/$(DESIGN).def eco_clock:-=$(FAST_BUILD)/eco_clock/$(DESIGN).def \
  spares:-=$(FAST_BUILD)/spares/$(DESIGN).def spare_route:-=$(FAST_BUILD)/eco/$(DESIGN).def \
  final_1_4:-=$(FAST_BUILD)/final/$(DESIGN).def

.PHONY: fast-power-breakdown
fast-power-breakdown:
	$(MAKE) lp-power-breakdown LP_POWER_RUN=build/signoff/$(DESIGN)-fast LP_POWER_PLACED=$(FAST_BUILD)/place/$(DESIGN).def \
	  LP_POWER_DEF=$(FAST_BUILD)/final/$(DESIGN).def LP_POWER_STAGES="$(FAST_POWER_STAGES)" \
	  LP_POWER_HOLD_LOGS="cts:func=$(FAST_BUILD)/cts/cts.log cts:shift=$(FAST_BUILD)/cts/hold_shift.log" LP_POWER_OUT=build/fast14_power
