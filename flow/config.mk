# Flow configuration

DESIGN ?= dpd
LANES ?= 2
THREADS ?= 8
BUILD_DIR ?= build/$(DESIGN)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/common.sdc

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit
SIGNOFF ?= signoff

export LANES THREADS BUILD_DIR RTL_FILES
export TMPDIR ?= /tmp
export QT_QPA_PLATFORM ?= offscreen
