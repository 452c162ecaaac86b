PYTHON ?= python3
SIGNOFF ?= signoff
NUM_CORES ?= 8
BUILD := build

.PHONY: ci signoff signoff-all lint model-test cases cases-check bench coverage mutants unit-slots four-state four-state-fault clean

CI_STEPS := lint model-test cases-check unit-slots four-state four-state-fault coverage mutants place check-floorplan-fault check-scan-fault scan-shift scan-shift-fault early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# everything from the sources to GDS, the project's own checks, then every
# sign-off check in both modes at all corners
SIGNOFF_STEPS := check-final scan-shift-final four-state clock-report clock-report-fault handoff handoff-pins-fault handoff-sdc-fault signoff-all

signoff: finish
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

signoff-all: finish
	$(SIGNOFF) run signoff/remap.toml --out $(BUILD)/signoff/remap

lint:
	verilator --lint-only -Wno-fatal -Wno-MULTITOP --top-module remap \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	  tb/kit_cells.v rtl/*.v

model-test:
	$(PYTHON) -m unittest -v model/test_model.py

cases:
	$(PYTHON) model/make_cases.py

cases-check:
	$(PYTHON) model/make_cases.py --check

bench:
	$(SIGNOFF) run signoff/remap.toml --only lock,design,bench --out $(BUILD)/signoff/bench

coverage:
	$(SIGNOFF) run signoff/remap.toml --only lock,design,coverage --out $(BUILD)/signoff/coverage

mutants:
	$(SIGNOFF) run signoff/remap.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

# no control output unknown after reset, in Icarus from x
four-state:
	sh tb/four_state/run.sh rtl $(BUILD)/fourstate/pass

# the same bench on a copy of the RTL in which cmd_done has no reset; it must fail on that output
four-state-fault:
	tclsh tests/faults/drop_cmd_done_reset.tcl rtl $(BUILD)/fourstate/fault/rtl
	! sh tb/four_state/run.sh $(BUILD)/fourstate/fault/rtl $(BUILD)/fourstate/fault
	grep -q "^FAIL cmd_done is unknown" $(BUILD)/fourstate/fault/run.log

include model/murphi/murphi.mk
include flow/flow.mk
include flow/handoff.mk
include flow/b0.mk

clean:
	rm -rf $(BUILD)/*

# unit bench of the prefetcher and slot table, with the cases of the slot protocol models
SLOT_RUNS := random slot_limit refetch malformed late_done meet

unit-slots:
	mkdir -p $(BUILD)/unit/slots
	iverilog -g2012 -o $(BUILD)/unit/slots/bench.vvp tb/slots/slot_bench.sv rtl/prefetcher.v rtl/slot_table.v rtl/clock_gate.v tb/kit_cells.v
	@status=0; \
	for run in $(SLOT_RUNS); do \
	  $(PYTHON) tb/slots/slot_runs.py $$run 1 > $(BUILD)/unit/slots/$$run.txt; \
	  vvp -n $(BUILD)/unit/slots/bench.vvp +run=$(BUILD)/unit/slots/$$run.txt > $(BUILD)/unit/slots/$$run.log; \
	  echo "$$run: $$(grep BENCH $(BUILD)/unit/slots/$$run.log)"; \
	  grep -q "BENCH PASS" $(BUILD)/unit/slots/$$run.log || status=1; \
	done; \
	for run in random slot_limit; do \
	  vvp -n $(BUILD)/unit/slots/bench.vvp +run=$(BUILD)/unit/slots/$$run.txt +always_ready +latency=2 > $(BUILD)/unit/slots/$$run.ready.log; \
	  echo "$$run, requests taken at once: $$(grep BENCH $(BUILD)/unit/slots/$$run.ready.log)"; \
	  grep -q "BENCH PASS" $(BUILD)/unit/slots/$$run.ready.log || status=1; \
	done; \
	exit $$status
