ECO_PATCH := eco/b0_two_bursts.patch
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_CONFIG := signoff/remap_b0_eco.toml
ECO_REF_RESULTS = $(FLOW_WORK)/results/sky130hd/remap/b0_eco_ref
ECO_REF_REPORTS = $(FLOW_WORK)/reports/sky130hd/remap/b0_eco_ref
ECO_FULL_MESSAGE := BENCH FAIL burst at [0-9a-f]* accepted with 2 bursts outstanding

.PHONY: eco-src eco-src-fault eco-bench eco-bench-released eco-synth

# Applies the patch to the copy strictly: a hunk that needs fuzz is rejected,
# and a hunk that lands at an offset fails too, because the frozen sources
# the patch was written against would then have changed.
eco_apply = patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(1) < $(ECO_PATCH) > $(1).patch.log 2>&1; \
  status=$$?; cat $(1).patch.log; [ $$status -eq 0 ] && ! grep -q -i -E "offset|fuzz|reject|fail" $(1).patch.log

# the patched copy and its two design descriptions
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -R rtl tb doc $(ECO_SRC)/
	$(call eco_apply,$(ECO_SRC))
	$(PYTHON) eco/design_json.py design.json $(ECO_SRC) $(ECO_SRC) $(ECO_BUILD)/design_patched.json
	$(PYTHON) eco/design_json.py design.json $(ECO_SRC) . $(ECO_BUILD)/design_released.json

# the copy must not be made from sources that moved a line
eco-src-fault:
	rm -rf $(ECO_BUILD)/fault
	mkdir -p $(ECO_BUILD)/fault
	cp -R rtl tb doc $(ECO_BUILD)/fault/
	sed -i '1i // moved' $(ECO_BUILD)/fault/rtl/axi_reader.v
	! ( $(call eco_apply,$(ECO_BUILD)/fault) )
	grep -q "offset 1 line" $(ECO_BUILD)/fault.patch.log

eco-bench: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco_bench
	grep -r "^AXI bursts:" $(BUILD)/signoff/eco_bench/bench --include=run.*.log | sed "s|^.*/run\.||" | sort

# The patched bench on the released RTL must fail on the outstanding count,
# and on nothing else.
eco-bench-released: eco-src
	! $(SIGNOFF) run $(ECO_CONFIG) -D eco_rtl=released --only lock,design,bench \
	  --out $(BUILD)/signoff/eco_bench_released > $(ECO_BUILD)/bench_released.txt 2>&1
	tail -n 1 $(ECO_BUILD)/bench_released.txt
	tail -n 1 $(ECO_BUILD)/bench_released.txt | grep -q "^SIGNOFF FAIL"
	grep -r "^BENCH FAIL" $(BUILD)/signoff/eco_bench_released --include=*.log
	grep -r -q "^$(ECO_FULL_MESSAGE)" $(BUILD)/signoff/eco_bench_released --include=*.log
	! grep -r -h "^BENCH FAIL" $(BUILD)/signoff/eco_bench_released --include=*.log | grep -v "^$(ECO_FULL_MESSAGE)"

# Reference synthesis of the patched RTL with the flow's own settings, for
# equivalence only: no layout is built from it.
eco-synth: eco-src views
	$(FLOW_MAKE) FLOW_VARIANT=b0_eco_ref \
	  VERILOG_FILES="$(patsubst rtl/%,$(CURDIR)/$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/*.v)))" synth
	FLOW_RESULTS=$(ECO_REF_RESULTS) openroad -no_splash -threads $(FLOW_CORES) -exit \
	  -log $(ECO_REF_REPORTS)/synth_cells.txt flow/report_synth.tcl
