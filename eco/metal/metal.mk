# RELEASE 1.2 METAL-ONLY CHANGE
# ID gains a release code. The 1.0 and 1.1 sources, scripts and databases stay as they are; the 1.1
# patches and then the patches in eco/metal/ are applied to a copy of rtl/ and tb/, and the layout
# stages below start from release 1.1's final routed database. Only wires, vias and the pins of 1.1
# spare cells change.
METAL_BUILD := build/eco12
METAL_SRC := $(METAL_BUILD)/src
METAL_PATCHES := eco/rtl.patch eco/tb.patch eco/metal/rtl.patch eco/metal/tb.patch
METAL_SOURCES = $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(SOURCES))
METAL_BENCH_TB = $(patsubst tb/%,$(METAL_SRC)/tb/%,$(BENCH_TB))
METAL_START := $(ECO_BUILD)/final/$(DESIGN).odb

.PHONY: ci-metal metal-sources metal-bench metal-bench-wrap metal-bench-fault metal-equiv-rtl metal-synth metal-edits metal-rewire metal-route metal-final \
  metal-gds metal-locality metal-locality-fault metal-proof-fault metal-views metal-equiv metal-checks metal-tables metal-signoff

# PATCHED COPY
metal-sources: $(METAL_SRC)/sources.md5

$(METAL_SRC)/sources.md5: $(METAL_PATCHES) $(SOURCES) $(BENCH_TB) $(BENCH_RUNS) FORCE
	rm -rf $(METAL_SRC).new && mkdir -p $(METAL_SRC).new
	cp -r rtl tb $(METAL_SRC).new/
	for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SRC).new < $$patch || exit 1; done
	! find $(METAL_SRC).new -name '*.orig' -o -name '*.rej' | grep -q .
	mkdir -p $(METAL_SRC)
	cd $(METAL_SRC).new && find rtl tb -type f | sort | while read -r file; do \
	  cmp -s $$file ../src/$$file || { mkdir -p ../src/$$(dirname $$file); cp $$file ../src/$$file; }; \
	done
	rm -rf $(METAL_SRC).new
	cd $(METAL_SRC) && md5sum $$(find rtl tb -type f | sort) > sources.md5.new
	cmp -s $(METAL_SRC)/sources.md5.new $@ && rm $(METAL_SRC)/sources.md5.new || mv $(METAL_SRC)/sources.md5.new $@

# SYNTHESIS OF THE PATCHED RTL
metal-synth: metal-sources
	$(MAKE) BUILD=$(METAL_BUILD) SOURCES="$(METAL_SOURCES)" $(METAL_BUILD)/synth/$(DESIGN).v

# BENCH ON THE PATCHED COPY
metal-bench: metal-sources
	$(MAKE) bench BENCH_DIR=$(METAL_BUILD)/bench BENCH_RTL="$(METAL_SOURCES)" BENCH_TB="$(METAL_BENCH_TB)" BENCH_RUNS=$(METAL_SRC)/tb/runs.txt

# The wrap run takes fields served through its 16-bit wrap, about four minutes, so it stays out of
# the sign-off's bench and of CI.
metal-bench-wrap: metal-sources
	$(MAKE) bench BENCH_DIR=$(METAL_BUILD)/bench BENCH_RTL="$(METAL_SOURCES)" BENCH_TB="$(METAL_BENCH_TB)" \
	  BENCH_RUNS=$(METAL_SRC)/tb/runs_long.txt

# The same bench on the 1.1 RTL, where the runs that read ID must fail on ID and nothing else.
METAL_FAULT_DIR := $(METAL_BUILD)/bench_fault

metal-bench-fault: metal-sources eco-sources
	@mkdir -p $(METAL_FAULT_DIR)
	-$(MAKE) --no-print-directory bench BENCH_DIR=$(METAL_FAULT_DIR) BENCH_RTL="$(ECO_SOURCES)" BENCH_TB="$(METAL_BENCH_TB)" \
	  BENCH_RUNS=$(METAL_SRC)/tb/runs.txt > $(METAL_FAULT_DIR)/bench.log 2>&1
	grep -e '^pass' -e '^FAIL' $(METAL_FAULT_DIR)/bench.log | $(expected)
	@failed=$$(grep -c '^FAIL' $(METAL_FAULT_DIR)/bench.log); \
	other=$$(grep -A1 '^FAIL' $(METAL_FAULT_DIR)/bench.log | grep -v -e '^FAIL' -e '^--' | grep -v -c -i '5349_\?4312'); \
	if [ $$failed -ge 1 ] && [ $$other -eq 0 ]; then \
	  echo "metal-bench-fault: pass, $$failed runs fail on the ID value of the 1.1 RTL and on nothing else"; \
	else \
	  echo "metal-bench-fault: FAIL, $$failed runs failed, $$other of them first on something other than ID"; exit 1; \
	fi

# EQUIVALENCE OF THE PATCHED RTL WITH ITS SYNTHESIS
# The first half of metal-equiv, which needs no layout.
metal-equiv-rtl: metal-synth
	$(MAKE) equiv-rtl EQUIV_SYNTH=$(METAL_BUILD)/synth EQUIV_DIR=$(METAL_BUILD)/equiv_rtl SOURCES="$(METAL_SOURCES)"

# CI
# The 1.2 configuration's lock, design and bench checks on the patched copy, the ID fault, and the
# proof of the patched RTL against its synthesis. The proof of the final netlist needs the 1.1 layout,
# which CI does not build, and runs in make signoff.
ci-metal: metal-sources
	signoff run signoff/$(DESIGN)-metal.toml --only lock,design,bench --out build/signoff-ci-metal
	$(MAKE) metal-bench-fault metal-equiv-rtl

# The stage rules below are left out of the sub-make that synthesizes into $(METAL_BUILD).
ifneq ($(BUILD),$(METAL_BUILD))

# CHANGED LOGIC
# The registers whose next state differs from the 1.1 synthesis, found on random values, and the
# difference of their data pins over the leaves of both cones.
METAL_PATCH := $(METAL_BUILD)/patch
METAL_LIBERTY = $(SLOW_LIB) $(MACRO_LIB)
METAL_CELL_MODELS = read_liberty -ignore_miss_func $(SLOW_LIB)
YOSYS := TMPDIR=/tmp yosys -q
ABC := TMPDIR=/tmp yosys-abc

$(METAL_PATCH)/difference.v: metal-synth eco/metal/patch_logic.py eco/cone_transfer.py $(ECO_BUILD)/synth/$(DESIGN).v
	@mkdir -p $(@D)
	python3 eco/metal/patch_logic.py compare --old-netlist $(ECO_BUILD)/synth/$(DESIGN).v --old-registers $(ECO_BUILD)/synth/registers.tsv \
	  --new-netlist $(METAL_BUILD)/synth/$(DESIGN).v --new-registers $(METAL_BUILD)/synth/registers.tsv --liberty $(METAL_LIBERTY) \
	  --out $@ > $(@D)/compare.log || { cat $(@D)/compare.log; exit 1; }
	cat $(@D)/compare.log

# The true cubes of the difference, from its collapsed form.
$(METAL_PATCH)/delta.pla: $(METAL_PATCH)/difference.v
	$(YOSYS) -p '$(METAL_CELL_MODELS); read_verilog $(@D)/delta.v; hierarchy -top metal_delta; flatten; techmap; opt_clean -purge; write_blif $(@D)/delta.blif'
	$(ABC) -c "read_blif $(@D)/delta.blif; strash; dc2; collapse; write_pla $@" > $(@D)/delta.log
	test -s $@

# NETLIST OF THE START DATABASE
$(METAL_PATCH)/start.v: $(METAL_START)
	@mkdir -p $(@D)
	echo 'read_db $(METAL_START); write_verilog $@' > $(@D)/start.tcl
	$(call pnr,$(@D)/start.tcl,$(@D)/start.log)

# CUT AND PROOF
# The difference is rebuilt from the fewest nets of the start database's old cones that decide it.
# The proof pairs the start database's cones and the patch with the new synthesis.
$(METAL_PATCH)/cut.v: $(METAL_PATCH)/delta.pla $(METAL_PATCH)/start.v
	rm -rf $(@D)/proof
	python3 eco/metal/patch_logic.py cut --record $(@D)/difference.json --pla $(@D)/delta.pla \
	  --old-netlist $(ECO_BUILD)/synth/$(DESIGN).v --old-registers $(ECO_BUILD)/synth/registers.tsv \
	  --new-netlist $(METAL_BUILD)/synth/$(DESIGN).v --new-registers $(METAL_BUILD)/synth/registers.tsv \
	  --start-netlist $(@D)/start.v --liberty $(METAL_LIBERTY) --out $@ --proof $(@D)/proof > $(@D)/cut.log \
	  || { cat $(@D)/cut.log; exit 1; }
	cat $(@D)/cut.log

$(METAL_PATCH)/proof/equiv.log: $(METAL_PATCH)/cut.v
	$(MAKE) --no-print-directory patch-proof PATCH_PROOF_DIR=$(METAL_PATCH)/proof

# SPARE MAPPING
$(METAL_PATCH)/edits.json: $(METAL_PATCH)/proof/equiv.log $(ECO_BUILD)/final/$(DESIGN).def
	$(YOSYS) -p 'read_verilog $(@D)/cut.v; hierarchy -top metal_cut; proc; opt; techmap; opt_clean -purge; write_blif $(@D)/cut.blif'
	python3 eco/metal/patch_logic.py map --cut $(@D)/cut.v --blif $(@D)/cut.blif --start-def $(ECO_BUILD)/final/$(DESIGN).def \
	  --out $@ > $(@D)/map.log || { cat $(@D)/map.log; exit 1; }
	cat $(@D)/map.log

# REWIRE
$(METAL_BUILD)/stamps/rewire.md5: $(METAL_PATCH)/edits.json $(METAL_START) flow/setup.tcl eco/common.tcl eco/metal/rewire.tcl FORCE
	$(stamp)

$(METAL_BUILD)/rewire/$(DESIGN).odb: $(METAL_BUILD)/stamps/rewire.md5
	@mkdir -p $(@D)
	METAL_START=$(METAL_START) METAL_EDITS=$(METAL_PATCH)/edits.tcl METAL_STAGE=$(@D) $(call pnr,eco/metal/rewire.tcl,$(@D)/rewire.log)
	cat $(@D)/figures.txt

# INCREMENTAL ROUTE
$(METAL_BUILD)/stamps/route.md5: $(METAL_BUILD)/rewire/$(DESIGN).odb flow/setup.tcl flow/wire_rc.tcl eco/common.tcl eco/metal/route.tcl $(METAL_ROUTER_OPTIONS) FORCE
	$(stamp)

$(METAL_BUILD)/route/$(DESIGN).odb: $(METAL_BUILD)/stamps/route.md5
	@mkdir -p $(@D)
	METAL_FROM=$(METAL_BUILD)/rewire/$(DESIGN).odb METAL_START_CELLS=$(METAL_BUILD)/rewire/start_cells.txt METAL_STAGE=$(@D) \
	  METAL_ROUTER_OPTIONS=$(METAL_ROUTER_OPTIONS) \
	  $(call pnr,eco/metal/route.tcl,$(@D)/route.log)
	cat $(@D)/figures.txt

# FINAL DATABASE AND GDS
$(METAL_BUILD)/stamps/finish.md5: $(METAL_BUILD)/route/$(DESIGN).odb flow/setup.tcl flow/wire_rc.tcl eco/common.tcl eco/metal/finish.tcl FORCE
	$(stamp)

$(METAL_BUILD)/final/$(DESIGN).def $(METAL_BUILD)/final/$(DESIGN).odb &: $(METAL_BUILD)/stamps/finish.md5
	@mkdir -p $(@D)
	METAL_FROM=$(METAL_BUILD)/route/$(DESIGN).odb METAL_STAGE=$(@D) $(call pnr,eco/metal/finish.tcl,$(@D)/finish.log)
	cat $(@D)/figures.txt

$(METAL_BUILD)/final/$(DESIGN).gds: $(METAL_BUILD)/final/$(DESIGN).def flow/gds.py $(MACRO_GDS)
	DESIGN_TOP=$(DESIGN) FINAL_DEF=$< FINAL_GDS=$@ TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEF=$(MACRO_LEF) \
	  CELL_GDS="$(CELL_GDS) $(MACRO_GDS)" LAYER_TECHNOLOGY=$(LAYER_TECHNOLOGY) \
	  $(PYTHON_EXE) flow/gds.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	tail -1 $(@D)/gds.log

# GENERATED TABLE
# The used and free spares of 1.2. 1.1's own table and page stay as 1.1 built them.
$(METAL_BUILD)/final/spare_cells.csv $(METAL_BUILD)/final/spare_cells.rst &: $(METAL_BUILD)/final/$(DESIGN).def eco/metal/spare_use.py eco/locality.py
	python3 eco/metal/spare_use.py $< --release 1.2 --csv $(METAL_BUILD)/final/spare_cells.csv \
	  --page $(METAL_BUILD)/final/spare_cells.rst --source eco/metal/spare_cells.csv

METAL_TABLES := $(METAL_BUILD)/final/spare_cells.csv $(METAL_BUILD)/final/spare_cells.rst

# LOCALITY
# Every net whose wires changed must pass within 150 um of a cell that the change rewired. The broken
# copy moves one wire of chip_data[0], on the west edge over 1,000 um from the rewired cells.
METAL_LOCALITY_FAULT_NET := chip_data[0]

metal-locality: $(METAL_BUILD)/final/$(DESIGN).def eco/locality.py
	python3 eco/locality.py $(ECO_BUILD)/final/$(DESIGN).def $< --distance-um $(ECO_LOCALITY_UM) --rewired

metal-locality-fault: $(METAL_BUILD)/final/$(DESIGN).def eco/locality.py
	@mkdir -p $(METAL_BUILD)/locality_fault
	awk -v name='$(METAL_LOCALITY_FAULT_NET)' 'inside && $$1 == "+" && $$2 == "ROUTED" && $$4 == "(" { $$5 += 460; inside = 0 } \
	  /^NETS / { nets = 1 } nets && $$1 == "-" && $$2 == name { inside = 1 } { print }' $< > $(METAL_BUILD)/locality_fault/moved.def
	! cmp -s $< $(METAL_BUILD)/locality_fault/moved.def
	@python3 eco/locality.py $(ECO_BUILD)/final/$(DESIGN).def $(METAL_BUILD)/locality_fault/moved.def --distance-um $(ECO_LOCALITY_UM) \
	  --rewired > $(METAL_BUILD)/locality_fault/locality.log; code=$$?; tail -3 $(METAL_BUILD)/locality_fault/locality.log | $(expected); \
	if [ $$code -eq 1 ] && grep -q -F '  far $(METAL_LOCALITY_FAULT_NET) ' $(METAL_BUILD)/locality_fault/locality.log; then \
	  echo "metal-locality-fault: pass, the moved wire of $(METAL_LOCALITY_FAULT_NET) was caught"; \
	else \
	  echo "metal-locality-fault: FAIL, the moved wire of $(METAL_LOCALITY_FAULT_NET) was not caught"; exit 1; \
	fi

# PATCH PROOF FAULT
# A copy of the patch that gives prdata[1] its 1.1 value must fail the proof.
metal-proof-fault: $(METAL_PATCH)/proof/equiv.log
	rm -rf $(METAL_BUILD)/proof_fault && mkdir -p $(METAL_BUILD)/proof_fault/in
	cp $(METAL_PATCH)/proof/in/new.v $(METAL_BUILD)/proof_fault/in/
	sed '/assign patched_u_apb_prdata_1_/s/? 1.b1 :/? 1'"'"'b0 :/' $(METAL_PATCH)/proof/in/patched.v > $(METAL_BUILD)/proof_fault/in/patched.v
	! cmp -s $(METAL_PATCH)/proof/in/patched.v $(METAL_BUILD)/proof_fault/in/patched.v
	$(MAKE) --no-print-directory patch-proof PATCH_PROOF_DIR=$(METAL_BUILD)/proof_fault PATCH_PROOF_FAULT=1

# OWN CHECKS ON THE 1.2 LAYOUT
# As for 1.1, in a sub-make whose build folder is 1.2's, with its final database marked as old.
METAL_OLD := $(foreach file,def odb gds,-o $(METAL_BUILD)/final/$(DESIGN).$(file))
METAL_SUBMAKE = $(MAKE) BUILD=$(METAL_BUILD) $(METAL_OLD) SOURCES="$(METAL_SOURCES)" CHECKS_DIR=$(METAL_BUILD)/checks \
  PLACED_DEF=$(METAL_BUILD)/final/$(DESIGN).def SCAN_UNCHAINED=spare_

metal-views: $(METAL_BUILD)/final/$(DESIGN).gds
	$(METAL_SUBMAKE) views feed-points final-picture

metal-equiv: $(METAL_BUILD)/final/$(DESIGN).odb metal-synth
	$(MAKE) equiv EQUIV_ODB=$(METAL_BUILD)/final/$(DESIGN).odb EQUIV_SYNTH=$(METAL_BUILD)/synth EQUIV_DIR=$(METAL_BUILD)/equiv \
	  SOURCES="$(METAL_SOURCES)"

metal-checks: metal-views
	status=0; \
	$(MAKE) -k metal-bench metal-bench-wrap metal-bench-fault metal-locality metal-locality-fault metal-proof-fault metal-equiv || status=1; \
	$(METAL_SUBMAKE) -k clocks clock-offsets clock-offsets-fault feed-points-fault scan-shift scan-shift-fault xcheck xcheck-fault \
	  views-check views-check-fault macro-slots macro-slots-fault || status=1; \
	exit $$status

metal-tables: $(METAL_TABLES)

metal-signoff: metal-gds metal-views metal-tables
	signoff run signoff/$(DESIGN)-metal.toml $(SIGNOFF_OPTIONS)

metal-edits: $(METAL_PATCH)/edits.json
metal-rewire: $(METAL_BUILD)/rewire/$(DESIGN).odb
metal-route: $(METAL_BUILD)/route/$(DESIGN).odb
metal-final: $(METAL_BUILD)/final/$(DESIGN).def
metal-gds: $(METAL_BUILD)/final/$(DESIGN).gds

endif
