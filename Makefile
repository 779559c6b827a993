# Dahabeah-DPD build

include flow/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
# A stage that fails after writing its output must not leave it looking up to date
.DELETE_ON_ERROR:

B := $(BUILD_DIR)
LOGS := $(B)/logs
OPENROAD_COMMON := flow/open.tcl flow/settings.tcl flow/platform.tcl \
  $(wildcard $(addsuffix /platform.tcl,$(GRADE_DIR)) $(addsuffix /settings.tcl,$(GRADE_DIR)))
# A grade's hooks of one stage, named after it
grade_hooks = $(sort $(wildcard $(addsuffix /$(1)*.tcl,$(GRADE_DIR) $(GRADE_SHARED))))

.PHONY: ci ci-jobs model-test cases unit signoff-function synth floorplan pdn place cts grt route eco final gds views signoff \
  congestion picture clock-report ci-flow check-floorplan test-check-floorplan signoff-early clean-flow FORCE

# Continuous integration: model, unit benches, function sign-off, the flow to global placement and its checks,
# and the same for the 1,000 MHz grade and the three-lane derivative, three at a time
ci:
	@$(MAKE) --no-print-directory -j3 --output-sync=target ci-jobs
ci-jobs: model-test unit signoff-function ci-flow ci-grade ci-lanes3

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
cts: $(B)/5_1_cts.odb
grt: $(B)/5_2_grt.odb
route: $(B)/5_3_route.odb
eco: $(B)/5_4_eco.odb
final: $(B)/6_final.odb
gds: $(B)/6_final.gds

# Run one OpenROAD stage: script, log name, then extra environment
define openroad_stage
	@mkdir -p $(LOGS)
	@echo "flow: $(2)"
	@$(3) $(OPENROAD) $(1) 2>&1 | tee $(LOGS)/$(2).log | sed -un '/^[a-z_]*: /p'
endef

# Checksums of a stage's inputs, rewritten only when their content changes
# A stage depends on its checksum file rather than on its inputs' dates, because a fresh
# checkout gives every file a new date while the build folder survives between sessions.
define inputs
$(B)/sums/$(1): $(2) FORCE
	@mkdir -p $(B)/sums
	@sha256sum $(2) | cmp -s - $$@ || sha256sum $(2) > $$@
endef

# Remember the lane count, so that a new one on the command line resynthesizes
$(B)/lanes: FORCE
	@mkdir -p $(B)
	@echo $(LANES) | cmp -s - $@ || echo $(LANES) > $@

$(eval $(call inputs,1_synth,$(RTL_FILES) $(B)/lanes design.json flow/synth.tcl flow/platform.tcl \
  $(addsuffix /platform.tcl,$(GRADE_DIR))))
$(B)/1_synth.v: $(B)/sums/1_synth
	@mkdir -p $(LOGS)
	@echo "flow: 1_synth"
	@$(YOSYS) -c flow/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log | sed -un '/^synth: /p'

$(eval $(call inputs,2_1_scan,$(B)/1_synth.v flow/scan.tcl $(OPENROAD_COMMON) $(SDC_FILES)))
$(B)/2_1_scan.odb: $(B)/sums/2_1_scan
	$(call openroad_stage,flow/scan.tcl,2_1_scan,SCAN_STEP=swap)

$(eval $(call inputs,2_2_floorplan,$(B)/2_1_scan.odb $(FLOORPLAN_FROM) flow/floorplan.tcl $(OPENROAD_COMMON) $(SDC_FILES)))
$(B)/2_2_floorplan.odb: $(B)/sums/2_2_floorplan
	$(call openroad_stage,flow/floorplan.tcl,2_2_floorplan)

$(eval $(call inputs,2_3_macros,$(B)/2_2_floorplan.odb flow/macros.tcl $(OPENROAD_COMMON) $(SDC_FILES) $(call grade_hooks,macros)))
$(B)/2_3_macros.odb: $(B)/sums/2_3_macros
	$(call openroad_stage,flow/macros.tcl,2_3_macros)

$(eval $(call inputs,2_4_pins,$(B)/2_3_macros.odb $(FLOORPLAN_FROM) $(PINS_FROM) flow/pins.tcl $(OPENROAD_COMMON) $(SDC_FILES)))
$(B)/2_4_pins.odb: $(B)/sums/2_4_pins
	$(call openroad_stage,flow/pins.tcl,2_4_pins)

$(eval $(call inputs,3_pdn,$(B)/2_4_pins.odb flow/pdn.tcl flow/pdn_grid.tcl $(OPENROAD_COMMON) $(SDC_FILES) $(call grade_hooks,pdn_)))
$(B)/3_pdn.odb: $(B)/sums/3_pdn
	$(call openroad_stage,flow/pdn.tcl,3_pdn)

$(eval $(call inputs,4_1_global,$(B)/3_pdn.odb flow/global_place.tcl $(OPENROAD_COMMON) $(SDC_FILES) $(call grade_hooks,global_place)))
$(B)/4_1_global.odb: $(B)/sums/4_1_global
	$(call openroad_stage,flow/global_place.tcl,4_1_global)

$(eval $(call inputs,4_2_scan,$(B)/4_1_global.odb flow/scan.tcl $(OPENROAD_COMMON) $(SDC_FILES)))
$(B)/4_2_scan.odb: $(B)/sums/4_2_scan
	$(call openroad_stage,flow/scan.tcl,4_2_scan,SCAN_STEP=stitch)

$(eval $(call inputs,4_3_place,$(B)/4_2_scan.odb flow/place.tcl $(OPENROAD_COMMON) $(SDC_FILES) $(call grade_hooks,place_)))
$(B)/4_3_place.odb: $(B)/sums/4_3_place
	$(call openroad_stage,flow/place.tcl,4_3_place)

$(eval $(call inputs,5_1_cts,$(B)/4_3_place.odb flow/cts.tcl flow/clock_balance.tcl flow/scan_order.tcl flow/cts_clock_slew.tcl flow/cts_branch_trim.tcl $(OPENROAD_COMMON) $(SDC_FILES) $(call grade_hooks,cts_)))
$(B)/5_1_cts.odb: $(B)/sums/5_1_cts
	$(call openroad_stage,flow/cts.tcl,5_1_cts)

$(eval $(call inputs,5_2_grt,$(B)/5_1_cts.odb flow/grt.tcl $(OPENROAD_COMMON) $(SDC_FILES) $(call grade_hooks,grt_)))
$(B)/5_2_grt.odb: $(B)/sums/5_2_grt
	$(call openroad_stage,flow/grt.tcl,5_2_grt)

$(eval $(call inputs,5_3_route,$(B)/5_2_grt.odb flow/route.tcl $(OPENROAD_COMMON) $(SDC_FILES)))
# A detailed route takes 25 to 30 GB, so the sign-off's parallel chains route one at a time
ROUTE_LOCK := build/route.lock
# A sign-off run's routing check alone holds 8 to 14 GB, so sign-off runs too go one at a time (make signoff)
SIGNOFF_LOCKED = flock build/signoff.lock $(SIGNOFF)
$(B)/5_3_route.odb: $(B)/sums/5_3_route
	$(call openroad_stage,flow/route.tcl,5_3_route,flock $(ROUTE_LOCK))

# ECO on the routed block: what extraction shows over the slew, capacitance or hold limits
$(eval $(call inputs,5_4_eco,$(B)/5_3_route.odb flow/eco.tcl flow/eco_apply.tcl flow/eco_judge.tcl $(OPENROAD_COMMON) $(SDC_FILES) $(call grade_hooks,eco_)))
$(B)/5_4_eco.odb: $(B)/sums/5_4_eco
	$(call openroad_stage,flow/eco.tcl,5_4_eco)
	$(call openroad_stage,flow/eco_apply.tcl,5_4_eco_apply)
	$(call openroad_stage,flow/eco_judge.tcl,5_4_eco_judge_SS,ECO_CORNER=SS)
	$(call openroad_stage,flow/eco_judge.tcl,5_4_eco_judge_FF,ECO_CORNER=FF)

$(eval $(call inputs,6_final,$(B)/5_4_eco.odb flow/final.tcl $(OPENROAD_COMMON) $(SDC_FILES)))
$(B)/6_final.odb: $(B)/sums/6_final
	$(call openroad_stage,flow/final.tcl,6_final)

# Picture of the routed block for the run records
PICTURE_PNG ?= runs/layout_routed.png
picture: $(B)/6_final.odb
	@QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(B)/6_final.odb PICTURE_PNG=$(abspath $(B))/6_final.png PICTURE_WIDTH=1600 \
	  $(OPENROAD) flow/picture.tcl 2>&1 | sed -un '/^picture: /p'
	@python3 scripts/shrink_png.py $(B)/6_final.png $(PICTURE_PNG) 800

# Congestion map of the global route over the spine and the macro channel mouths
congestion: $(B)/5_2_grt.odb
	@echo "flow: congestion"
	@$(OPENROAD) flow/regions.tcl 2>&1 | tee $(LOGS)/regions.log | sed -un '/^regions: /p'
	@python3 flow/congestion.py $(B)/5_2_grt.guide $(B)/5_2_grt_regions.txt $(B)/5_2_grt_congestion.txt \
	  $(B)/5_2_grt_congestion.png | sed -un '/^congestion: /p'

# Stream the GDS with the platform's layer map
# The kit ships no layout for either macro, so both stay empty cells.
PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram7_256x32.lef $(PLATFORM)/lef/fakeregfile_128x64.lef
GDS_CELLS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
$(eval $(call inputs,6_final_gds,$(B)/6_final.odb flow/gds.py))
$(B)/6_final.gds: $(B)/sums/6_final_gds
	@echo "flow: 6_final_gds"
	@klayout -zz -rd design=$(DESIGN) -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd def_file=$(B)/6_final.def \
	  -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd allow_empty='fake(ram7_256x32|regfile_128x64)' \
	  -rd out_file=$@ -r flow/gds.py 2>&1 | tee $(LOGS)/6_final_gds.log | sed -un '/^gds: /p'

# Hand-off views: GDS, LEF, Liberty and SPEF by corner, routed netlist, pin order and SDC by mode
# A configuration adds test-mode models with VIEW_TEST_MODELS=1 and more runs as CORNER:MODE in EXTRA_VIEWS.
VIEWS := $(B)/views
$(eval $(call inputs,views,$(B)/6_final.odb $(B)/6_final.gds flow/views.tcl flow/abstract.py $(OPENROAD_COMMON) $(SDC_FILES)))
$(VIEWS)/dpd.lef: $(B)/sums/views
	@mkdir -p $(VIEWS)
	@cp $(B)/6_final.gds $(VIEWS)/dpd.gds
	$(call openroad_stage,flow/views.tcl,views_SS,VIEW_CORNER=SS VIEW_MODE=func)
	$(call openroad_stage,flow/views.tcl,views_FF,VIEW_CORNER=FF VIEW_MODE=func)
	$(call openroad_stage,flow/views.tcl,views_shift,VIEW_CORNER=SS VIEW_MODE=shift VIEW_TEST_MODELS=$(VIEW_TEST_MODELS))
	@for run in $(EXTRA_VIEWS); do \
	  corner=$${run%:*}; mode=$${run#*:}; \
	  echo "flow: views_$${corner}_$$mode"; \
	  VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_TEST_MODELS=$(VIEW_TEST_MODELS) $(OPENROAD) flow/views.tcl 2>&1 | \
	    tee $(LOGS)/views_$${corner}_$$mode.log | sed -un '/^[a-z_]*: /p' || exit 1; \
	done
	@python3 flow/abstract.py $(B)/$(DESIGN)_shapes.lef $(VIEWS)/dpd.lef M7 | sed -un '/^abstract: /p'
views: $(VIEWS)/dpd.lef

# Release 1.1: a metal-only ECO on the 1.0 layout that feeds the axi_clk tree from an earlier tap of
# its delay chain. It reads the 1.0 final database and views and writes its own database, GDS and
# views in $(E); the 1.0 stages above are not touched.
E := build/dpd_eco
define eco_inputs
$(E)/sums/$(1): $(2) FORCE
	@mkdir -p $(E)/sums
	@sha256sum $(2) | cmp -s - $$@ || sha256sum $(2) > $$@
endef

.PHONY: eco-1.1 signoff-1.1 checks-1.1 test-frozen-1.1

$(eval $(call eco_inputs,measure,$(B)/6_final.odb $(VIEWS)/dpd_ss.spef $(VIEWS)/dpd_ff.spef flow/eco_clock_measure.tcl \
  $(OPENROAD_COMMON) $(SDC_FILES)))
$(E)/chain_SS.txt $(E)/chain_FF.txt &: $(E)/sums/measure
	@for corner in SS FF; do \
	  echo "flow: eco_measure_$$corner"; \
	  BUILD_DIR=$(E) ECO_CORNER=$$corner ECO_START=$(B)/6_final.odb \
	    ECO_SPEF=$(VIEWS)/dpd_$$(echo $$corner | tr A-Z a-z).spef $(OPENROAD) flow/eco_clock_measure.tcl 2>&1 | \
	    tee $(E)/eco_measure_$$corner.log | sed -un '/^eco: /p' || exit 1; \
	done

$(eval $(call eco_inputs,tap,$(E)/chain_SS.txt $(E)/chain_FF.txt flow/eco_clock_tap.py))
$(E)/tap.txt: $(E)/sums/tap
	@echo "flow: eco_tap"
	@python3 flow/eco_clock_tap.py $(E)/chain_SS.txt $(E)/chain_FF.txt $@

$(eval $(call eco_inputs,6_final,$(B)/6_final.odb $(B)/6_final.def $(E)/tap.txt flow/eco_clock_route.py \
  flow/eco_route_nets.py flow/eco_net_diff.py flow/platform.tcl flow/settings.tcl))
# The metal-only edit keeps M6 to M9 as they are, so its nets route on M5 at most
$(E)/6_final.odb: $(E)/sums/6_final
	@echo "flow: eco_route"
	@BUILD_DIR=$(E) ECO_START=$(B)/6_final.odb ECO_TAP=$(E)/tap.txt ECO_ROUTE_TOP=M5 openroad -python -no_init -exit \
	  flow/eco_clock_route.py 2>&1 | tee $(E)/eco_route.log | sed -un '/^\(eco\|stage\): /p'
	@python3 flow/eco_net_diff.py $(B)/6_final.def $(E)/6_final.def $(E)/nets_changed.txt

# GDS and hand-off views of an ECO layout: folder, then the name in progress lines
define eco_layout
$(1)/sums/6_final_gds: $(1)/6_final.odb flow/gds.py FORCE
	@mkdir -p $(1)/sums
	@sha256sum $$(filter-out FORCE,$$^) | cmp -s - $$@ || sha256sum $$(filter-out FORCE,$$^) > $$@
$(1)/6_final.gds: $(1)/sums/6_final_gds
	@echo "flow: $(2)_gds"
	@klayout -zz -rd design=$(DESIGN) -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd def_file=$(1)/6_final.def \
	  -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd allow_empty='fake(ram7_256x32|regfile_128x64)' \
	  -rd out_file=$$@ -r flow/gds.py 2>&1 | tee $(1)/6_final_gds.log | sed -un '/^gds: /p'

$(1)/sums/views: $(1)/6_final.odb $(1)/6_final.gds flow/views.tcl flow/abstract.py $(OPENROAD_COMMON) $(SDC_FILES) FORCE
	@mkdir -p $(1)/sums
	@sha256sum $$(filter-out FORCE,$$^) | cmp -s - $$@ || sha256sum $$(filter-out FORCE,$$^) > $$@
$(1)/views/dpd.lef: $(1)/sums/views
	@mkdir -p $(1)/views $(1)/logs
	@cp $(1)/6_final.gds $(1)/views/dpd.gds
	@for view in SS:func FF:func SS:shift; do \
	  corner=$$$${view%%:*}; mode=$$$${view##*:}; name=$$$$([ $$$$mode = func ] && echo $$$$corner || echo $$$$mode); \
	  echo "flow: $(2)_views_$$$$name"; \
	  BUILD_DIR=$(1) VIEW_CORNER=$$$$corner VIEW_MODE=$$$$mode $(OPENROAD) flow/views.tcl 2>&1 | \
	    tee $(1)/logs/views_$$$$name.log | sed -un '/^[a-z_]*: /p' || exit 1; \
	done
	@python3 flow/abstract.py $(1)/$(DESIGN)_shapes.lef $(1)/views/dpd.lef M7 | sed -un '/^abstract: /p'
endef

$(eval $(call eco_layout,$(E),eco))

eco-1.1: $(E)/6_final.gds $(E)/views/dpd.lef

# Sign-off of the ECO layout against the 1.0 database, then every own check on it, and the
# tolerance of the clock pins to skew, which must be at least 15 ps each way at SS and FF
signoff-1.1: eco-1.1
	@status=0; \
	$(SIGNOFF_LOCKED) run signoff/dpd_eco.toml --out build/signoff_eco $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks-1.1 || status=1; \
	exit $$status

checks-1.1:
	@status=0; \
	$(MAKE) -k checks FINAL_ODB=$(E)/6_final.odb VIEWS_DIR=$(E)/views CHECKS_DIR=build/checks_eco || status=1; \
	scripts/checks/check_clock_tolerance.sh $(E)/6_final.odb $(E)/views build/checks_eco/tolerance || status=1; \
	exit $$status

# The frozen table must fail on a copy of the ECO database with one cell moved
test-frozen-1.1: $(E)/6_final.odb
	@tests/frozen/run.sh signoff/dpd_eco.toml eco $(E) build/frozen_moved

# Release 1.2: the ID register's version field, changed by a functional ECO on the 1.1 layout
I := build/dpd_id
ID_PATCHED := rtl/dpd_regs.sv tb/dpd_tb.sv scripts/checks/xprop_tb.sv
ID_RTL_FILES := $(patsubst rtl/dpd_regs.sv,$(I)/src/rtl/dpd_regs.sv,$(RTL_FILES))

define id_inputs
$(I)/sums/$(1): $(2) FORCE
	@mkdir -p $(I)/sums
	@sha256sum $(2) | cmp -s - $$@ || sha256sum $(2) > $$@
endef

.PHONY: eco-1.2 signoff-1.2 checks-1.2 test-frozen-1.2 test-id-1.1

# Apply the patches to copies, never to the checkout, and point a design file at them
$(eval $(call id_inputs,src,$(ID_PATCHED) design.json $(wildcard eco/1.2/*.patch) scripts/patched_design.py))
$(I)/design.json: $(I)/sums/src
	@echo "flow: id_sources"
	@python3 scripts/patched_design.py $(I) eco/1.2 $@ | sed -un '/^design: /p'
$(addprefix $(I)/src/,$(ID_PATCHED)): $(I)/design.json ;

# Synthesize the patched RTL with the 1.0 script, as the reference for equivalence
$(eval $(call id_inputs,1_synth,$(ID_RTL_FILES) $(I)/design.json $(B)/lanes flow/synth.tcl flow/platform.tcl))
$(I)/1_synth.v: $(I)/sums/1_synth
	@mkdir -p $(I)/logs
	@echo "flow: id_synth"
	@BUILD_DIR=$(I) RTL_FILES="$(ID_RTL_FILES)" $(YOSYS) -c flow/synth.tcl 2>&1 | tee $(I)/logs/1_synth.log | \
	  sed -un '/^synth: /p'

# The ECO on the 1.1 layout: each new version bit takes one gate, chosen by function against the
# synthesis of the patched RTL and proved equal to it, and its nets route on M5 at most, as the 1.1
# ECO's do: the only net that decodes register number 0 has a wire on M5 in the 1.1 layout
id_value = $$(sed -n "s/.*BLOCK_ID = 32'h\([0-9A-Fa-f_]*\);.*/\1/p" $(1) | tr -d _)
$(eval $(call id_inputs,6_final,$(E)/6_final.odb $(E)/6_final.def $(I)/1_synth.v rtl/dpd_regs.sv $(I)/src/rtl/dpd_regs.sv \
  flow/eco_id.py flow/eco_cone.py flow/eco_route_nets.py flow/eco_net_diff.py flow/platform.tcl flow/settings.tcl))
$(I)/6_final.odb: $(I)/sums/6_final
	@echo "flow: id_eco"
	@ID_OLD=$(call id_value,rtl/dpd_regs.sv) ID_NEW=$(call id_value,$(I)/src/rtl/dpd_regs.sv) \
	  ID_REFERENCE=$(I)/1_synth.v ECO_ROUTE_TOP=M5 \
	  BUILD_DIR=$(I) ECO_START=$(E)/6_final.odb openroad -python -no_init -exit flow/eco_id.py 2>&1 | \
	  tee $(I)/eco_route.log | sed -un '/^\(eco\|stage\): /p'
	@python3 flow/eco_net_diff.py $(E)/6_final.def $(I)/6_final.def $(I)/nets_changed.txt

$(eval $(call eco_layout,$(I),id))

eco-1.2: $(I)/1_synth.v $(I)/6_final.gds $(I)/views/dpd.lef

# Sign-off of the 1.2 layout against the 1.1 database and the patched sources, then every own check on it
signoff-1.2: eco-1.2
	@status=0; \
	$(SIGNOFF_LOCKED) run signoff/dpd_id.toml --out build/signoff_id $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks-1.2 || status=1; \
	exit $$status

checks-1.2:
	@status=0; \
	$(MAKE) -k checks FINAL_ODB=$(I)/6_final.odb VIEWS_DIR=$(I)/views CHECKS_DIR=build/checks_id \
	  XPROP_RTL=$(I)/src/rtl XPROP_BENCH=$(I)/src/scripts/checks/xprop_tb.sv || status=1; \
	scripts/checks/check_clock_tolerance.sh $(I)/6_final.odb $(I)/views build/checks_id/tolerance || status=1; \
	exit $$status

# The frozen table must fail on a copy of the 1.2 database with one cell moved
test-frozen-1.2: $(I)/6_final.odb
	@tests/frozen/run.sh signoff/dpd_id.toml id $(I) build/frozen_moved_id

# The patched bench must fail on the 1.1 netlist, which still reads the old ID
test-id-1.1: $(I)/1_synth.v $(E)/6_final.odb
	@tests/id/run.sh build/gatesim_id_on_1.1

# Release 2.0: the 1,000 MHz grade. It carries release 1.2's function with its own ID version
# field (patches/2.0), implemented again from synthesis at the grade's periods, in the die and with
# the pins of release 1.0. Its stages are the 850 MHz ones, run by a second make in $(G) with the
# grade's constraints (constraints/1000, which alone give its periods) and its settings and hooks
# (flow/1000). The 850 MHz stages read none of these files.
G := build/dpd_1000
G_SDC_DIR := constraints/1000
G_SDC_FILES := $(G_SDC_DIR)/func.sdc $(G_SDC_DIR)/shift.sdc $(G_SDC_DIR)/common.sdc constraints/common.sdc
G_PATCHED := rtl/dpd_regs.sv tb/dpd_tb.sv scripts/checks/xprop_tb.sv
G_RTL_FILES := $(patsubst rtl/dpd_regs.sv,$(G)/src/rtl/dpd_regs.sv,$(RTL_FILES))
GRADE_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(G) GRADE_DIR=flow/1000 SDC_DIR=$(G_SDC_DIR) \
  SDC_FILES="$(G_SDC_FILES)" RTL_FILES="$(G_RTL_FILES)" FLOORPLAN_FROM=$(B)/2_4_pins.odb \
  SIGNOFF_CONFIG=signoff/dpd_1000.toml PICTURE_PNG=runs/layout_routed_1000.png CHECKS_DIR=build/checks_1000

define grade_inputs
$(G)/sums/$(1): $(2) FORCE
	@mkdir -p $(G)/sums
	@sha256sum $(2) | cmp -s - $$@ || sha256sum $(2) > $$@
endef

# Patched copies of the sources, and a design file that names them and the grade's periods
$(eval $(call grade_inputs,src,$(G_PATCHED) design.json $(wildcard patches/2.0/*.patch) $(G_SDC_DIR)/func.sdc \
  scripts/patched_design.py))
$(G)/design.json: $(G)/sums/src
	@echo "flow: grade_sources"
	@python3 scripts/patched_design.py $(G) patches/2.0 $@ $(G_SDC_DIR)/func.sdc | sed -un '/^design: /p'
$(addprefix $(G)/src/,$(G_PATCHED)): $(G)/design.json ;

# The grade's stages, each as grade-STAGE; every stage from the floorplan on reads release 1.0's pins
GRADE_STAGES := synth floorplan pdn place cts grt route eco final gds views picture congestion path-classes \
  layout-figures route-rule-check
.PHONY: $(addprefix grade-,$(GRADE_STAGES)) grade signoff-2.0 checks-2.0 ci-grade test-id-1.2
grade-synth: $(G)/design.json
	@$(GRADE_MAKE) synth
$(foreach stage,$(filter-out synth,$(GRADE_STAGES)),$(eval grade-$(stage): $(G)/design.json $(B)/2_4_pins.odb ; \
  @$$(GRADE_MAKE) $(stage)))
# One make builds both goals, so that the stages they share are built once even under -j
grade: $(G)/design.json $(B)/2_4_pins.odb
	@$(GRADE_MAKE) gds views

# Sign-off of the grade, with release 1.0's die and pins frozen, then every own check on its layout. The
# frozen table compares the grade with release 1.0's final database, so that is built first.
signoff-2.0: grade $(B)/6_final.odb
	@status=0; \
	$(SIGNOFF_LOCKED) run signoff/dpd_1000.toml --out build/signoff_1000 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks-2.0 || status=1; \
	exit $$status

checks-2.0:
	@status=0; \
	$(GRADE_MAKE) -k checks CHECKS_DIR=build/checks_1000 XPROP_RTL=$(G)/src/rtl \
	  XPROP_BENCH=$(G)/src/scripts/checks/xprop_tb.sv || status=1; \
	scripts/checks/check_clock_tolerance.sh $(G)/6_final.odb $(G)/views build/checks_1000/tolerance || status=1; \
	exit $$status

# CI: the grade's lock, and its flow through global placement and scan stitching with its checks
ci-grade: $(G)/design.json $(B)/2_4_pins.odb
	$(SIGNOFF) run signoff/dpd_1000.toml --only lock --out build/signoff_lock_1000
	@$(GRADE_MAKE) check-floorplan signoff-early CHECK_ODB=$(G)/4_2_scan.odb EARLY_ODB=$(G)/4_2_scan.odb \
	  EARLY_OUT=build/signoff_early_1000

# The grade's bench must fail on the 1.2 netlist, which reads the 1.2 ID
test-id-1.2: $(G)/design.json $(I)/6_final.odb
	@tests/id/run.sh build/gatesim_2.0_on_1.2 signoff/dpd_1000.toml grade=build/dpd_id

# Release 3.0: the three-lane derivative. It carries release 1.2's function at LANES = 3 with its own ID
# version field; patches/3.0 also sets the top's LANES default to 3 in the copy, so that synthesis, the
# bench, coverage, mutants and the proofs all see three lanes. It is implemented from synthesis at
# 850 MHz in an outline of its own, sized by the floorplan script from its synthesis, with release 1.0's
# pins carried to the new edges (PINS_FROM), by a second make in $(L3) with its settings and hooks
# (flow/lanes3, which also runs the grade's clock hooks). The 850 MHz and 1,000 MHz stages read none of
# these files.
L3 := build/dpd_lanes3
L3_LANES := 3
L3_PATCHED := rtl/dpd.sv rtl/dpd_regs.sv tb/dpd_tb.sv scripts/checks/xprop_tb.sv
L3_RTL_FILES := $(foreach file,$(RTL_FILES),$(if $(filter $(file),$(L3_PATCHED)),$(L3)/src/$(file),$(file)))
LANES3_MAKE = $(MAKE) --no-print-directory LANES=$(L3_LANES) BUILD_DIR=$(L3) GRADE_DIR=flow/lanes3 \
  GRADE_SHARED=flow/1000 RTL_FILES="$(L3_RTL_FILES)" PINS_FROM=$(B)/2_4_pins.odb \
  SIGNOFF_CONFIG=signoff/dpd_lanes3.toml PICTURE_PNG=runs/layout_routed_lanes3.png CHECKS_DIR=build/checks_lanes3 \
  VIEW_TEST_MODELS=1 EXTRA_VIEWS="TT:func FF:shift TT:shift" VIEW_EXTRA_MODELS="tt shift_ss shift_tt shift_ff"

define lanes3_inputs
$(L3)/sums/$(1): $(2) FORCE
	@mkdir -p $(L3)/sums
	@sha256sum $(2) | cmp -s - $$@ || sha256sum $(2) > $$@
endef

# Patched copies of the sources, and a design file that names them
$(eval $(call lanes3_inputs,src,$(L3_PATCHED) design.json $(wildcard patches/3.0/*.patch) scripts/patched_design.py))
$(L3)/design.json: $(L3)/sums/src
	@echo "flow: lanes3_sources"
	@python3 scripts/patched_design.py $(L3) patches/3.0 $@ | sed -un '/^design: /p'
$(addprefix $(L3)/src/,$(L3_PATCHED)): $(L3)/design.json ;

# The derivative's stages, each as lanes3-STAGE; the pin stage reads release 1.0's pins
LANES3_STAGES := synth floorplan pdn place cts grt route eco final gds views picture congestion path-classes clock-slews \
  layout-figures route-rule-check
.PHONY: $(addprefix lanes3-,$(LANES3_STAGES)) lanes3 signoff-3.0 checks-3.0 ci-lanes3 test-id-3.0 test-pins-3.0
lanes3-synth: $(L3)/design.json
	@$(LANES3_MAKE) synth
$(foreach stage,$(filter-out synth,$(LANES3_STAGES)),$(eval lanes3-$(stage): $(L3)/design.json $(B)/2_4_pins.odb ; \
  @$$(LANES3_MAKE) $(stage)))
# One make builds both goals, so that the stages they share are built once even under -j
lanes3: $(L3)/design.json $(B)/2_4_pins.odb
	@$(LANES3_MAKE) gds views

# Sign-off of the derivative, with release 1.0's ports and pin order frozen, then every own check on its
# layout, the tolerance of its clock pins to skew among them. The frozen table compares the derivative with
# release 1.0's final database, so that is built first.
signoff-3.0: lanes3 $(B)/6_final.odb
	@status=0; \
	$(SIGNOFF_LOCKED) run signoff/dpd_lanes3.toml --out build/signoff_lanes3 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks-3.0 || status=1; \
	exit $$status

checks-3.0:
	@status=0; \
	$(LANES3_MAKE) -k checks CHECKS_DIR=build/checks_lanes3 XPROP_RTL=$(L3)/src/rtl \
	  XPROP_BENCH=$(L3)/src/scripts/checks/xprop_tb.sv || status=1; \
	scripts/checks/check_clock_tolerance.sh $(L3)/6_final.odb $(L3)/views build/checks_lanes3/tolerance || status=1; \
	exit $$status

# CI: the derivative's lock, and its flow through global placement and scan stitching with its checks
ci-lanes3: $(L3)/design.json $(B)/2_4_pins.odb
	$(SIGNOFF) run signoff/dpd_lanes3.toml --only lock --out build/signoff_lock_lanes3
	@$(LANES3_MAKE) check-floorplan signoff-early CHECK_ODB=$(L3)/4_2_scan.odb EARLY_ODB=$(L3)/4_2_scan.odb \
	  EARLY_OUT=build/signoff_early_lanes3

# The derivative's pin stage must stop when two released pins would share a track
test-pins-3.0: $(L3)/design.json $(B)/2_4_pins.odb
	@$(LANES3_MAKE) $(L3)/2_3_macros.odb
	@LANES=$(L3_LANES) GRADE_DIR=flow/lanes3 tests/pins/run.sh $(B)/2_4_pins.odb $(L3)/2_3_macros.odb build/pins_crowded

# The derivative's bench must fail on the 1.2 netlist, which reads the 1.2 ID
test-id-3.0: $(L3)/design.json $(I)/6_final.odb
	@tests/id/run.sh build/gatesim_3.0_on_1.2 signoff/dpd_lanes3.toml lanes3=build/dpd_id

# Clock insertion and skew per clock, one corner a session
CLOCK_ODB ?= $(B)/5_1_cts.odb
clock-report: $(CLOCK_ODB)
	@for corner in SS FF; do \
	  CLOCK_ODB=$(CLOCK_ODB) CLOCK_CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl 2>&1 | \
	    tee $(LOGS)/clock_report_$$corner.log | sed -un '/^clock: /p'; \
	done

# Full sign-off of every release and the derivative, in three chains side by side: release 1.0 with its own
# checks, then the ECO releases 1.1 and 1.2 built on it; the 1,000 MHz grade; the three-lane derivative.
# The own checks run whatever the verdict, and the target fails if any chain fails.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
# The sign-off runs hold a lock file, so that one runs at a time: three side by side ran the 48 GiB machine out
# of memory (the kernel killed a routing check's openroad).
SIGNOFF_FLAGS ?=
.PHONY: signoff-1.0
signoff:
	@$(MAKE) --no-print-directory -k -j3 signoff-1.0 signoff-2.0 signoff-3.0

signoff-1.0: $(B)/6_final.gds views
	@status=0; \
	$(SIGNOFF_LOCKED) run signoff/dpd.toml --out build/signoff_full $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) signoff-1.1 || status=1; \
	$(MAKE) signoff-1.2 || status=1; \
	exit $$status

# CI: the flow through global placement and scan stitching, with its checks
ci-flow: $(B)/4_2_scan.odb
	$(MAKE) check-floorplan CHECK_ODB=$(B)/4_2_scan.odb
	$(MAKE) test-check-floorplan CHECK_ODB=$(B)/4_2_scan.odb
	$(MAKE) signoff-early EARLY_ODB=$(B)/4_2_scan.odb
	$(MAKE) check-reset-fanout FANOUT_NETLIST=$(B)/1_synth.v
	$(MAKE) test-check-reset-fanout
	$(MAKE) test-eco-cone

# The prover that the ID ECO chooses its edit with must prove equal cones equal and find a
# counterexample in unequal ones
.PHONY: test-eco-cone
test-eco-cone:
	@python3 tests/eco_cone/run.py build/checks/eco_cone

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
EARLY_OUT ?= build/signoff_early
signoff-early: $(EARLY_ODB)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(EARLY_ODB) --out $(EARLY_OUT)

clean-flow:
	rm -rf $(B)

# The project's own checks of what the sign-off command does not measure
-include scripts/checks.mk
