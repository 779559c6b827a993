# Gram array unit tests

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/gram/unit
CASES := $(ROOT)/tests/cases/gram
VERILATOR := verilator --binary --timing --timescale 1ns/1ps -O2 -Wno-fatal -j 2 --x-assign unique --x-initial unique
SOURCES := $(ROOT)/rtl/dpd_pkg.sv $(ROOT)/rtl/dpd_pass_pkg.sv $(ROOT)/rtl/clock_gate.sv \
	$(ROOT)/tests/unit/control/cell_models.sv $(ROOT)/rtl/gram_ctrl.sv $(ROOT)/rtl/basis_gen.sv \
	$(ROOT)/rtl/gram_lane.sv $(ROOT)/rtl/acc_to_fp32.sv gram_tb.sv
RUN = +verilator+rand+reset+2 +verilator+seed+$(1)

.PHONY: all cases bench bench-model bench-icarus bench-negative synth clean

all: bench bench-model bench-icarus bench-negative

# Sample captures and their 560 expected words, rewritten only on request because they are committed
cases:
	mkdir -p $(CASES)
	python3 gram_ref.py make --seed 1 --case $(CASES)/case_1.hex --expected $(CASES)/expected_1.txt
	python3 gram_ref.py make --seed 2 --case $(CASES)/case_2.hex --expected $(CASES)/expected_2.txt

$(BUILD)/lanes_%/Vgram_tb: $(SOURCES)
	mkdir -p $(BUILD)
	$(VERILATOR) -GLANES=$* --top-module gram_tb -Mdir $(BUILD)/lanes_$* $(SOURCES) \
		> $(BUILD)/verilate_$*.log 2>&1 || (cat $(BUILD)/verilate_$*.log; exit 1)

# Every lane count once with and without pipe_en drops, and a second case at three lanes,
# once more with a reset in mid-pass
bench: $(BUILD)/lanes_2/Vgram_tb $(BUILD)/lanes_3/Vgram_tb $(BUILD)/lanes_4/Vgram_tb
	for lanes in 2 3 4; do \
		$(BUILD)/lanes_$$lanes/Vgram_tb +case=$(CASES)/case_1.hex +log=$(BUILD)/writes_$${lanes}_steady.log $(call RUN,1) || exit 1; \
		$(BUILD)/lanes_$$lanes/Vgram_tb +case=$(CASES)/case_1.hex +log=$(BUILD)/writes_$${lanes}_drops.log \
			+drop=30 +seed=$$lanes $(call RUN,2) || exit 1; \
		python3 gram_ref.py check --expected $(CASES)/expected_1.txt \
			--log $(BUILD)/writes_$${lanes}_steady.log $(BUILD)/writes_$${lanes}_drops.log || exit 1; \
	done
	$(BUILD)/lanes_3/Vgram_tb +case=$(CASES)/case_2.hex +log=$(BUILD)/writes_case2_steady.log $(call RUN,3)
	$(BUILD)/lanes_3/Vgram_tb +case=$(CASES)/case_2.hex +log=$(BUILD)/writes_case2_drops.log +drop=60 +seed=11 $(call RUN,4)
	$(BUILD)/lanes_3/Vgram_tb +case=$(CASES)/case_2.hex +log=$(BUILD)/writes_case2_reset.log +drop=20 +seed=12 +reset_at=21000 $(call RUN,5)
	python3 gram_ref.py check --expected $(CASES)/expected_2.txt \
		--log $(BUILD)/writes_case2_steady.log $(BUILD)/writes_case2_drops.log $(BUILD)/writes_case2_reset.log

# Captures of C model cases, where the reference must give the model's Gram words
MODEL_CASES := workload full_scale delays

bench-model: $(BUILD)/lanes_3/Vgram_tb
	for name in $(MODEL_CASES); do \
		python3 gram_ref.py model --folder $(ROOT)/tests/cases/$$name \
			--case $(BUILD)/model_$$name.hex --expected $(BUILD)/model_$$name.txt || exit 1; \
		$(BUILD)/lanes_3/Vgram_tb +case=$(BUILD)/model_$$name.hex +log=$(BUILD)/writes_model_$$name.log \
			+drop=15 +seed=21 $(call RUN,6) || exit 1; \
		python3 gram_ref.py check --expected $(BUILD)/model_$$name.txt --log $(BUILD)/writes_model_$$name.log || exit 1; \
	done

# Four-state run of three lanes with drops, where a sample taken outside its read window is X
$(BUILD)/icarus_3: $(SOURCES)
	mkdir -p $(BUILD)
	iverilog -g2012 -P gram_tb.LANES=3 -o $@ $(SOURCES) 2> $(BUILD)/icarus_3.log || (cat $(BUILD)/icarus_3.log; exit 1)

bench-icarus: $(BUILD)/icarus_3
	vvp -n $(BUILD)/icarus_3 +case=$(CASES)/case_1.hex +log=$(BUILD)/writes_icarus.log +drop=25 +seed=5
	python3 gram_ref.py check --expected $(CASES)/expected_1.txt --log $(BUILD)/writes_icarus.log

# The checker must reject a log with one data bit flipped
bench-negative: bench
	sed '0,/^write/s/^\(write [0-9]* [0-9]* [0-9a-f]*\)0$$/\11/; 0,/^write/s/^\(write [0-9]* [0-9]* [0-9a-f]*\)\([1-9a-f]\)$$/\10/' \
		$(BUILD)/writes_3_steady.log > $(BUILD)/writes_flipped.log
	! cmp -s $(BUILD)/writes_3_steady.log $(BUILD)/writes_flipped.log
	if python3 gram_ref.py check --expected $(CASES)/expected_1.txt --log $(BUILD)/writes_flipped.log; then \
		echo "FAIL checker passed a flipped bit"; exit 1; \
	else \
		echo "PASS checker rejects a flipped bit"; \
	fi

# Trial synthesis of each unit: cell counts from plain mapping, stage timing from the speed script
synth:
	BUILD=$(BUILD)/synth_area LANES=3 ./synth_check.sh
	BUILD=$(BUILD)/synth_speed LANES=3 ABC_SCRIPT=$(FLOW_HOME)/scripts/abc_speed.script ./synth_check.sh

clean:
	rm -rf $(BUILD)
