# unit bench of the position walk, with the start of a block from an idle walk under a stall
INTERP_RUNS := idle_start stream random bursts flush reset
INTERP_SEED ?= 1
INTERP_BUILD := $(BUILD)/unit/interp
INTERP_SOURCES := tb/interp/interp_bench.sv rtl/clock_gate.v tb/kit_cells.v

.PHONY: unit-interp unit-interp-fault

# a run passes only when its last line is the pass line and no line reports a failure
unit-interp:
	mkdir -p $(INTERP_BUILD)
	iverilog -g2012 -s interp_bench -o $(INTERP_BUILD)/bench.vvp $(INTERP_SOURCES) rtl/coord_interp.v
	@status=0; \
	for run in $(INTERP_RUNS); do \
	  vvp -n $(INTERP_BUILD)/bench.vvp +run=$$run +seed=$(INTERP_SEED) > $(INTERP_BUILD)/$$run.log 2>&1; \
	  echo "$$run: $$(grep -m 1 'BENCH FAIL' $(INTERP_BUILD)/$$run.log || tail -n 1 $(INTERP_BUILD)/$$run.log)"; \
	  grep 'BENCH COVER' $(INTERP_BUILD)/$$run.log; \
	  if grep -q 'BENCH FAIL' $(INTERP_BUILD)/$$run.log || [ "$$(tail -n 1 $(INTERP_BUILD)/$$run.log)" != "BENCH PASS" ]; then status=1; fi; \
	done; \
	exit $$status

# the same bench on a copy with sign-off mutant 28 applied; the directed run must lose a position
unit-interp-fault:
	rm -rf $(INTERP_BUILD)/fault
	tclsh tests/faults/mutant27_interp.tcl rtl/coord_interp.v $(INTERP_BUILD)/fault/coord_interp.v
	iverilog -g2012 -s interp_bench -o $(INTERP_BUILD)/fault/bench.vvp $(INTERP_SOURCES) $(INTERP_BUILD)/fault/coord_interp.v
	-vvp -n $(INTERP_BUILD)/fault/bench.vvp +run=idle_start +seed=$(INTERP_SEED) > $(INTERP_BUILD)/fault/idle_start.log 2>&1
	grep -m 3 'BENCH FAIL' $(INTERP_BUILD)/fault/idle_start.log
	! grep -q 'BENCH PASS' $(INTERP_BUILD)/fault/idle_start.log
	grep -q '^BENCH FAIL at cycle [0-9]*: taken position differs' $(INTERP_BUILD)/fault/idle_start.log
