SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_OUT ?= build/signoff

.PHONY: all bench bench16 unit cases model-check ci signoff-function signoff-early floorplan-check scan-shift reset-xcheck \
  slvt-check signoff signoff-full layout-check eco-wires drc-draws region-density unit-cells pin-table \
  boundary-report hold-trace power-shares hold-loss hold-count hold-margin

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

# Cells, flops and cell area of the synthesized netlist by unit
unit-cells: synth
	$(PYTHON) flow/unit_cells.py $(FLOW_BUILD)/synth/$(DESIGN_TOP).v > $(FLOW_BUILD)/synth/unit_cells.rst
	cat $(FLOW_BUILD)/synth/unit_cells.rst

# Cell density of each floorplan region after the tree and global route
region-density: route_global
	openroad -python -no_splash -exit flow/region_density.py build/ssbs/route_global/ssbs.odb

# Signal nets that the ECO route left as they were, rerouted, or added
eco-wires: eco_route
	openroad -python -no_splash -exit flow/wire_diff.py build/ssbs/eco/renamed.odb build/ssbs/eco_route/ssbs.odb \
	  build/ssbs/eco/touched.txt | tee build/ssbs/eco_route/wires.txt

# Hold that an ECO round's route took from the endpoints below the margin afterwards: LOSS_ROUND=eco2 (the
# second round, timed after the final stage's extraction) or LOSS_ROUND=eco (the first, timed after the
# second round's extraction). One FF session for each side (flow/hold_loss.tcl), joined by flow/hold_loss.py.
LOSS_ROUND ?= eco2
LOSS_MARGIN ?= 8.0
LOSS_DIR = $(FLOW_BUILD)/hold_loss
LOSS_AFTER_DB = $(if $(filter eco,$(LOSS_ROUND)),$(FLOW_BUILD)/eco2/renamed.odb,$(FLOW_BUILD)/final/$(DESIGN_TOP).odb)
LOSS_AFTER_SPEF = $(if $(filter eco,$(LOSS_ROUND)),$(FLOW_BUILD)/eco2/routed.spef,$(FLOW_BUILD)/final/$(DESIGN_TOP).spef)
hold-loss:
	@mkdir -p $(LOSS_DIR)
	LOSS_DB=$(LOSS_AFTER_DB) LOSS_SPEF=$(LOSS_AFTER_SPEF) LOSS_LIMIT=$(LOSS_MARGIN) \
	  LOSS_TABLE=$(LOSS_DIR)/$(LOSS_ROUND).after.tsv STAGE_DIR=$(LOSS_DIR) \
	  openroad -exit -no_splash -threads 4 -log $(LOSS_DIR)/$(LOSS_ROUND).after.log flow/hold_loss.tcl > /dev/null
	cut -f1 $(LOSS_DIR)/$(LOSS_ROUND).after.tsv > $(LOSS_DIR)/$(LOSS_ROUND).endpoints.txt
	LOSS_DB=$(FLOW_BUILD)/$(LOSS_ROUND)/$(DESIGN_TOP).odb LOSS_SPEF=$(FLOW_BUILD)/$(LOSS_ROUND)/routed.spef \
	  LOSS_ENDPOINTS=$(LOSS_DIR)/$(LOSS_ROUND).endpoints.txt LOSS_TABLE=$(LOSS_DIR)/$(LOSS_ROUND).before.tsv \
	  LOSS_UNROUTED=$(LOSS_DIR)/$(LOSS_ROUND).unrouted.txt \
	  STAGE_DIR=$(LOSS_DIR) openroad -exit -no_splash -threads 4 -log $(LOSS_DIR)/$(LOSS_ROUND).before.log \
	  flow/hold_loss.tcl > /dev/null
	$(PYTHON) flow/hold_loss.py $(LOSS_DIR)/$(LOSS_ROUND).before.tsv $(LOSS_DIR)/$(LOSS_ROUND).after.tsv \
	  $(FLOW_BUILD)/$(LOSS_ROUND)/routed.spef $(LOSS_AFTER_SPEF) $(LOSS_DIR)/$(LOSS_ROUND).unrouted.txt \
	  $(LOSS_MARGIN) | tee $(LOSS_DIR)/$(LOSS_ROUND).txt

# INTEGRATION NOTES
# The pin table is committed as doc/pins.rst. PIN_LEF names another abstract.
PIN_LEF ?= $(VIEWS_DIR)/$(DESIGN_TOP).lef
pin-table: $(PIN_LEF)
	$(PYTHON) flow/pin_table.py $(PIN_LEF) $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef doc/pins.rst

# Power of the hold buffers, the clock tree and the other groups, from a sign-off run's power/instances.tsv.
# POWER_RUN names another sign-off run's folder.
POWER_RUN ?= $(SIGNOFF_OUT)/full
power-shares:
	$(PYTHON) flow/power_shares.py $(POWER_RUN)

# Clock latencies, port-register skew and port slack on the final database, one corner per session
boundary-report: $(FLOW_BUILD)/final/$(DESIGN_TOP).odb
	@mkdir -p $(FLOW_BUILD)/boundary
	@for corner in ss ff; do \
	  CORNER=$$corner STAGE_DIR=$(FLOW_BUILD)/boundary openroad -exit -no_splash -threads 2 \
	    -log $(FLOW_BUILD)/boundary/$$corner.log flow/boundary_report.tcl > /dev/null || exit 1; \
	  cat $(FLOW_BUILD)/boundary/$$corner.txt; \
	done

# Hold buffers of the tree round traced to the pins they serve, timed at FF without them. The ECO round
# follows when its database is there. TRACE_BEFORE and TRACE_AFTER name another pair of databases, and
# TRACE_SPEF times the pair on that SPEF, on the database before the round. TRACE_MARGIN is the round's
# hold margin (5 ps after the tree, 8 ps in the first ECO round).
TRACE_LABEL ?= cts
TRACE_BEFORE ?= $(FLOW_BUILD)/scan_stitch/$(DESIGN_TOP).odb
TRACE_AFTER ?= $(FLOW_BUILD)/cts/$(DESIGN_TOP).odb
TRACE_SPEF ?=
TRACE_MARGIN ?= 5
TRACE_DIR := $(FLOW_BUILD)/hold_trace

hold_trace = rm -f $(TRACE_DIR)/$(1).tsv $(TRACE_DIR)/$(1).txt; \
  TRACE_BEFORE=$(2) TRACE_AFTER=$(3) TRACE_SPEF=$(4) TRACE_TABLE=$(TRACE_DIR)/$(1).tsv STAGE_DIR=$(TRACE_DIR) \
  openroad -exit -no_splash -threads 4 flow/hold_trace.tcl > $(TRACE_DIR)/$(1).log 2>&1 || \
  { grep -h -A3 -E '^\[ERROR|^Error' $(TRACE_DIR)/$(1).log; rm -f $(TRACE_DIR)/$(1).tsv; echo "hold-trace: $(1) failed"; exit 1; }; \
  $(PYTHON) flow/hold_trace.py $(TRACE_DIR)/$(1).tsv $(1) $(5) $(TRACE_DIR)/$(1).txt

hold-trace:
	@mkdir -p $(TRACE_DIR)
	@$(call hold_trace,$(TRACE_LABEL),$(TRACE_BEFORE),$(TRACE_AFTER),$(TRACE_SPEF),$(TRACE_MARGIN))
ifeq ($(origin TRACE_BEFORE)$(origin TRACE_AFTER),filefile)
	@if [ -f $(FLOW_BUILD)/eco/$(DESIGN_TOP).odb ]; then \
	  $(call hold_trace,eco,$(FLOW_BUILD)/eco/renamed.odb,$(FLOW_BUILD)/eco/$(DESIGN_TOP).odb,$(FLOW_BUILD)/eco/routed.spef,8); \
	else echo "hold-trace: no ECO database, so the ECO round is not traced"; fi
endif

# HB delay cells of each stage's database, and those that each stage added, by the name that the flow gives
# them (flow/hold_count.py)
HOLD_COUNT_STAGES ?= scan_stitch cts route_global route_detail eco eco_route eco2 eco2_route final
hold-count:
	openroad -python -no_splash -exit flow/hold_count.py $(FLOW_BUILD) $(HOLD_COUNT_STAGES)

# Hold slack at FF on the final database and its SPEF against the block's 8 ps hold margin (Plan, section
# Hold-buffer budget), in func and in shift, one session each (tests/check_hold_margin.tcl). MARGIN_DB and
# MARGIN_SPEF name another database and SPEF.
HOLD_MARGIN_PS ?= 8
MARGIN_DB ?= $(FLOW_BUILD)/final/$(DESIGN_TOP).odb
MARGIN_SPEF ?= $(FLOW_BUILD)/final/$(DESIGN_TOP).spef
MARGIN_DIR := $(FLOW_BUILD)/hold_margin
hold-margin:
	@mkdir -p $(MARGIN_DIR)
	@failed=0; for mode in func shift; do \
	  MARGIN_DB=$(MARGIN_DB) MARGIN_SPEF=$(MARGIN_SPEF) MARGIN_PS=$(HOLD_MARGIN_PS) SDC_FILE=constraints/$$mode.sdc \
	    MARGIN_REPORT=$(MARGIN_DIR)/$$mode.txt STAGE_DIR=$(MARGIN_DIR) openroad -exit -no_splash -threads 4 \
	    -log $(MARGIN_DIR)/$$mode.log tests/check_hold_margin.tcl > $(MARGIN_DIR)/$$mode.out 2>&1; \
	  status=$$?; line=$$(grep -E '^HOLD MARGIN (PASS|FAIL):' $(MARGIN_DIR)/$$mode.out | tail -1); \
	  if [ $$status -ne 0 ] || [ "$${line#HOLD MARGIN PASS:}" = "$$line" ]; then \
	    echo "$${line:-HOLD MARGIN FAIL: $$mode: the check ended with status $$status and no result (log in $(MARGIN_DIR)/$$mode.log)}"; \
	    failed=1; \
	  else echo "$$line"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "HOLD MARGIN CHECK FAILED"; exit 1; fi; echo "HOLD MARGIN CHECK PASSED"

# SIGN-OFF
# The full run takes hours and stays out of CI. Every step runs even when an earlier one fails, and the
# target fails at the end if any did.
signoff-full: gds
	signoff run signoff/ssbs.toml --out $(SIGNOFF_OUT)/full

# The deck checks a fifth of the die's windows per run. Four more draws run side by side, each in its own
# folder, and the windows that all five covered are counted.
DRC_SEEDS := 1 2 3 4
drc-draws: gds
	@mkdir -p $(SIGNOFF_OUT)
	@for seed in $(DRC_SEEDS); do \
	  signoff run signoff/ssbs.toml --only drc --seed $$seed -j 3 --out $(SIGNOFF_OUT)/drc-seed$$seed \
	    > $(SIGNOFF_OUT)/drc-seed$$seed.log 2>&1 & \
	done; wait
	$(PYTHON) flow/drc_windows.py build/ssbs/final/ssbs.gds $(SIGNOFF_OUT)/full \
	  $(foreach seed,$(DRC_SEEDS),$(SIGNOFF_OUT)/drc-seed$(seed))

signoff:
	@failed=""; \
	for step in gds views views-check signoff-full scan-shift reset-xcheck layout-check slvt-check hold-margin; do \
	  $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# CI
ci:
	$(MAKE) model-check
	$(MAKE) unit
	$(MAKE) signoff-function
	$(MAKE) place
	$(MAKE) signoff-early
	$(MAKE) floorplan-check
	tests/digest_selftest.sh place
