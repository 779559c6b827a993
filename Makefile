# Dahabeah-DPD build

include flow/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
B := $(BUILD_DIR)
LOGS := $(B)/logs
OPENROAD_COMMON := flow/open.tcl flow/settings.tcl flow/platform.tcl

.PHONY: ci model-test cases unit signoff-function synth floorplan pdn place ci-flow check-floorplan test-check-floorplan \
  signoff-early clean-flow FORCE

# Continuous integration: model, unit benches, function sign-off, the flow to global placement and its checks
ci: model-test unit signoff-function ci-flow

# C model tests, and each test seen failing on a corrupted input
model-test:
	$(MAKE) -C model test
	$(MAKE) -C model test-corrupt

# Testbench vectors from the C model
cases:
	$(MAKE) -C model cases

# Unit benches
unit:
	$(MAKE) -C tests/unit/front all
	$(MAKE) -C tests/unit/gram all
	$(MAKE) -C tests/unit/fma all
	$(MAKE) -C tests/unit/solver all
	$(MAKE) -C tests/unit/control all

# Sign-off of the function: lock, design, bench, mutants and coverage
signoff-function:
	$(SIGNOFF) run signoff/dpd.toml --only lock,design,bench,mutants,coverage --out build/signoff_function

synth: $(B)/1_synth.v
floorplan: $(B)/2_4_pins.odb
pdn: $(B)/3_pdn.odb
place: $(B)/4_3_place.odb

# Run one OpenROAD stage: script, log name, then extra environment
define openroad_stage
	@mkdir -p $(LOGS)
	@echo "flow: $(2)"
	@$(3) $(OPENROAD) $(1) 2>&1 | tee $(LOGS)/$(2).log | sed -un '/^[a-z_]*: /p'
endef

# Remember the lane count, so that a new one on the command line resynthesizes
$(B)/lanes: FORCE
	@mkdir -p $(B)
	@echo $(LANES) | cmp -s - $@ || echo $(LANES) > $@

$(B)/1_synth.v: $(RTL_FILES) $(B)/lanes design.json flow/synth.tcl flow/platform.tcl
	@mkdir -p $(LOGS)
	@echo "flow: 1_synth"
	@$(YOSYS) -c flow/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log | sed -un '/^synth: /p'

$(B)/2_1_scan.odb: $(B)/1_synth.v flow/scan.tcl $(OPENROAD_COMMON) $(SDC_FILES)
	$(call openroad_stage,flow/scan.tcl,2_1_scan,SCAN_STEP=swap)

$(B)/2_2_floorplan.odb: $(B)/2_1_scan.odb flow/floorplan.tcl $(OPENROAD_COMMON)
	$(call openroad_stage,flow/floorplan.tcl,2_2_floorplan)

$(B)/2_3_macros.odb: $(B)/2_2_floorplan.odb flow/macros.tcl $(OPENROAD_COMMON)
	$(call openroad_stage,flow/macros.tcl,2_3_macros)

$(B)/2_4_pins.odb: $(B)/2_3_macros.odb flow/pins.tcl $(OPENROAD_COMMON)
	$(call openroad_stage,flow/pins.tcl,2_4_pins)

$(B)/3_pdn.odb: $(B)/2_4_pins.odb flow/pdn.tcl $(OPENROAD_COMMON)
	$(call openroad_stage,flow/pdn.tcl,3_pdn)

$(B)/4_1_global.odb: $(B)/3_pdn.odb flow/global_place.tcl $(OPENROAD_COMMON) $(SDC_FILES)
	$(call openroad_stage,flow/global_place.tcl,4_1_global)

$(B)/4_2_scan.odb: $(B)/4_1_global.odb flow/scan.tcl $(OPENROAD_COMMON) $(SDC_FILES)
	$(call openroad_stage,flow/scan.tcl,4_2_scan,SCAN_STEP=stitch)

$(B)/4_3_place.odb: $(B)/4_2_scan.odb flow/place.tcl $(OPENROAD_COMMON) $(SDC_FILES)
	$(call openroad_stage,flow/place.tcl,4_3_place)

# CI: the flow through global placement and scan stitching, with its checks
ci-flow: $(B)/4_2_scan.odb
	$(MAKE) check-floorplan CHECK_ODB=$(B)/4_2_scan.odb
	$(MAKE) test-check-floorplan CHECK_ODB=$(B)/4_2_scan.odb
	$(MAKE) signoff-early EARLY_ODB=$(B)/4_2_scan.odb

# Floorplan and scan targets on a placed database
CHECK_ODB ?= $(B)/4_3_place.odb
check-floorplan: $(CHECK_ODB)
	@mkdir -p $(LOGS)
	@echo "flow: check_floorplan on $(CHECK_ODB)"
	@CHECK_ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | sed -un '/^check: /p'

# The check must fail on each deliberately broken database or setting
test-check-floorplan: $(CHECK_ODB)
	@tests/floorplan/run.sh $(CHECK_ODB)

# Constraints and taps before routing
EARLY_ODB ?= $(B)/4_3_place.odb
signoff-early: $(EARLY_ODB)
	$(SIGNOFF) run signoff/dpd.toml --early $(EARLY_ODB) --out build/signoff_early

clean-flow:
	rm -rf $(B)

# The project's own checks of what the sign-off command does not measure
-include scripts/checks.mk
