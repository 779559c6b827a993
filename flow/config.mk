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
# A grade's hooks that it shares with another, as input of the stages only; its own hooks source them
GRADE_SHARED ?=
# A released database whose pins a block with an outline of its own carries to its edges
PINS_FROM ?=

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit
SIGNOFF ?= signoff

export LANES THREADS BUILD_DIR RTL_FILES SDC_DIR GRADE_DIR FLOORPLAN_FROM PINS_FROM
export TMPDIR ?= /tmp
export QT_QPA_PLATFORM ?= offscreen
