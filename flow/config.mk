# Flow configuration

DESIGN ?= dpd
LANES ?= 2
THREADS ?= 8
BUILD_DIR ?= build/$(DESIGN)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_DIR ?= constraints
SDC_FILES ?= constraints/func.sdc constraints/shift.sdc constraints/common.sdc
# A grade other than the 850 MHz block: its folder of settings and hooks, and the released
# database whose outline and pins it keeps
GRADE_DIR ?=
FLOORPLAN_FROM ?=

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit
SIGNOFF ?= signoff

export LANES THREADS BUILD_DIR RTL_FILES SDC_DIR GRADE_DIR FLOORPLAN_FROM
export TMPDIR ?= /tmp
export QT_QPA_PLATFORM ?= offscreen
