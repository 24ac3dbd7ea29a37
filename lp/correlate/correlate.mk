# REPAIR MARGIN CORRELATION
# The ECO passes pad hold and repair setup on extracted wires and hide the largest losses on the final
# layout, so the margins are taken from the routed layout before them. The layouts are read as they
# stand and are never rebuilt from here, so make final must have run, and their content is stamped.
LP_CORRELATE ?= build/lp_correlate
LP_CORRELATE_FROM ?= build/flow

# Stage scripts and route margins of the build that is read.
LP_CORRELATE_TREE_SCRIPT ?= flow/cts.tcl
LP_CORRELATE_SHIFT_SCRIPT ?= flow/hold_shift.tcl
LP_CORRELATE_ROUTE_SETUP_MARGIN ?= 0.3
LP_CORRELATE_ROUTE_HOLD_MARGIN ?= 0.1

LP_CORRELATE_PLACE := $(LP_CORRELATE_FROM)/place/$(DESIGN).odb
LP_CORRELATE_CTS := $(LP_CORRELATE_FROM)/cts/$(DESIGN).odb
LP_CORRELATE_ROUTED := $(LP_CORRELATE_FROM)/route/$(DESIGN).def
LP_CORRELATE_FINAL := $(LP_CORRELATE_FROM)/final/$(DESIGN).def
LP_CORRELATE_ROUTE_FIGURES := $(LP_CORRELATE_FROM)/route/figures.txt
LP_CORRELATE_COMMON := flow/setup.tcl flow/wire_rc.tcl $(ROUTER_OPTIONS) lp/correlate/endpoints.tcl constraints/func.sdc constraints/shift.sdc
LP_CORRELATE_TABLES := $(foreach table,before_shift estimate_shift estimate_func routed_shift routed_func final_shift final_func,\
  $(LP_CORRELATE)/$(table).txt)

.PHONY: lp-correlation lp-correlation-fault

# $(call correlate_pnr,SETTINGS,SCRIPT,LOG) runs one session with the flow's settings and its own.
correlate_pnr = $(FLOW_ENV) $(1) $(PNR) -log $(3) $(2) > /dev/null 2>&1 || { tail -20 $(3); exit 1; }

# $(call correlate_stamp,FILES) stamps files that have no rule here. A missing file stops the stamp.
correlate_stamp = @mkdir -p $(@D); md5sum $(1) > $@.new || { rm -f $@.new; exit 1; }; cmp -s $@.new $@ && rm $@.new || mv $@.new $@

lp-correlation: $(LP_CORRELATE)/correlation.txt
	cat $<

# CLOCK TREE BEFORE THE SHIFT REPAIR
# The flow keeps only the database after the shift repair, so the clock-tree stage runs again on the
# flow's placement and its database is kept. The shift repair is then run on it as well, and the
# result must equal the flow's layout byte for byte, or the slack before the repair would belong to
# another layout.
# $(call correlate_tree,FOLDER,REFERENCE) rebuilds in FOLDER and compares with the DEF REFERENCE.
correlate_tree = rm -rf $(1) && mkdir -p $(1)/cts && ln -s $(abspath $(dir $(LP_CORRELATE_PLACE))) $(1)/place \
  && { $(call correlate_pnr,BUILD=$(1),$(LP_CORRELATE_TREE_SCRIPT),$(1)/cts/cts.log); } \
  && cp $(1)/cts/$(DESIGN).odb $(1)/before_shift.odb \
  && { $(call correlate_pnr,BUILD=$(1),$(LP_CORRELATE_SHIFT_SCRIPT),$(1)/cts/hold_shift.log); } \
  && { cmp -s $(1)/cts/$(DESIGN).def $(2) || { echo "the rebuilt clock tree differs from $(2)"; exit 1; }; }

$(LP_CORRELATE)/stamps/tree.md5: FORCE
	$(call correlate_stamp,$(LP_CORRELATE_PLACE) $(LP_CORRELATE_CTS:.odb=.def) $(LP_CORRELATE_TREE_SCRIPT) \
	  $(LP_CORRELATE_SHIFT_SCRIPT) $(LP_CORRELATE_COMMON))

$(LP_CORRELATE)/before_shift.odb: $(LP_CORRELATE)/stamps/tree.md5
	$(call correlate_tree,$(LP_CORRELATE)/tree,$(LP_CORRELATE_CTS:.odb=.def))
	mv $(LP_CORRELATE)/tree/before_shift.odb $@

$(LP_CORRELATE)/before_shift.txt: $(LP_CORRELATE)/before_shift.odb $(LP_CORRELATE_COMMON) lp/correlate/estimate.tcl
	$(call correlate_pnr,CORRELATE_LAYOUT=$< CORRELATE_SDC=constraints/shift.sdc CORRELATE_MODE=shift \
	  CORRELATE_TABLE=$@,lp/correlate/estimate.tcl,$(@:.txt=.log))

# ESTIMATES ON THE CLOCK-TREE DATABASE
$(LP_CORRELATE)/stamps/estimate.md5: FORCE
	$(call correlate_stamp,$(LP_CORRELATE_CTS) $(LP_CORRELATE_COMMON) lp/correlate/estimate.tcl)

$(LP_CORRELATE)/estimate_shift.txt: $(LP_CORRELATE)/stamps/estimate.md5
	$(call correlate_pnr,CORRELATE_LAYOUT=$(LP_CORRELATE_CTS) CORRELATE_SDC=constraints/shift.sdc CORRELATE_MODE=shift \
	  CORRELATE_TABLE=$@,lp/correlate/estimate.tcl,$(@:.txt=.log))

$(LP_CORRELATE)/estimate_func.txt: $(LP_CORRELATE)/stamps/estimate.md5
	$(call correlate_pnr,CORRELATE_LAYOUT=$(LP_CORRELATE_CTS) CORRELATE_SDC=constraints/func.sdc CORRELATE_MODE=func \
	  CORRELATE_SETUP_MARGIN=$(LP_CORRELATE_ROUTE_SETUP_MARGIN) CORRELATE_HOLD_MARGIN=$(LP_CORRELATE_ROUTE_HOLD_MARGIN) \
	  CORRELATE_TABLE=$@,lp/correlate/estimate.tcl,$(@:.txt=.log))

# EXTRACTION OF THE ROUTED AND FINAL LAYOUTS
# The functional session extracts, and the shift session reads its files.
LP_CORRELATE_LAYOUT_routed := $(LP_CORRELATE_ROUTED)
LP_CORRELATE_LAYOUT_final := $(LP_CORRELATE_FINAL)

$(LP_CORRELATE)/stamps/routed.md5: FORCE
	$(call correlate_stamp,$(LP_CORRELATE_ROUTED) $(LP_CORRELATE_COMMON) lp/correlate/extracted.tcl)

$(LP_CORRELATE)/stamps/final.md5: FORCE
	$(call correlate_stamp,$(LP_CORRELATE_FINAL) $(LP_CORRELATE_COMMON) lp/correlate/extracted.tcl)

$(LP_CORRELATE)/routed_func.txt $(LP_CORRELATE)/final_func.txt: $(LP_CORRELATE)/%_func.txt: $(LP_CORRELATE)/stamps/%.md5
	$(call correlate_pnr,CORRELATE_LAYOUT=$(LP_CORRELATE_LAYOUT_$*) CORRELATE_SDC=constraints/func.sdc CORRELATE_MODE=func \
	  CORRELATE_TABLE=$@ CORRELATE_SPEF_FOLDER=$(LP_CORRELATE)/spef_$* CORRELATE_SPEF_READ=0,lp/correlate/extracted.tcl,$(@:.txt=.log))

$(LP_CORRELATE)/routed_shift.txt $(LP_CORRELATE)/final_shift.txt: $(LP_CORRELATE)/%_shift.txt: $(LP_CORRELATE)/%_func.txt
	$(call correlate_pnr,CORRELATE_LAYOUT=$(LP_CORRELATE_LAYOUT_$*) CORRELATE_SDC=constraints/shift.sdc CORRELATE_MODE=shift \
	  CORRELATE_TABLE=$@ CORRELATE_SPEF_FOLDER=$(LP_CORRELATE)/spef_$* CORRELATE_SPEF_READ=1,lp/correlate/extracted.tcl,$(@:.txt=.log))

# STATISTICS
$(LP_CORRELATE)/correlation.txt: $(LP_CORRELATE_TABLES) $(LP_CORRELATE_ROUTE_FIGURES) lp/correlate/correlate.py
	python3 lp/correlate/correlate.py --folder $(LP_CORRELATE) --route-figures $(LP_CORRELATE_ROUTE_FIGURES) \
	  --report $@.new > $(@:.txt=.log) 2>&1 || { cat $(@:.txt=.log); rm -f $@.new; exit 1; }
	mv $@.new $@

# FAULTS
# Each bad input must stop the correlation with its own message. The layout faults are a fast-corner
# SPEF cut after its first 1,000 nets and the placed DEF given as the clock-tree layout. The table
# faults are copies of the good tables: one lost its last 100 lines, one has a line that does not
# parse, one lost an endpoint, one has a resized cell in one mode only, and one has no scan data pin.
# The route stage's figures are changed in one, and one asks for a setup window that holds no path.
LP_CORRELATE_FAULT := $(LP_CORRELATE)/fault

# $(call correlate_refused,NAME,OPTIONS,MESSAGE) passes only if the statistics stop with MESSAGE.
correlate_refused = if python3 lp/correlate/correlate.py $(2) --report $(LP_CORRELATE_FAULT)/$(1).rpt > $(LP_CORRELATE_FAULT)/$(1).log 2>&1; \
  then echo "lp-correlation-fault: FAIL, $(1) passed"; exit 1; fi; \
  grep "correlation FAIL.*$(3)" $(LP_CORRELATE_FAULT)/$(1).log || { echo "lp-correlation-fault: FAIL, $(1) stopped elsewhere"; \
  cat $(LP_CORRELATE_FAULT)/$(1).log; exit 1; }

lp-correlation-fault: $(LP_CORRELATE)/correlation.txt
	@rm -rf $(LP_CORRELATE_FAULT) && mkdir -p $(LP_CORRELATE_FAULT)/spef
	@cp $(LP_CORRELATE)/spef_final/slow.spef $(LP_CORRELATE_FAULT)/spef/
	@awk '/^\*D_NET/ && ++nets > 1000 { exit } { print }' $(LP_CORRELATE)/spef_final/fast.spef > $(LP_CORRELATE_FAULT)/spef/fast.spef
	@if $(FLOW_ENV) CORRELATE_LAYOUT=$(LP_CORRELATE_FINAL) CORRELATE_SDC=constraints/shift.sdc CORRELATE_MODE=shift \
	  CORRELATE_TABLE=$(LP_CORRELATE_FAULT)/unannotated.txt CORRELATE_SPEF_FOLDER=$(LP_CORRELATE_FAULT)/spef CORRELATE_SPEF_READ=1 \
	  $(PNR) -log $(LP_CORRELATE_FAULT)/unannotated.log lp/correlate/extracted.tcl > /dev/null 2>&1; then \
	  echo "lp-correlation-fault: FAIL, the cut SPEF passed"; exit 1; fi
	@grep "fast.spef: .* missing\|with loads have no parasitics" $(LP_CORRELATE_FAULT)/unannotated.log \
	  || { echo "lp-correlation-fault: FAIL, the cut SPEF stopped on something other than missing parasitics"; exit 1; }
	@if ( $(call correlate_tree,$(LP_CORRELATE_FAULT)/tree,$(LP_CORRELATE_PLACE:.odb=.def)) ) > $(LP_CORRELATE_FAULT)/tree.log 2>&1; then \
	  echo "lp-correlation-fault: FAIL, the rebuilt clock tree matched the placed DEF"; exit 1; fi
	@grep "the rebuilt clock tree differs" $(LP_CORRELATE_FAULT)/tree.log \
	  || { echo "lp-correlation-fault: FAIL, the tree rebuild stopped elsewhere"; cat $(LP_CORRELATE_FAULT)/tree.log; exit 1; }

	@for fault in unclosed unparsed lost_endpoint other_master no_scan_pins; do \
	  mkdir -p $(LP_CORRELATE_FAULT)/$$fault && cp $(LP_CORRELATE_TABLES) $(LP_CORRELATE_FAULT)/$$fault/; \
	done
	@head -n -100 $(LP_CORRELATE)/estimate_shift.txt > $(LP_CORRELATE_FAULT)/unclosed/estimate_shift.txt
	@sed '3s/.*/path\tbroken/' $(LP_CORRELATE)/final_shift.txt > $(LP_CORRELATE_FAULT)/unparsed/final_shift.txt
	@awk '/^section hold_extracted/ { inside = 1 } inside && /^path/ && !dropped { dropped = 1; next } \
	  /^end hold_extracted / { print $$1 " " $$2 " " $$3 - 1; inside = 0; next } { print }' \
	  $(LP_CORRELATE)/final_shift.txt > $(LP_CORRELATE_FAULT)/lost_endpoint/final_shift.txt
	@awk -F '\t' -v OFS='\t' '/^instance/ && !done { $$3 = $$3 "_other"; done = 1 } { print }' \
	  $(LP_CORRELATE)/final_shift.txt > $(LP_CORRELATE_FAULT)/other_master/final_shift.txt
	@for table in before_shift estimate_shift routed_shift final_shift; do \
	  sed 's#/SCD\t#/SCE\t#' $(LP_CORRELATE)/$$table.txt > $(LP_CORRELATE_FAULT)/no_scan_pins/$$table.txt; \
	done
	@sed 's/^global_setup_wns_ns .*/global_setup_wns_ns 9.999/' $(LP_CORRELATE_ROUTE_FIGURES) > $(LP_CORRELATE_FAULT)/route_figures.txt

	@$(call correlate_refused,unclosed,--folder $(LP_CORRELATE_FAULT)/unclosed --route-figures $(LP_CORRELATE_ROUTE_FIGURES),is not closed)
	@$(call correlate_refused,unparsed,--folder $(LP_CORRELATE_FAULT)/unparsed --route-figures $(LP_CORRELATE_ROUTE_FIGURES),does not parse)
	@$(call correlate_refused,lost_endpoint,--folder $(LP_CORRELATE_FAULT)/lost_endpoint --route-figures $(LP_CORRELATE_ROUTE_FIGURES),endpoints differ)
	@$(call correlate_refused,other_master,--folder $(LP_CORRELATE_FAULT)/other_master --route-figures $(LP_CORRELATE_ROUTE_FIGURES),different final layouts)
	@$(call correlate_refused,no_scan_pins,--folder $(LP_CORRELATE_FAULT)/no_scan_pins --route-figures $(LP_CORRELATE_ROUTE_FIGURES),no endpoint on a scan data pin)
	@$(call correlate_refused,route_figures,--folder $(LP_CORRELATE) --route-figures $(LP_CORRELATE_FAULT)/route_figures.txt,repeated route repairs end at)
	@$(call correlate_refused,empty_window,--folder $(LP_CORRELATE) --route-figures $(LP_CORRELATE_ROUTE_FIGURES) --setup-window -100,no endpoint estimated below)
	@echo "lp-correlation-fault: pass, each of the nine bad inputs was refused"
