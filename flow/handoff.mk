# outline: A0 is the flow's base variant, B0 its variant b0
HANDOFF_NAME ?= remap
HANDOFF_VARIANT ?= base
HANDOFF_RESULTS ?= $(FLOW_WORK)/results/sky130hd/remap/$(HANDOFF_VARIANT)
HANDOFF_VIEWS ?= build/views
HANDOFF_DIR ?= $(BUILD)/handoff/$(HANDOFF_NAME)
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_THREADS ?= 2
HANDOFF_MODES = func shift

HANDOFF_DB = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_OUTPUT = $(HANDOFF_DIR)/$(HANDOFF_NAME)
HANDOFF_PINS = handoff/$(HANDOFF_NAME)_pins.txt
HANDOFF_ENV = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_OUTPUT=$(HANDOFF_OUTPUT) HANDOFF_LOGS=$(HANDOFF_LOGS) HANDOFF_VIEWS=$(HANDOFF_VIEWS)
HANDOFF_OPENROAD = openroad -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_SRAM_LIBS = $(addprefix $(HANDOFF_VIEWS)/,sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib)

HANDOFF_LAYOUT = $(HANDOFF_OUTPUT).lef $(HANDOFF_OUTPUT).v $(HANDOFF_OUTPUT)_pg.v $(HANDOFF_OUTPUT)_pins.txt
HANDOFF_SPEF = $(foreach corner,$(CLOCK_CORNERS),$(HANDOFF_OUTPUT)_$(corner).spef)
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUTPUT)_$(mode).sdc)
HANDOFF_MODELS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CLOCK_CORNERS),$(HANDOFF_OUTPUT)_$(mode)_$(corner).lib))

.PHONY: handoff handoff-b0 handoff-views handoff-spef handoff-pins-fault handoff-sdc-fault handoff-antenna handoff-antenna-fault

# the SPEF of each corner alone, which the clock report reads
handoff-spef: $(HANDOFF_SPEF)

# Results named on the command line are taken as they stand, without the flow.
handoff: $(if $(filter command line,$(origin HANDOFF_RESULTS)),,finish)
	$(MAKE) --no-print-directory handoff-views

handoff-b0:
	$(MAKE) --no-print-directory handoff-views HANDOFF_NAME=remap_b0 HANDOFF_VARIANT=b0

# the SDC checks, the antenna read-back and the pin file comparison run on every call
handoff-views: $(HANDOFF_OUTPUT).gds $(HANDOFF_LAYOUT) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_MODELS)
	status=0; for mode in $(HANDOFF_MODES); do \
	  HANDOFF_MODE=$$mode HANDOFF_STEP=check $(HANDOFF_ENV) \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/sdc_$${mode}_check.txt scripts/handoff_sdc.tcl || status=1; \
	done; \
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/antenna_check.txt scripts/handoff_antenna.tcl || status=1; \
	tclsh scripts/handoff_pins.tcl $(HANDOFF_OUTPUT)_pins.txt $(HANDOFF_PINS) > $(HANDOFF_LOGS)/pins_check.txt || status=1; \
	cat $(HANDOFF_LOGS)/pins_check.txt; \
	tclsh scripts/handoff_readme.tcl $(HANDOFF_DIR) $(HANDOFF_NAME) $(HANDOFF_RESULTS); \
	exit $$status

$(HANDOFF_OUTPUT).gds: $(HANDOFF_RESULTS)/6_final.gds
	mkdir -p $(HANDOFF_LOGS)
	cp $< $@

$(HANDOFF_LAYOUT) &: $(HANDOFF_DB) $(SRC)/scripts/handoff.tcl $(SRC)/scripts/pin_antenna.tcl
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/layout.log scripts/handoff.tcl

# each corner with its own extraction rules, one corner a session
$(HANDOFF_OUTPUT)_%.spef: $(HANDOFF_DB) $(SRC)/scripts/handoff_spef.tcl
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_CORNER=$* $(HANDOFF_ENV) $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/spef_$*.log scripts/handoff_spef.tcl

# the project's SDC resolved, with every corner loaded
$(HANDOFF_SDC): $(HANDOFF_OUTPUT)_%.sdc: $(SRC)/constraints/remap_%.sdc $(SRC)/constraints/remap_common.sdc $(HANDOFF_SPEF) $(HANDOFF_SRAM_LIBS) $(SRC)/scripts/handoff_sdc.tcl
	HANDOFF_MODE=$* HANDOFF_STEP=write $(HANDOFF_ENV) $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/sdc_$*.log scripts/handoff_sdc.tcl

# timing models, one mode and corner a session
$(HANDOFF_MODELS): $(HANDOFF_SDC) $(HANDOFF_SPEF) $(HANDOFF_SRAM_LIBS) $(SRC)/scripts/handoff_model.tcl
	model=$(patsubst $(HANDOFF_OUTPUT)_%.lib,%,$@); mode=$${model%%_*}; corner=$${model#*_}; \
	HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(HANDOFF_ENV) \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/model_$$model.log scripts/handoff_model.tcl

# the pin file comparison must fail on a copy with one east pin moved by a track
handoff-pins-fault: $(HANDOFF_OUTPUT)_pins.txt
	tclsh tests/faults/move_pin_in_file.tcl $(HANDOFF_PINS) $(HANDOFF_LOGS)/moved_pins.txt
	! tclsh scripts/handoff_pins.tcl $(HANDOFF_OUTPUT)_pins.txt $(HANDOFF_LOGS)/moved_pins.txt > $(HANDOFF_LOGS)/pins_fault.txt
	grep "^FAIL  out_data\[0\]: rebuilt" $(HANDOFF_LOGS)/pins_fault.txt

# the read-back check must fail on a copy of the functional SDC without one port's input delays
handoff-sdc-fault: $(HANDOFF_OUTPUT)_func.sdc
	tclsh tests/faults/drop_input_delay.tcl $(HANDOFF_OUTPUT)_func.sdc $(HANDOFF_LOGS)/fault_func.sdc
	! HANDOFF_MODE=func HANDOFF_STEP=check HANDOFF_SDC=$(HANDOFF_LOGS)/fault_func.sdc $(HANDOFF_ENV) \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/sdc_fault.txt scripts/handoff_sdc.tcl
	grep "^FAIL  slacks" $(HANDOFF_LOGS)/sdc_fault.txt

# the abstract's antenna figures read back alone and held to the routed database
handoff-antenna: $(HANDOFF_OUTPUT).lef $(SRC)/scripts/handoff_antenna.tcl
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/antenna_check.txt scripts/handoff_antenna.tcl

# the antenna read-back must fail on a copy of the abstract without the antenna statements of m_axi_rdata[0]
handoff-antenna-fault: $(HANDOFF_OUTPUT).lef $(SRC)/scripts/handoff_antenna.tcl
	tclsh tests/faults/drop_pin_antenna.tcl $(HANDOFF_OUTPUT).lef $(HANDOFF_LOGS)/fault_antenna.lef
	! HANDOFF_LEF=$(HANDOFF_LOGS)/fault_antenna.lef $(HANDOFF_ENV) \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/antenna_fault.txt scripts/handoff_antenna.tcl
	grep "^FAIL  m_axi_rdata\[0\]: no ANTENNAPARTIALMETALAREA met1" $(HANDOFF_LOGS)/antenna_fault.txt
