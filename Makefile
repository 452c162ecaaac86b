PYTHON ?= python3
SIGNOFF ?= signoff
# extra flags of the two full sign-off runs in make signoff, e.g. --release
SIGNOFF_FLAGS ?=
NUM_CORES ?= 8
BUILD := build

# The flow reads its committed inputs from a copy in the build folder, which
# flow/mirror.py writes only where a file's content differs from the checkout.
# A stage therefore reruns when an input's content changes, and not when a
# fresh checkout only gives the files new dates. The copy is brought up to
# date each time make reads this file, before any date is compared.
SRC := $(BUILD)/src
MIRROR_LINE := $(shell $(PYTHON) flow/mirror.py . $(SRC) rtl constraints flow scripts eco 2>&1 | tail -n 1)
$(if $(filter mirror:,$(firstword $(MIRROR_LINE))),,$(error flow/mirror.py failed: $(MIRROR_LINE)))

.PHONY: ci mirror-test mirror-test-fault signoff signoff-checks-remap signoff-checks-remap_b0 signoff-checks-remap_b0_eco signoff-run-remap signoff-run-remap_b0 signoff-run-remap_b0_eco signoff-all lint model-test cases cases-check bench coverage mutants unit-slots four-state four-state-fault clean

CI_STEPS := lint mirror-test mirror-test-fault model-test cases-check unit-slots unit-interp unit-interp-fault four-state four-state-fault coverage mutants eco-bench eco-bench-released eco-src-fault place check-floorplan-fault check-floorplan-delay-cell check-floorplan-delay-cell-fault eco-rewire-test eco-rewire-test-fault check-scan-fault scan-shift scan-shift-fault early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# the copy that the flow reads: dates follow content (flow/mirror.py)
mirror-test:
	$(PYTHON) tests/mirror_test.py flow/mirror.py

# the test must fail on a copy of the script that writes every file again
mirror-test-fault:
	mkdir -p $(BUILD)/mirror_fault
	sed 's/if os.path.isfile(target) and read(target) == content:/if False:/' flow/mirror.py > $(BUILD)/mirror_fault/mirror.py
	! grep -q "read(target) == content" $(BUILD)/mirror_fault/mirror.py
	! $(PYTHON) tests/mirror_test.py $(BUILD)/mirror_fault/mirror.py > $(BUILD)/mirror_fault/test.log
	cat $(BUILD)/mirror_fault/test.log
	grep -q "^FAIL  dates: rewritten although unchanged" $(BUILD)/mirror_fault/test.log

# Everything from the sources to GDS for both outlines and the B0 ECO, the
# project's own checks and every sign-off check in both modes at all corners.
# B0 starts from A0's placed netlist, so the two outlines are laid out side by
# side once A0 is placed. A0's checks start once A0 is routed, and B0's and
# the ECO's once B0 is routed (they also read A0's routed database); the
# ECO's checks begin with its stage on B0's routed database. Each outline's
# sign-off run comes after its checks, B0's also after the ECO's checks and
# the ECO's after A0's sign-off run, so that no more than two sign-off runs,
# or one and the checks of the other outlines, go at once: in release run r14
# the three sign-off runs side by side took the machine's 47 GB, and the
# kernel stopped the ECO's. The run ends with one line of result for each.
SIGNOFF_STEPS := check-final scan-shift-final four-state clock-report clock-report-fault handoff handoff-pins-fault handoff-sdc-fault handoff-antenna-fault signoff-all
SIGNOFF_OUTLINES := remap remap_b0 remap_b0_eco

signoff:
	$(MAKE) --no-print-directory place
	@rm -f $(foreach outline,$(SIGNOFF_OUTLINES),$(BUILD)/signoff_checks_$(outline).txt $(BUILD)/signoff_run_$(outline).txt)
	-$(MAKE) --no-print-directory -j3 $(addprefix signoff-run-,$(SIGNOFF_OUTLINES))
	@status=0; for outline in $(SIGNOFF_OUTLINES); do \
	  passed=0; failed=0; ended=1; \
	  for part in checks run; do \
	    file=$(BUILD)/signoff_$${part}_$$outline.txt; \
	    if [ -f $$file ]; then read p f < $$file; passed=$$((passed + p)); failed=$$((failed + f)); else ended=0; fi; \
	  done; \
	  if [ $$ended -eq 1 ]; then line="$$passed passed, $$failed failed"; else line="steps did not end"; fi; \
	  echo "$$outline: $$line"; \
	  case "$$line" in *" 0 failed") ;; *) status=1 ;; esac; \
	done; exit $$status

# the steps of one outline: its checks, then its sign-off run
OUTLINE_STEPS_remap = $(SIGNOFF_STEPS)
OUTLINE_STEPS_remap_b0 = $(B0_SIGNOFF_STEPS)
OUTLINE_STEPS_remap_b0_eco = $(ECO_SIGNOFF_STEPS)

signoff-checks-remap: finish
signoff-checks-remap_b0 signoff-checks-remap_b0_eco: finish b0-finish
signoff-run-remap: signoff-checks-remap
signoff-run-remap_b0: signoff-checks-remap_b0 signoff-checks-remap_b0_eco
signoff-run-remap_b0_eco: signoff-checks-remap_b0_eco signoff-run-remap

# Runs the given steps one after another and writes "PASSED FAILED" to a
# file; it always succeeds, so that a failed check does not hold back the
# sign-off run, and make signoff judges the counts.
define outline_steps
	@passed=0; failed=0; \
	for step in $(2); do \
	  echo "=== $(1): $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "step failed: $(1): $$step"; fi; \
	done; \
	echo "$$passed $$failed" > $(3); \
	echo "$(1): $$passed passed, $$failed failed"
endef

$(addprefix signoff-checks-,$(SIGNOFF_OUTLINES)): signoff-checks-%:
	$(call outline_steps,$*,$(filter-out %signoff-all,$(OUTLINE_STEPS_$*)),$(BUILD)/signoff_checks_$*.txt)

$(addprefix signoff-run-,$(SIGNOFF_OUTLINES)): signoff-run-%:
	$(call outline_steps,$*,$(filter %signoff-all,$(OUTLINE_STEPS_$*)),$(BUILD)/signoff_run_$*.txt)

# A full sign-off run holds one of two slots while it runs
SIGNOFF_SLOT = scripts/signoff_slot.sh $(BUILD)/signoff_slots 2

signoff-all: finish
	$(SIGNOFF_SLOT) $(SIGNOFF) run signoff/remap.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/remap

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

# Block time with four new tiles a block, outside CI and sign-off's bench. It
# fails above 528 core clocks, as it does at DECODE_SAMPLES 2 (signoff/pending).
.PHONY: bench-four-new-tiles
bench-four-new-tiles:
	sh tb/block_time/run.sh four_new_tiles $(BUILD)/bench/four_new_tiles

# Block time with two new tiles a block against the AXI first-beat latency,
# outside CI and sign-off's bench: the case two_new_tiles at latencies 10 to
# 100, with four outstanding bursts (the released RTL) and with the B0 ECO's
# two (its patched copy). It prints the figures and fails only on a run that
# fails for another reason than the block time.
.PHONY: bench-two-new-tiles
bench-two-new-tiles: eco-src
	$(PYTHON) tb/block_time/latency_sweep.py design.json $(BUILD)/bench/two_new_tiles 10 100 2 --jobs 4
	$(PYTHON) tb/block_time/latency_sweep.py $(ECO_BUILD)/design_patched.json $(BUILD)/bench/two_new_tiles_eco 10 100 2 --jobs 4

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
include eco/layout.mk
include tb/interp/interp.mk
include eco/source.mk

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
