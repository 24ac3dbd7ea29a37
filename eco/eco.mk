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

.PHONY: eco-sources eco-bench eco-bench-fault eco-synth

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
	grep -e '^pass' -e '^FAIL' $(ECO_FAULT_DIR)/bench.log
	@if [ $$(grep -c '^FAIL' $(ECO_FAULT_DIR)/bench.log) -eq 1 ] && grep -q '^FAIL  test=saturate,' $(ECO_FAULT_DIR)/bench.log && \
	   [ $$(grep -c '^pass' $(ECO_FAULT_DIR)/bench.log) -eq $$(grep -c . $(ECO_SRC)/tb/runs.txt | awk '{ print $$1 - 1 }') ]; then \
	  echo "eco-bench-fault: pass, the saturate run fails on the 1.0 RTL"; \
	else \
	  echo "eco-bench-fault: FAIL, the saturate run did not fail alone on the 1.0 RTL"; exit 1; \
	fi
