# Project checks of what the sign-off command does not measure

FINAL_ODB ?= $(B)/6_final.odb
CHECKS_DIR ?= build/checks
VIEWS_DIR ?= $(B)/views
# The grade's sign-off configuration
SIGNOFF_CONFIG ?= signoff/dpd.toml

# The scan shift runs on the placed database until a final one exists
SCAN_ODB ?= $(if $(wildcard $(FINAL_ODB)),$(FINAL_ODB),$(B)/4_3_place.odb)

.PHONY: path-classes checks check-scan check-xprop check-vt check-m7 check-pins check-clock-slew check-clock-insertion check-views \
  check-views-top check-reset-fanout test-check-reset-fanout test-checks layout-figures

checks: check-scan check-xprop check-vt check-m7 check-pins check-clock-slew check-clock-insertion check-views \
  check-views-top check-reset-fanout

check-scan:
	@scripts/checks/check_scan.sh $(SCAN_ODB) $(CHECKS_DIR)/scan

# XPROP_RTL replaces RTL files of the same name, XPROP_BENCH the bench
XPROP_RTL ?=
XPROP_BENCH ?= scripts/checks/xprop_tb.sv
check-xprop:
	@XPROP_BENCH=$(XPROP_BENCH) scripts/checks/check_xprop.sh $(CHECKS_DIR)/xprop $(XPROP_RTL)

# Registers behind the reset synchronizers' asynchronous outputs, on the RTL (FANOUT_RTL replaces files of the
# same name, as XPROP_RTL does) and on FANOUT_NETLIST where one is named
FANOUT_RTL ?= $(XPROP_RTL)
FANOUT_NETLIST ?=
check-reset-fanout:
	@FANOUT_RTL=$(FANOUT_RTL) scripts/checks/check_reset_fanout.sh $(CHECKS_DIR)/reset_fanout $(FANOUT_NETLIST)

# The check must fail on each design with a data register behind a synchronizer
test-check-reset-fanout:
	@tests/reset_fanout/run.sh $(CHECKS_DIR)/reset_fanout_bad

check-vt:
	@mkdir -p $(CHECKS_DIR)
	@CHECK_ODB=$(FINAL_ODB) $(OPENROAD) scripts/checks/check_vt.tcl 2>&1 | tee $(CHECKS_DIR)/vt.log | sed -un '/^vt: /p'

check-m7:
	@mkdir -p $(CHECKS_DIR)
	@CHECK_ODB=$(FINAL_ODB) $(OPENROAD) scripts/checks/check_m7.tcl 2>&1 | tee $(CHECKS_DIR)/m7.log | sed -un '/^m7: /p'

check-pins:
	@scripts/checks/check_pins.sh $(FINAL_ODB) $(B)/2_2_floorplan.odb $(CHECKS_DIR)/pins

check-clock-slew:
	@scripts/checks/check_clock_slew.sh $(FINAL_ODB) $(SDC_DIR) $(CHECKS_DIR)/clock_slew

# axi_clk's mean insertion against core_clk's at SS and FF, on the extracted views' parasitics
check-clock-insertion:
	@mkdir -p $(CHECKS_DIR)
	@for corner in SS FF; do \
	  spef=$(VIEWS_DIR)/dpd_$$(echo $$corner | tr A-Z a-z).spef; \
	  CLOCK_ODB=$(FINAL_ODB) CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef $(OPENROAD) scripts/clock_report.tcl 2>&1 | \
	    tee $(CHECKS_DIR)/clock_insertion_$$corner.log | sed -un '/^clock: /p' || exit 1; \
	done

# The hand-off views agree on pins, carry every arc, and the FF model is faster than the SS one
check-views:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/checks/check_views.py $(VIEWS_DIR) dpd $(SIGNOFF_CONFIG) $(if $(VIEW_EXTRA_MODELS),--extra $(VIEW_EXTRA_MODELS)) \
	  2>&1 | tee $(CHECKS_DIR)/views.log

# The views as a chip top reads them: port slack through the models against the flat run at SS
# and FF, and the abstract's pins and free M7 tracks in a top floorplan
check-views-top:
	@scripts/checks/check_views_top.sh $(VIEWS_DIR) $(CHECKS_DIR)/views_top

# Each check must fail on a broken copy of its input
test-checks:
	@tests/checks/run.sh $(SCAN_ODB) $(CHECKS_DIR)/bad

# Layout figures of the integration notes (a report): slack between the clocks, clock trees and hold buffers at SS
# and FF, on the final database and the views' parasitics
layout-figures:
	@mkdir -p $(CHECKS_DIR)
	@for corner in SS FF; do \
	  spef=$(VIEWS_DIR)/dpd_$$(echo $$corner | tr A-Z a-z).spef; \
	  FIGURES_ODB=$(FINAL_ODB) FIGURES_CORNER=$$corner FIGURES_SPEF=$$spef $(OPENROAD) scripts/layout_figures.tcl 2>&1 | \
	    tee $(CHECKS_DIR)/layout_figures_$$corner.log | sed -un '/^figures: /p' || exit 1; \
	done

# Setup slack by path class (macro read, macro write, ports, spine to each lane, pipe_en to the clock gates, logic by
# unit) at SS on a placed database, with the tap register's spread and the SLVT share
PATHS_ODB ?= $(B)/4_3_place.odb
path-classes: $(PATHS_ODB)
	@PATHS_ODB=$(PATHS_ODB) PATHS_OUT=$(basename $(PATHS_ODB))_classes.txt $(OPENROAD) scripts/path_classes.tcl 2>&1 | \
	  tee $(basename $(PATHS_ODB))_classes.log | sed -un '/^paths: /p'

# The router's own rule check over a whole routed layout, by rule and layer (a record, not a gate)
RULE_ODB ?= $(FINAL_ODB)
RULE_OUT ?= build/rule_check/$(notdir $(B))
.PHONY: route-rule-check
route-rule-check:
	@mkdir -p $(RULE_OUT)
	@RULE_ODB=$(RULE_ODB) RULE_REPORT=$(RULE_OUT)/check_drc.rpt $(OPENROAD) scripts/route_rule_check.tcl 2>&1 | \
	  tee $(RULE_OUT)/route_rule_check.log | sed -un '/^rules: /p'

# Clock net slews at SS, net by net, on the tree stage's placement and global-route estimates and on the routed
# block's extraction (a record)
.PHONY: clock-slews
clock-slews:
	@mkdir -p $(CHECKS_DIR)
	@SLEWS_ODB=$(B)/5_1_cts.odb SLEWS_OUT=$(CHECKS_DIR)/clock_slews_cts.txt $(OPENROAD) scripts/clock_net_slews.tcl 2>&1 | \
	  sed -un '/^slews: /p'
	@SLEWS_ODB=$(B)/5_1_cts.odb SLEWS_ROUTE=1 SLEWS_OUT=$(CHECKS_DIR)/clock_slews_cts_route.txt \
	  $(OPENROAD) scripts/clock_net_slews.tcl 2>&1 | sed -un '/^slews: /p'
	@SLEWS_ODB=$(FINAL_ODB) SLEWS_SPEF=$(VIEWS_DIR)/dpd_ss.spef SLEWS_OUT=$(CHECKS_DIR)/clock_slews_final.txt \
	  $(OPENROAD) scripts/clock_net_slews.tcl 2>&1 | sed -un '/^slews: /p'
	@echo "slews: placement estimate against extraction"
	@python3 scripts/compare_slews.py $(CHECKS_DIR)/clock_slews_cts.txt $(CHECKS_DIR)/clock_slews_final.txt
	@echo "slews: global-route estimate against extraction"
	@python3 scripts/compare_slews.py $(CHECKS_DIR)/clock_slews_cts_route.txt $(CHECKS_DIR)/clock_slews_final.txt
