SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_OUT ?= build/signoff

.PHONY: all bench bench16 unit cases model-check ci signoff-function signoff-early floorplan-check scan-shift reset-xcheck \
  slvt-check signoff signoff-full layout-check macro-spacing macro-spacing-case

all: bench

# VERIFICATION
cases:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) model/test_model.py

unit:
	tests/unit/run.sh

bench:
	tb/run_bench.sh

bench16:
	tb/run_bench.sh -GLANES=16

signoff-function:
	signoff run signoff/ssbs.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# FLOW
include flow/flow.mk
include flow/views.mk

signoff-early: place
	signoff run signoff/ssbs.toml --early build/ssbs/place/ssbs.odb --out $(SIGNOFF_OUT)/early

floorplan-check: place
	$(PYTHON) tests/check_floorplan.py build/ssbs/place/ssbs.odb

scan-shift:
	tests/scan_shift.sh

reset-xcheck:
	tests/reset_xcheck.sh

slvt-check: final
	$(PYTHON) tests/check_slvt.py build/ssbs/final/ssbs.odb

layout-check: final
	$(PYTHON) tests/check_floorplan.py build/ssbs/final/ssbs.odb

# The deck's M4.S.2 markers between the banks' own pins and rails are a pending tool item. This check holds
# the wires beyond each pin to the deck's spacing from every macro shape.
MACROS := fakeram_256x128 fakeram7_64x256

macro-spacing: gds
	klayout -zz -r tests/check_macro_spacing.py -rd gds_file=build/ssbs/final/ssbs.gds -rd macros="$(MACROS)"

macro-spacing-case:
	mkdir -p build/cases
	klayout -zz -r tests/cases/macro_spacing/make_layout.py -rd gds_file=build/cases/macro_spacing_good.gds
	klayout -zz -r tests/cases/macro_spacing/make_layout.py -rd gds_file=build/cases/macro_spacing_bad.gds -rd bad=1
	klayout -zz -r tests/check_macro_spacing.py -rd gds_file=build/cases/macro_spacing_good.gds -rd macros=fakeram_256x128
	if klayout -zz -r tests/check_macro_spacing.py -rd gds_file=build/cases/macro_spacing_bad.gds \
	    -rd macros=fakeram_256x128 > build/cases/macro_spacing_bad.log; then \
	  echo "macro spacing check passed a layout with a spacing miss"; exit 1; \
	fi
	grep -q "FAIL: 1 spacing misses" build/cases/macro_spacing_bad.log

# SIGN-OFF
# The full run takes hours and stays out of CI. Every step runs even when an earlier one fails, and the
# target fails at the end if any did.
signoff-full: gds
	signoff run signoff/ssbs.toml --out $(SIGNOFF_OUT)/full

signoff:
	@failed=""; \
	for step in gds views signoff-full scan-shift reset-xcheck layout-check slvt-check macro-spacing; do \
	  $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# CI
ci:
	$(MAKE) model-check
	$(MAKE) macro-spacing-case
	$(MAKE) unit
	$(MAKE) signoff-function
	$(MAKE) place
	$(MAKE) signoff-early
	$(MAKE) floorplan-check
