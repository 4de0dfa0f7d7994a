# =============================================================================
# Makefile                  granby-dve build, test and sign-off
# =============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/granby_dve.toml

.PHONY: all cases test-model bench function ci clean picture picture-routed

all: place

# -----------------------------------------------------------------------------
# Reference model and vectors
# -----------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

test-model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/throughput/test_model.py

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

# -----------------------------------------------------------------------------
# Physical flow
# -----------------------------------------------------------------------------

include flow/flow.mk
include scripts/scan_shift/scan.mk
include scripts/signoff.mk
include scripts/handoff.mk
include scripts/line_rate/line_rate.mk
include scripts/power_windows/power_windows.mk
include scripts/antenna_strict/antenna_strict.mk

# -----------------------------------------------------------------------------
# Protocol models (outside CI)
# -----------------------------------------------------------------------------

-include model/murphi/model.mk

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci: test-model function flow-ci flow-check-bad-input flow-early scan-shift scan-shift-bad antenna-strict-bad

clean:
	rm -rf build/flow build/signoff build/handoff

# Picture of the placed L for the README (generated; committed)
picture: build/flow/7_place.odb
	QT_QPA_PLATFORM=offscreen ODB=build/flow/7_place.odb PNG=doc/images/placed_l.png \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl

# Picture of the routed L (generated; committed)
picture-routed: build/flow/final.odb
	QT_QPA_PLATFORM=offscreen ODB=build/flow/final.odb PNG=doc/images/routed_l.png \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl
