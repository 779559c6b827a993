# Control unit benches

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/control
IVERILOG := iverilog -g2012
CELLS := cell_models.sv
MACROS := $(ROOT)/tb/macros/fakeram7_256x32.sv $(ROOT)/tb/macros/fakeregfile_128x64.sv
RTL := $(ROOT)/rtl

# Icarus is used because the wrapper bench checks X on a same-word read
BENCHES := reset_sync_tb sram_wrappers_tb coef_out_tb control_tb

reset_sync_tb_FILES := $(CELLS) $(RTL)/reset_sync.sv
sram_wrappers_tb_FILES := $(MACROS) $(RTL)/sram_sp_256x32.sv $(RTL)/sram_2p_128x64.sv
coef_out_tb_FILES := $(RTL)/coef_out.sv
control_tb_FILES := $(CELLS) $(RTL)/reset_sync.sv $(RTL)/axil_slave.sv $(RTL)/dpd_regs.sv $(RTL)/sequencer.sv \
  $(RTL)/coef_out.sv

.PHONY: all bench synth sta clean $(BENCHES)

all: bench

bench: $(BENCHES)

# Build and run one bench, failing unless its last line says PASS
$(BENCHES):
	@mkdir -p $(BUILD)
	@echo "bench: $@"
	$(IVERILOG) -o $(BUILD)/$@.vvp $($@_FILES) $@.sv
	cd $(ROOT) && vvp -n $(BUILD)/$@.vvp > $(BUILD)/$@.log
	@grep -v '\$$finish' $(BUILD)/$@.log | tail -1 | grep -q ': PASS$$' || (tail -20 $(BUILD)/$@.log; exit 1)
	@grep -v '\$$finish' $(BUILD)/$@.log | tail -1

# Trial synthesis and timing of each unit
synth:
	@mkdir -p $(BUILD)
	cd $(ROOT) && TMPDIR=/tmp yosys -q -c tests/unit/control/synth.tcl > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; exit 1)
	@cat $(BUILD)/synth/cells.txt

sta: synth
	cd $(ROOT) && sta -no_init -exit tests/unit/control/sta.tcl > $(BUILD)/sta.log 2>&1
	@for unit in sequencer dpd_regs coef_out axil_slave sram_sp_256x32 sram_2p_128x64; do \
	  grep -q 'worst slack' $(BUILD)/synth/$$unit.timing || { echo "sta: no result for $$unit"; exit 1; }; \
	  echo "$$unit: `grep 'worst slack' $(BUILD)/synth/$$unit.timing`"; \
	done

clean:
	rm -rf $(BUILD)
