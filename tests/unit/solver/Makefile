# Solver unit bench

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/solver
MODEL := $(ROOT)/model
CFLAGS := -std=c11 -O2 -Wall -Wextra
VERILATOR := verilator --binary --timing --assert -O2 -Wno-fatal -j 2
SOURCES := $(ROOT)/rtl/dpd_pkg.sv $(ROOT)/rtl/solver_ctrl.sv $(ROOT)/rtl/fp32_fma.sv $(ROOT)/rtl/rsqrt_seed.sv \
	$(ROOT)/rtl/clock_gate.sv $(ROOT)/rtl/sram_2p_128x64.sv $(ROOT)/tb/macros/fakeregfile_128x64.sv \
	$(ROOT)/tests/unit/fma/ICGx2_ASAP7_75t_L.sv solver_tb.sv
SOLVED := random:1 random:2 random:3 flat:4 signed_zeros:5 overflow:6
FAILING := zero negative infinite_loading nan_loading infinite_diagonal subnormal
LOADINGS := 00800000 00FFFFFF 01000000 01800000 7DFFFFFF 7E000000 7E800000 7F000000 7F7FFFFF
RANGE := small_pivot large_pivot
DROP := 25

.PHONY: all cases bench run restart negative range timing clean

all: run restart negative range

# Reference solutions, checked against the C model as they are written
$(BUILD)/solver_ref: solver_ref.c $(MODEL)/fp32.c $(MODEL)/gram.c $(MODEL)/solver.c $(MODEL)/front_end.c
	mkdir -p $(BUILD)
	gcc $(CFLAGS) -I$(MODEL) -o $@ $^ -lm

cases: $(BUILD)/solver_ref
	mkdir -p $(BUILD)/cases
	@for entry in $(SOLVED); do \
	  name=$${entry%%:*}; seed=$${entry##*:}; \
	  $(BUILD)/solver_ref $(BUILD)/cases/$$name$$seed $$name $$seed || exit 1; \
	done
	@for name in $(FAILING) $(RANGE); do \
	  $(BUILD)/solver_ref $(BUILD)/cases/$$name $$name 1 || exit 1; \
	done
	@for word in $(LOADINGS); do \
	  $(BUILD)/solver_ref $(BUILD)/cases/loading_$$word loading 0x$$word || exit 1; \
	done

$(BUILD)/obj/Vsolver_tb: $(SOURCES)
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module solver_tb -Mdir $(BUILD)/obj $(SOURCES) > $(BUILD)/verilate.log 2>&1 || (cat $(BUILD)/verilate.log; exit 1)

bench: $(BUILD)/obj/Vsolver_tb

# Every case once with pipe_en always high and once with random drops
run: cases bench
	@status=0; \
	for directory in $(BUILD)/cases/*; do \
	  for drop in 0 $(DROP); do \
	    $(BUILD)/obj/Vsolver_tb +case=$$directory +drop=$$drop +hold_push=$$drop +seed=7 > $(BUILD)/run.log 2>&1; \
	    result=$$?; grep -E "^(case|run|PASS|FAIL)" $(BUILD)/run.log; \
	    if [ $$result -ne 0 ] || ! grep -q "^PASS" $(BUILD)/run.log; then status=1; fi; \
	  done; \
	done; \
	exit $$status

# A core reset in mid-solve, then two solves back to back, with drops
restart: cases bench
	$(BUILD)/obj/Vsolver_tb +case=$(BUILD)/cases/random2 +drop=$(DROP) +hold_push=1 +reset_at=15000 +runs=2 +seed=11 \
		> $(BUILD)/restart.log 2>&1; result=$$?; grep -E "^(case|run|reset|PASS|FAIL)" $(BUILD)/restart.log; \
		[ $$result -eq 0 ] && grep -q "^PASS" $(BUILD)/restart.log

# The bench must reject one flipped coefficient bit and one flipped word of the final image
negative: cases bench
	rm -rf $(BUILD)/bad_coef $(BUILD)/bad_image $(BUILD)/mutant
	mkdir -p $(BUILD)/mutant
	cp -r $(BUILD)/cases/random1 $(BUILD)/bad_coef
	cp -r $(BUILD)/cases/random1 $(BUILD)/bad_image
	sed -i '10s/^\(coef [0-9]* [0-9a-f]*\)\([0-9a-f]\) /\1x\2 /; 10s/x[02468ace]/1/; 10s/x[13579bdf]/0/' $(BUILD)/bad_coef/expect.txt
	sed -i '300s/^./f/' $(BUILD)/bad_image/final.hex
	! cmp -s $(BUILD)/cases/random1/expect.txt $(BUILD)/bad_coef/expect.txt
	! cmp -s $(BUILD)/cases/random1/final.hex $(BUILD)/bad_image/final.hex
	if $(BUILD)/obj/Vsolver_tb +case=$(BUILD)/cases/random1 +collide=5000 > $(BUILD)/negative.log 2>&1; then \
	  echo "FAIL the bench passed a read and write of one word in one cycle"; exit 1; \
	fi
	grep -m1 "^FAIL" $(BUILD)/negative.log
	@echo "PASS the bench rejects a read and write of one word in one cycle"
	sed '/count == 7.d0/,/read_for = FOR_OPERAND/s/FOR_OPERAND/FOR_Z/' $(ROOT)/rtl/solver_ctrl.sv > $(BUILD)/mutant/solver_ctrl.sv
	! cmp -s $(ROOT)/rtl/solver_ctrl.sv $(BUILD)/mutant/solver_ctrl.sv
	$(VERILATOR) --top-module solver_tb -Mdir $(BUILD)/mutant/obj $(subst $(ROOT)/rtl/solver_ctrl.sv,$(BUILD)/mutant/solver_ctrl.sv,$(SOURCES)) \
		> $(BUILD)/mutant/verilate.log 2>&1 || (cat $(BUILD)/mutant/verilate.log; exit 1)
	if $(BUILD)/mutant/obj/Vsolver_tb +case=$(BUILD)/cases/random1 > $(BUILD)/negative.log 2>&1; then \
	  echo "FAIL the bench passed a solver that takes the wrong read as an operand"; exit 1; \
	fi
	grep -m1 "Assertion failed" $(BUILD)/negative.log
	@echo "PASS the solver's own assertion rejects an operand taken from the wrong read"
	@for directory in bad_coef bad_image; do \
	  if $(BUILD)/obj/Vsolver_tb +case=$(BUILD)/$$directory > $(BUILD)/negative.log 2>&1; then \
	    echo "FAIL the bench passed $$directory"; exit 1; \
	  fi; \
	  grep -m1 "^FAIL" $(BUILD)/negative.log; \
	  echo "PASS the bench rejects $$directory"; \
	done

# The pivot range cases must reject the rule of exponent 0 or 255 alone, and each bound moved by one
RANGE_MUTANTS := old_rule low_bound_2 low_bound_4 high_bound_250 high_bound_252
MUTANT_old_rule := s/< 8'd3 || pivot\[30:23\] > 8'd251/== 8'd0 || pivot[30:23] == 8'hff/
MUTANT_low_bound_2 := s/< 8'd3/< 8'd2/
MUTANT_low_bound_4 := s/< 8'd3/< 8'd4/
MUTANT_high_bound_250 := s/> 8'd251/> 8'd250/
MUTANT_high_bound_252 := s/> 8'd251/> 8'd252/

range: $(addprefix range_mutant_,$(RANGE_MUTANTS))

# Not phony, since make skips the pattern search for phony targets
range_mutant_%: cases bench
	rm -rf $(BUILD)/range_$*
	mkdir -p $(BUILD)/range_$*
	sed "/assign pivot_bad/$(MUTANT_$*)" $(ROOT)/rtl/solver_ctrl.sv > $(BUILD)/range_$*/solver_ctrl.sv
	! cmp -s $(ROOT)/rtl/solver_ctrl.sv $(BUILD)/range_$*/solver_ctrl.sv
	$(VERILATOR) --top-module solver_tb -Mdir $(BUILD)/range_$*/obj $(subst $(ROOT)/rtl/solver_ctrl.sv,$(BUILD)/range_$*/solver_ctrl.sv,$(SOURCES)) \
		> $(BUILD)/range_$*/verilate.log 2>&1 || (cat $(BUILD)/range_$*/verilate.log; exit 1)
	@rejected=""; \
	for directory in $(addprefix $(BUILD)/cases/,$(addprefix loading_,$(LOADINGS)) $(RANGE)); do \
	  if ! $(BUILD)/range_$*/obj/Vsolver_tb +case=$$directory > $(BUILD)/range_$*/run.log 2>&1 && \
	     grep -q "^FAIL" $(BUILD)/range_$*/run.log; then \
	    rejected="$$rejected $${directory##*/}"; \
	  fi; \
	done; \
	if [ -z "$$rejected" ]; then echo "FAIL the range cases passed the pivot rule $*"; exit 1; fi; \
	echo "PASS the range cases reject the pivot rule $*:$$rejected"

clean:
	rm -rf $(BUILD)

# Trial synthesis and timing with the SS LVT library
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY_GZ := $(addprefix $(LIB_DIR)/,asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz)
LIBERTY_FILES := $(addprefix $(BUILD)/lib/,$(notdir $(LIBERTY_GZ:.gz=))) $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

$(BUILD)/lib/%.lib: $(LIB_DIR)/%.lib.gz
	mkdir -p $(BUILD)/lib
	gunzip -c $< > $@

$(BUILD)/solver_ctrl.v: synth.tcl $(ROOT)/rtl/solver_ctrl.sv $(ROOT)/rtl/fp32_fma.sv $(ROOT)/rtl/rsqrt_seed.sv $(LIBERTY_FILES)
	ROOT=$(ROOT) BUILD=$(BUILD) LIBERTY_FILES="$(LIBERTY_FILES)" TMPDIR=/tmp yosys -q -l $(BUILD)/synth.log -c synth.tcl

timing: $(BUILD)/solver_ctrl.v sta.tcl
	BUILD=$(BUILD) LIBERTY_FILES="$(LIBERTY_FILES)" sta -no_init -exit sta.tcl > $(BUILD)/sta.log 2>&1 || (cat $(BUILD)/sta.log; exit 1)
	grep -E "^(solver|operand|flat|FAIL)" $(BUILD)/sta.log
	grep -E "cells$$|Chip area" $(BUILD)/synth_stat.txt $(BUILD)/synth_stat_own.txt
