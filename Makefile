# ------------------------------------------------------------------
# Makefile: model, bench, synthesis, layout and sign-off of agraffe_isu
# ------------------------------------------------------------------
SHELL := /bin/bash

include tools/tools.mk
include flow/flow.mk
include tools/checks.mk

SIGNOFF_CONFIG := signoff/agraffe_isu.toml
PLACED_DEF     := $(LAYOUT_RESULTS)/3_place.def

.PHONY: all ci cases function early signoff docs clean

all: layout-place

# ------------------------------------------------------------------
# Model and test cases
# ------------------------------------------------------------------
# The cases are committed; this remakes them from the model.
cases:
	python3 model/make_cases.py

# ------------------------------------------------------------------
# Function: bench and mutants on the RTL
# ------------------------------------------------------------------
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 4 --out build/signoff/function

# ------------------------------------------------------------------
# Constraints and taps on the placed design
# ------------------------------------------------------------------
early: layout-place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early

# ------------------------------------------------------------------
# Documents
# ------------------------------------------------------------------
docs:
	mkdir -p build/doc
	cd doc && for document in index specification interface integration design_review verification checks; do \
	    python3 -m docutils --halt=warning $$document.rst ../build/doc/$$document.html || exit 1; \
	done

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------
ci: function layout-gate layout-check eqcheck early

# ------------------------------------------------------------------
# Whole sign-off
# ------------------------------------------------------------------
signoff:
	signoff run $(SIGNOFF_CONFIG)

clean:
	rm -rf build/syn build/flow build/signoff build/doc
