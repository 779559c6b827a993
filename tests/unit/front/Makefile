# Capture front end unit tests

ROOT := $(abspath ../../..)
RTL_DIR := $(ROOT)/rtl
BUILD := $(ROOT)/build/front
HERE := $(abspath .)

UNITS := stream_sink band_split halfband_decim capture_ctrl
BENCHES := tb_stream_sink tb_band_decim tb_capture_ctrl tb_front_chain

VERILATOR := verilator --binary --timing -j 2 -Wno-TIMESCALEMOD -Wno-ZERODLY
UNIT_RTL := $(addprefix $(RTL_DIR)/,$(addsuffix .sv,$(UNITS))) $(RTL_DIR)/clock_gate.sv $(ROOT)/tests/unit/control/cell_models.sv

.PHONY: all lint sim xcheck faults synth $(BENCHES)

all: lint sim xcheck

lint:
	@for unit in $(UNITS); do \
	  echo "lint $$unit"; \
	  verilator --lint-only -Wall -Wno-DECLFILENAME $(RTL_DIR)/$$unit.sv $(RTL_DIR)/clock_gate.sv $(ROOT)/tests/unit/control/cell_models.sv --top-module $$unit || exit 1; \
	done

sim: $(BENCHES)

$(BENCHES):
	@mkdir -p $(BUILD)/sim
	@echo "build $@"
	@$(VERILATOR) --top-module $@ -Mdir $(BUILD)/sim/$@ $(UNIT_RTL) $(HERE)/front_ref_pkg.sv $(HERE)/$@.sv \
	  > $(BUILD)/sim/$@.build.log 2>&1 || (cat $(BUILD)/sim/$@.build.log; exit 1)
	@$(BUILD)/sim/$@/V$@ | tee $(BUILD)/sim/$@.log
	@grep -q "^PASS $@" $(BUILD)/sim/$@.log

xcheck:
	@mkdir -p $(BUILD)/sim
	@echo "build tb_front_xcheck"
	@iverilog -g2012 -o $(BUILD)/sim/tb_front_xcheck.vvp -s tb_front_xcheck $(UNIT_RTL) $(HERE)/tb_front_xcheck.sv \
	  > $(BUILD)/sim/tb_front_xcheck.build.log 2>&1 || (cat $(BUILD)/sim/tb_front_xcheck.build.log; exit 1)
	@vvp -n $(BUILD)/sim/tb_front_xcheck.vvp | tee $(BUILD)/sim/tb_front_xcheck.log
	@grep -q "^PASS tb_front_xcheck" $(BUILD)/sim/tb_front_xcheck.log

faults:
	@BUILD=$(BUILD) RTL_DIR=$(RTL_DIR) BENCH_DIR=$(HERE) ./seeded_faults.sh

synth:
	@mkdir -p $(BUILD)/synth
	@for unit in $(UNITS); do \
	  echo "synthesize $$unit"; \
	  UNIT=$$unit OUT_DIR=$(BUILD)/synth RTL_DIR=$(RTL_DIR) TMPDIR=/tmp \
	    yosys -q -l $(BUILD)/synth/$$unit.yosys.log -c $(HERE)/synth.tcl > /dev/null || exit 1; \
	  grep -E "cells$$" $(BUILD)/synth/$$unit.stat | head -1; \
	  UNIT=$$unit OUT_DIR=$(BUILD)/synth openroad -no_init -exit $(HERE)/timing.tcl \
	    > $(BUILD)/synth/$$unit.timing.log 2>&1 || (tail -5 $(BUILD)/synth/$$unit.timing.log; exit 1); \
	  sed -n '/^unit /,$$p' $(BUILD)/synth/$$unit.timing.log; \
	done
