# RELEASE 1.1 ECO
# The error counts of STATUS saturate. The 1.0 sources, scripts and database stay as they are; the
# patches in eco/ are applied to a copy of rtl/ and tb/, and the layout stages below start from
# release 1.0's final routed database.
ECO_BUILD := build/eco11
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_SOURCES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SOURCES))
ECO_BENCH_TB = $(patsubst tb/%,$(ECO_SRC)/tb/%,$(BENCH_TB))
ECO_START := $(BUILD)/final/$(DESIGN).odb

.PHONY: ci-eco eco-sources eco-bench eco-bench-fault eco-synth eco-logic eco-spares eco-route eco-repair eco-final eco-gds \
  eco-locality eco-locality-fault eco-views eco-equiv eco-checks eco-tables eco-signoff

# PATCHED COPY
# The copy is rebuilt aside and moved in whole. Its files are rewritten only when their content
# changes, so a touched patch redoes nothing downstream.
eco-sources: $(ECO_SRC)/sources.md5

$(ECO_SRC)/sources.md5: $(ECO_PATCHES) $(SOURCES) $(BENCH_TB) $(BENCH_RUNS) FORCE
	rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	cp -r rtl tb $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC).new < $$patch || exit 1; done
	! find $(ECO_SRC).new -name '*.orig' -o -name '*.rej' | grep -q .
	mkdir -p $(ECO_SRC)
	cd $(ECO_SRC).new && find rtl tb -type f | sort | while read -r file; do \
	  cmp -s $$file ../src/$$file || { mkdir -p ../src/$$(dirname $$file); cp $$file ../src/$$file; }; \
	done
	rm -rf $(ECO_SRC).new
	cd $(ECO_SRC) && md5sum $$(find rtl tb -type f | sort) > sources.md5.new
	cmp -s $(ECO_SRC)/sources.md5.new $@ && rm $(ECO_SRC)/sources.md5.new || mv $(ECO_SRC)/sources.md5.new $@

# SYNTHESIS OF THE PATCHED RTL
# The 1.0 synthesis rule and script, on the patched copy.
# The cone list is made again on every call, which costs seconds; the stages behind it follow content.
eco-synth: eco-sources
	$(MAKE) BUILD=$(ECO_BUILD) SOURCES="$(ECO_SOURCES)" $(ECO_BUILD)/synth/$(DESIGN).v

# BENCH ON THE PATCHED COPY
# The saturate run is the patch's own; on the 1.0 RTL it must fail alone.
eco-bench: eco-sources
	$(MAKE) bench BENCH_DIR=$(ECO_BUILD)/bench BENCH_RTL="$(ECO_SOURCES)" BENCH_TB="$(ECO_BENCH_TB)" BENCH_RUNS=$(ECO_SRC)/tb/runs.txt

# The same bench on the 1.0 RTL, where only the saturate run may fail.
ECO_FAULT_DIR := $(ECO_BUILD)/bench_fault

eco-bench-fault: eco-sources
	@mkdir -p $(ECO_FAULT_DIR)
	-$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_FAULT_DIR) BENCH_TB="$(ECO_BENCH_TB)" BENCH_RUNS=$(ECO_SRC)/tb/runs.txt \
	  > $(ECO_FAULT_DIR)/bench.log 2>&1
	grep -e '^pass' -e '^FAIL' $(ECO_FAULT_DIR)/bench.log | $(expected)
	@if [ $$(grep -c '^FAIL' $(ECO_FAULT_DIR)/bench.log) -eq 1 ] && grep -q '^FAIL  test=saturate,' $(ECO_FAULT_DIR)/bench.log && \
	   [ $$(grep -c '^pass' $(ECO_FAULT_DIR)/bench.log) -eq $$(grep -c . $(ECO_SRC)/tb/runs.txt | awk '{ print $$1 - 1 }') ]; then \
	  echo "eco-bench-fault: pass, the saturate run fails on the 1.0 RTL"; \
	else \
	  echo "eco-bench-fault: FAIL, the saturate run did not fail alone on the 1.0 RTL"; exit 1; \
	fi

# CI
# The ECO configuration's lock, design and bench checks on the patched copy, so that a change to the
# patches is tested on every landing, and the saturate run's failure on the 1.0 RTL.
ci-eco: eco-sources
	signoff run signoff/$(DESIGN)-eco.toml --only lock,design,bench --out build/signoff-ci-eco
	$(MAKE) eco-bench-fault

# The stage rules below are left out of the sub-make that synthesizes into $(ECO_BUILD), where the
# 1.0 stage rules already name the same files.
ifneq ($(BUILD),$(ECO_BUILD))

# CONE TRANSFER
# The changed registers' cones of the patched synthesis go into a copy of the 1.0 database, and the
# gates that no longer drive anything are swept. New gates are placed with every 1.0 cell locked.
ECO_LIBERTY = $(SLOW_LIB) $(MACRO_LIB)

$(ECO_BUILD)/logic/cones.json: eco-synth eco/cone_transfer.py eco/registers.txt $(BUILD)/synth/registers.tsv
	@mkdir -p $(@D)
	python3 eco/cone_transfer.py --netlist $(ECO_BUILD)/synth/$(DESIGN).v --new-registers $(ECO_BUILD)/synth/registers.tsv \
	  --old-registers $(BUILD)/synth/registers.tsv --liberty $(ECO_LIBERTY) --changed eco/registers.txt \
	  --out $@ > $(@D)/cones.log || { cat $(@D)/cones.log; exit 1; }
	head -4 $(@D)/cones.log

$(ECO_BUILD)/stamps/logic.md5: $(ECO_BUILD)/logic/cones.json $(ECO_START:.odb=.def) $(ECO_START) flow/setup.tcl eco/common.tcl eco/logic.tcl FORCE
	$(stamp)

$(ECO_BUILD)/logic/$(DESIGN).odb: $(ECO_BUILD)/stamps/logic.md5
	ECO_START=$(ECO_START) ECO_CONES=$(ECO_BUILD)/logic/cones.tcl ECO_STAGE=$(@D) $(call pnr,eco/logic.tcl,$(@D)/logic.log)
	cat $(@D)/figures.txt

# SPARE CELLS
$(ECO_BUILD)/stamps/spares.md5: $(ECO_BUILD)/logic/$(DESIGN).odb flow/setup.tcl eco/spares.tcl FORCE
	$(stamp)

$(ECO_BUILD)/spares/$(DESIGN).odb: $(ECO_BUILD)/stamps/spares.md5
	@mkdir -p $(@D)
	SPARES_FROM=$(ECO_BUILD)/logic/$(DESIGN).odb SPARES_TO=$@ SPARES_TABLE=$(@D)/spares.csv \
	  $(call pnr,eco/spares.tcl,$(@D)/spares.log)
	python3 eco/spare_table.py $(@D)/spares.csv --out $(@D)/spares.rst > /dev/null

# INCREMENTAL ROUTE
$(ECO_BUILD)/stamps/route.md5: $(ECO_BUILD)/spares/$(DESIGN).odb flow/setup.tcl flow/wire_rc.tcl eco/common.tcl eco/route.tcl FORCE
	$(stamp)

$(ECO_BUILD)/route/$(DESIGN).odb: $(ECO_BUILD)/stamps/route.md5
	@mkdir -p $(@D)
	ECO_FROM=$(ECO_BUILD)/spares/$(DESIGN).odb ECO_START_CELLS=$(ECO_BUILD)/logic/start_cells.txt ECO_STAGE=$(@D) \
	  $(call pnr,eco/route.tcl,$(@D)/route.log)
	cat $(@D)/figures.txt

# REPAIR ROUNDS
# Slew, load, hold and setup on the sign-off's extraction, once for each mode, as in the 1.0 ECO.
$(ECO_BUILD)/stamps/repair_func.md5: $(ECO_BUILD)/route/$(DESIGN).odb flow/setup.tcl flow/wire_rc.tcl eco/common.tcl eco/repair.tcl $(FUNC_SDC) FORCE
	$(stamp)

$(ECO_BUILD)/repair_func/$(DESIGN).odb: $(ECO_BUILD)/stamps/repair_func.md5
	@mkdir -p $(@D)
	ECO_FROM=$(ECO_BUILD)/route/$(DESIGN).odb ECO_SDC=$(FUNC_SDC) ECO_START_CELLS=$(ECO_BUILD)/logic/start_cells.txt \
	  ECO_STAGE=$(@D) $(call pnr,eco/repair.tcl,$(@D)/repair.log)
	cat $(@D)/figures.txt

$(ECO_BUILD)/stamps/repair_shift.md5: $(ECO_BUILD)/repair_func/$(DESIGN).odb flow/setup.tcl flow/wire_rc.tcl eco/common.tcl eco/repair.tcl constraints/shift.sdc FORCE
	$(stamp)

$(ECO_BUILD)/repair_shift/$(DESIGN).odb: $(ECO_BUILD)/stamps/repair_shift.md5
	@mkdir -p $(@D)
	ECO_FROM=$(ECO_BUILD)/repair_func/$(DESIGN).odb ECO_SDC=constraints/shift.sdc ECO_START_CELLS=$(ECO_BUILD)/logic/start_cells.txt \
	  ECO_STAGE=$(@D) $(call pnr,eco/repair.tcl,$(@D)/repair.log)
	cat $(@D)/figures.txt

# FILL, FINAL DATABASE AND GDS
$(ECO_BUILD)/stamps/finish.md5: $(ECO_BUILD)/repair_shift/$(DESIGN).odb flow/setup.tcl flow/wire_rc.tcl eco/common.tcl eco/finish.tcl FORCE
	$(stamp)

$(ECO_BUILD)/final/$(DESIGN).def $(ECO_BUILD)/final/$(DESIGN).odb &: $(ECO_BUILD)/stamps/finish.md5
	@mkdir -p $(@D)
	ECO_FROM=$(ECO_BUILD)/repair_shift/$(DESIGN).odb ECO_STAGE=$(@D) $(call pnr,eco/finish.tcl,$(@D)/finish.log)
	cat $(@D)/figures.txt

$(ECO_BUILD)/final/$(DESIGN).gds: $(ECO_BUILD)/final/$(DESIGN).def flow/gds.py $(MACRO_GDS)
	DESIGN_TOP=$(DESIGN) FINAL_DEF=$< FINAL_GDS=$@ TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEF=$(MACRO_LEF) \
	  CELL_GDS="$(CELL_GDS) $(MACRO_GDS)" LAYER_TECHNOLOGY=$(LAYER_TECHNOLOGY) \
	  $(PYTHON_EXE) flow/gds.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	tail -1 $(@D)/gds.log

# GENERATED TABLES
# The [frozen] table of the ECO's sign-off configuration and the spare cell table are committed, and
# the sign-off compares each with the one built here.
$(ECO_BUILD)/final/frozen.toml: $(ECO_BUILD)/logic/$(DESIGN).odb eco/frozen_table.py
	@mkdir -p $(@D)
	python3 eco/frozen_table.py $(ECO_BUILD)/logic/logic_edits.log --start $(ECO_START:.odb=.def) --out $@

$(ECO_BUILD)/final/spare_cells.csv: $(ECO_BUILD)/spares/$(DESIGN).odb
	@mkdir -p $(@D)
	cp $(ECO_BUILD)/spares/spares.csv $@

$(ECO_BUILD)/final/spare_cells.rst: $(ECO_BUILD)/final/spare_cells.csv eco/spare_table.py
	python3 eco/spare_table.py $< --source eco/spare_cells.csv --out $@ > /dev/null

ECO_TABLES := $(ECO_BUILD)/final/frozen.toml $(ECO_BUILD)/final/spare_cells.csv $(ECO_BUILD)/final/spare_cells.rst

# LOCALITY
# Every net whose wires changed must pass within 150 um of a cell that the ECO added or removed. The
# broken copy moves one wire of apb_pwrite, which runs over 400 um from every such cell.
ECO_LOCALITY_UM := 150
ECO_LOCALITY_FAULT_NET := apb_pwrite

eco-locality: $(ECO_BUILD)/final/$(DESIGN).def eco/locality.py
	python3 eco/locality.py $(ECO_START:.odb=.def) $< --distance-um $(ECO_LOCALITY_UM)

eco-locality-fault: $(ECO_BUILD)/final/$(DESIGN).def eco/locality.py
	@mkdir -p $(ECO_BUILD)/locality_fault
	awk -v name='$(ECO_LOCALITY_FAULT_NET)' 'inside && $$1 == "+" && $$2 == "ROUTED" && $$4 == "(" { $$5 += 460; inside = 0 } \
	  /^NETS / { nets = 1 } nets && $$1 == "-" && $$2 == name { inside = 1 } { print }' $< > $(ECO_BUILD)/locality_fault/moved.def
	! cmp -s $< $(ECO_BUILD)/locality_fault/moved.def
	@python3 eco/locality.py $(ECO_START:.odb=.def) $(ECO_BUILD)/locality_fault/moved.def --distance-um $(ECO_LOCALITY_UM) \
	  > $(ECO_BUILD)/locality_fault/locality.log; code=$$?; tail -3 $(ECO_BUILD)/locality_fault/locality.log | $(expected); \
	if [ $$code -eq 1 ] && grep -q '^  far $(ECO_LOCALITY_FAULT_NET) ' $(ECO_BUILD)/locality_fault/locality.log; then \
	  echo "eco-locality-fault: pass, the moved wire of $(ECO_LOCALITY_FAULT_NET) was caught"; \
	else \
	  echo "eco-locality-fault: FAIL, the moved wire of $(ECO_LOCALITY_FAULT_NET) was not caught"; exit 1; \
	fi

# OWN CHECKS ON THE ECO LAYOUT
# The 1.0 checks of the final layout run on the ECO layout in a sub-make whose build folder is the
# ECO's. Its final database is marked as old there, so that the 1.0 stage rules never start in that
# folder. The floorplan and scan check judges the placement stage, which the ECO keeps from 1.0.
# The spare scan flops stand on no chain.
ECO_OLD := $(foreach file,def odb gds,-o $(ECO_BUILD)/final/$(DESIGN).$(file))
ECO_SUBMAKE = $(MAKE) BUILD=$(ECO_BUILD) $(ECO_OLD) SOURCES="$(ECO_SOURCES)" CHECKS_DIR=$(ECO_BUILD)/checks \
  PLACED_DEF=$(ECO_BUILD)/final/$(DESIGN).def SCAN_UNCHAINED=spare_

eco-views: $(ECO_BUILD)/final/$(DESIGN).gds
	$(ECO_SUBMAKE) views feed-points final-picture

eco-equiv: $(ECO_BUILD)/repair_shift/$(DESIGN).odb eco-synth
	$(MAKE) equiv EQUIV_ODB=$(ECO_BUILD)/repair_shift/$(DESIGN).odb EQUIV_SYNTH=$(ECO_BUILD)/synth EQUIV_DIR=$(ECO_BUILD)/equiv \
	  SOURCES="$(ECO_SOURCES)"

eco-checks: eco-views
	status=0; \
	$(MAKE) -k eco-bench eco-bench-fault eco-locality eco-locality-fault eco-equiv || status=1; \
	$(ECO_SUBMAKE) -k clocks clock-offsets clock-offsets-fault feed-points-fault scan-shift scan-shift-fault xcheck xcheck-fault \
	  views-check views-check-fault macro-slots macro-slots-fault || status=1; \
	exit $$status

eco-tables: $(ECO_TABLES)

eco-signoff: eco-gds eco-views eco-tables
	signoff run signoff/$(DESIGN)-eco.toml $(SIGNOFF_OPTIONS)

eco-logic: $(ECO_BUILD)/logic/$(DESIGN).odb
eco-spares: $(ECO_BUILD)/spares/$(DESIGN).odb
eco-route: $(ECO_BUILD)/route/$(DESIGN).odb
eco-repair: $(ECO_BUILD)/repair_shift/$(DESIGN).odb
eco-final: $(ECO_BUILD)/final/$(DESIGN).def
eco-gds: $(ECO_BUILD)/final/$(DESIGN).gds

endif
