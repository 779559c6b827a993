# FP32 multiply-add and seed table unit tests

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/arith/fma
CFLAGS := -O2 -Wall -Wextra -std=c11
VERILATOR := verilator --binary --timing -O2 -Wno-fatal -j 2
DELAY_TARGET := 1025

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY_GZ := $(addprefix $(LIB_DIR)/,asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz)
LIBERTY_FILES := $(addprefix $(BUILD)/lib/,$(notdir $(LIBERTY_GZ:.gz=))) $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

.PHONY: all ref model vectors bench bench-negative timing gates clean

all: ref model bench bench-negative

# Reference checked against worked results and the C library
$(BUILD)/check_ref: check_ref.c fma_ref.c fma_ref.h
	mkdir -p $(BUILD)
	gcc $(CFLAGS) -o $@ check_ref.c fma_ref.c -lm

ref: $(BUILD)/check_ref
	$(BUILD)/check_ref

# The C model's multiply-add on the same vectors
$(BUILD)/check_model: check_model.c $(ROOT)/model/fp32.c $(ROOT)/model/front_end.c $(ROOT)/model/dpd_model.h
	mkdir -p $(BUILD)
	gcc $(CFLAGS) -I$(ROOT)/model -o $@ check_model.c $(ROOT)/model/fp32.c $(ROOT)/model/front_end.c -lm

model: $(BUILD)/check_model $(BUILD)/vectors.txt
	$(BUILD)/check_model $(BUILD)/vectors.txt

# Vector files, made in the build folder from the generator
$(BUILD)/gen_vectors: gen_vectors.c fma_ref.c fma_ref.h $(ROOT)/model/rsqrt_table.h
	mkdir -p $(BUILD)
	gcc $(CFLAGS) -I$(ROOT)/model -o $@ gen_vectors.c fma_ref.c

vectors: $(BUILD)/vectors.txt

$(BUILD)/vectors.txt: $(BUILD)/gen_vectors
	$(BUILD)/gen_vectors $(BUILD)/vectors.txt $(BUILD)/rsqrt_seed.txt

# Benches, once with pipe_en drops and once without
$(BUILD)/fma_obj/Vfma_tb: fma_tb.sv ICGx2_ASAP7_75t_L.sv $(ROOT)/rtl/fp32_fma.sv $(ROOT)/rtl/clock_gate.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module fma_tb -Mdir $(BUILD)/fma_obj $^ > $(BUILD)/verilate_fma.log 2>&1 || (cat $(BUILD)/verilate_fma.log; exit 1)

$(BUILD)/rsqrt_obj/Vrsqrt_tb: rsqrt_tb.sv $(ROOT)/rtl/rsqrt_seed.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module rsqrt_tb -Mdir $(BUILD)/rsqrt_obj $^ > $(BUILD)/verilate_rsqrt.log 2>&1 || (cat $(BUILD)/verilate_rsqrt.log; exit 1)

bench: $(BUILD)/fma_obj/Vfma_tb $(BUILD)/rsqrt_obj/Vrsqrt_tb $(BUILD)/vectors.txt
	$(BUILD)/fma_obj/Vfma_tb +vectors=$(BUILD)/vectors.txt +drop=25
	$(BUILD)/fma_obj/Vfma_tb +vectors=$(BUILD)/vectors.txt +drop=0
	$(BUILD)/rsqrt_obj/Vrsqrt_tb +vectors=$(BUILD)/rsqrt_seed.txt

# The benches must reject a vector file with one expected bit flipped
bench-negative: $(BUILD)/fma_obj/Vfma_tb $(BUILD)/rsqrt_obj/Vrsqrt_tb $(BUILD)/vectors.txt
	python3 flip_bit.py $(BUILD)/vectors.txt $(BUILD)/flipped_vectors.txt 1000
	if $(BUILD)/fma_obj/Vfma_tb +vectors=$(BUILD)/flipped_vectors.txt > $(BUILD)/negative_fma.log 2>&1; then \
		echo "FAIL fma bench passed a flipped result bit"; exit 1; \
	fi
	grep "FAIL vector 1000:" $(BUILD)/negative_fma.log
	python3 flip_bit.py $(BUILD)/rsqrt_seed.txt $(BUILD)/flipped_seeds.txt 5000
	if $(BUILD)/rsqrt_obj/Vrsqrt_tb +vectors=$(BUILD)/flipped_seeds.txt > $(BUILD)/negative_rsqrt.log 2>&1; then \
		echo "FAIL seed bench passed a flipped seed bit"; exit 1; \
	fi
	grep "FAIL d " $(BUILD)/negative_rsqrt.log
	@echo "PASS both benches reject a flipped bit"

# Trial synthesis and stage timing with the SS LVT library
$(BUILD)/lib/%.lib: $(LIB_DIR)/%.lib.gz
	mkdir -p $(BUILD)/lib
	gunzip -c $< > $@

$(BUILD)/fp32_fma.v: synth.tcl abc_speed.script $(ROOT)/rtl/fp32_fma.sv $(ROOT)/rtl/clock_gate.sv $(LIBERTY_FILES)
	ROOT=$(ROOT) BUILD=$(BUILD) DELAY_TARGET=$(DELAY_TARGET) LIBERTY_FILES="$(LIBERTY_FILES)" TMPDIR=/tmp \
		yosys -q -l $(BUILD)/synth.log -c synth.tcl

timing: $(BUILD)/fp32_fma.v sta.tcl
	BUILD=$(BUILD) LIBERTY_FILES="$(LIBERTY_FILES)" sta -no_init -exit sta.tcl > $(BUILD)/sta.log 2>&1 || (cat $(BUILD)/sta.log; exit 1)
	grep -E "^(stage|worst|FAIL)" $(BUILD)/sta.log
	grep -E "cells$$|Chip area" $(BUILD)/synth_stat.txt

# Gate-level run of the trial netlist, with cell models read from the Liberty files
$(BUILD)/cell_models.v: $(LIBERTY_FILES)
	yosys -q -p "$(foreach library,$(LIBERTY_FILES),read_liberty -ignore_miss_func $(library);) write_verilog -noattr $@" \
		> $(BUILD)/cell_models.log 2>&1 || (cat $(BUILD)/cell_models.log; exit 1)

$(BUILD)/gates_obj/Vfma_tb: fma_tb.sv ICGx2_ASAP7_75t_L.sv $(BUILD)/fp32_fma.v $(BUILD)/cell_models.v
	$(VERILATOR) -Wno-lint -Wno-style --top-module fma_tb -Mdir $(BUILD)/gates_obj $^ > $(BUILD)/verilate_gates.log 2>&1 \
		|| (cat $(BUILD)/verilate_gates.log; exit 1)

gates: $(BUILD)/gates_obj/Vfma_tb
	$(BUILD)/gates_obj/Vfma_tb +vectors=$(BUILD)/vectors.txt +drop=25

clean:
	rm -rf $(BUILD)
