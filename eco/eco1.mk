# RELEASE 1.2: ERROR INTERRUPT AS AN ECO
# The frozen design's RTL, constraints, bench and stage scripts stay as they are. The ECO's RTL and test
# changes are patches in eco/, applied in name order to a copy of rtl/, tb/, model/ and design.json.
ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_OUT ?= $(SIGNOFF_OUT)/eco1

.PHONY: eco1-src eco1-function eco1-synth

# PATCHED COPY
$(ECO1_SRC)/inputs.sha256: design.json $(RTL_FILES) $(wildcard tb/*.sv tb/*.sh tb/models/*.sv model/*.py) \
  $(ECO1_PATCHES) eco/design_copy.py FORCE
	$(stamp)

$(ECO1_SRC)/design.json: $(ECO1_SRC)/inputs.sha256
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model $@
	cp -r rtl tb model design.json $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -d $(ECO1_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- -s < $$patch \
	    || { rm -f $@; exit 1; }; \
	done
	$(PYTHON) eco/design_copy.py $(ECO1_SRC)

eco1-src: $(ECO1_SRC)/design.json

# FUNCTION
eco1-function: $(ECO1_SRC)/design.json
	signoff run eco/ssbs_eco1.toml --only lock,design,bench,coverage,mutants -D eco_dir=$(ECO1_DIR) --out $(ECO1_OUT)/function

# RESYNTHESIS
# The patched RTL through the frozen synthesis script, for the equivalence check of the ECO netlist.
ECO1_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))')

$(ECO1_DIR)/synth/inputs.sha256: $(ECO1_SRC)/design.json flow/synth.tcl flow/dff_map.v FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(ECO1_RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_DIR)/synth/$(DESIGN_TOP).v: $(ECO1_DIR)/synth/inputs.sha256
	RTL_FILES="$(ECO1_RTL_FILES)" STAGE_DIR=$(@D) yosys -q -l $(@D)/log.txt -c flow/synth.tcl

eco1-synth: $(ECO1_DIR)/synth/$(DESIGN_TOP).v

# BASE CHECK
# The ECO starts only on the signed-off base: the frozen design's own sign-off passed on this build, its
# views equal the committed ones, and each stage's digest equals the one committed from release 1.1.1's
# release build (eco/base_digest.tsv, written by make eco1-base-digest on that build).
ECO1_BASE_STAGES := synth $(filter-out synth,$(FLOW_STAGES))
ECO1_BASE_REPORT ?= $(SIGNOFF_OUT)/full/report.json

.PHONY: eco1-base-digest eco1-base-check
eco1-base-digest: stage-digests
	$(PYTHON) eco/base_digest.py write $(FLOW_BUILD) eco/base_digest.tsv $(ECO1_BASE_STAGES)

$(ECO1_DIR)/base/check.txt: $(FLOW_BUILD)/final/$(DESIGN_TOP).odb eco/base_digest.tsv eco/base_digest.py FORCE
	@mkdir -p $(@D)
	@rm -f $@
	$(MAKE) stage-digests
	$(PYTHON) eco/base_digest.py check $(FLOW_BUILD) eco/base_digest.tsv > $@.new || { cat $@.new; exit 1; }
	@$(PYTHON) -c 'import json, sys; verdict = json.load(open(sys.argv[1]))["verdict"]; \
	  print(f"frozen design sign-off: {verdict}"); sys.exit(verdict != "PASS")' $(ECO1_BASE_REPORT) >> $@.new \
	  || { cat $@.new; echo "eco1-base-check: the frozen design's sign-off ($(ECO1_BASE_REPORT)) did not pass"; exit 1; }
	@for view in views/$(DESIGN_TOP).lef $(VIEW_MODELS:%=views/$(DESIGN_TOP)_%.lib); do \
	  cmp -s $$view $(VIEWS_DIR)/$$(basename $$view) || { cat $@.new; echo "eco1-base-check: $$view differs from the build's"; exit 1; }; \
	  echo "$$view equal" >> $@.new; \
	done
	mv $@.new $@
	@cat $@

eco1-base-check: $(ECO1_DIR)/base/check.txt

# PATCH
# The new registers and gates on the frozen final database, placed beside the register block's cells and
# stitched into two scan chains. Only the nets whose pins changed lose their wires (touched.txt).
$(ECO1_DIR)/patch/inputs.sha256: $(FLOW_BUILD)/final/$(DESIGN_TOP).odb $(FLOW_BUILD)/final/$(DESIGN_TOP).spef \
  $(FLOW_BUILD)/scan_stitch/scan_chains.txt $(ECO1_DIR)/base/check.txt flow/common.tcl eco/patch.tcl \
  eco/patch_procs.tcl eco/patch_timing.tcl eco/patch_clear.py eco/wire_check.py $(SDC_FILES) FORCE
	$(stamp)

$(ECO1_DIR)/patch/$(DESIGN_TOP).odb: $(ECO1_DIR)/patch/inputs.sha256
	STAGE_DIR=$(@D) openroad -exit -no_splash -threads 4 -log $(@D)/log.txt eco/patch.tcl > /dev/null
	openroad -python -no_splash -exit eco/patch_clear.py $(FLOW_BUILD)/final/$(DESIGN_TOP).odb $@ \
	  $(@D)/touched.txt > $(@D)/clear.txt || { cat $(@D)/clear.txt; rm -f $@; exit 1; }
	@tail -n 1 $(@D)/clear.txt

.PHONY: eco1-patch
eco1-patch: $(ECO1_DIR)/patch/$(DESIGN_TOP).odb
$(ECO1_DIR)/patch/endpoints.txt $(ECO1_DIR)/patch/scan_chains.txt: $(ECO1_DIR)/patch/$(DESIGN_TOP).odb ;

# ROUTE
# Only the touched nets are routed. Every other net's wires are held as FIXED, so that the router cannot rip
# them up (eco/route.tcl says why). A second round on the extracted routed design repairs any new path that
# the route left below 8 ps of hold, and its nets are routed the same way.
$(ECO1_DIR)/route/inputs.sha256: $(ECO1_DIR)/patch/$(DESIGN_TOP).odb flow/common.tcl eco/route.tcl $(SDC_FILES) FORCE
	$(stamp)

$(ECO1_DIR)/route/$(DESIGN_TOP).odb: $(ECO1_DIR)/route/inputs.sha256
	ECO_PATCH_DIR=$(ECO1_DIR)/patch STAGE_DIR=$(@D) $(route_turn) openroad -exit -no_splash -threads 8 \
	  -log $(@D)/log.txt eco/route.tcl > /dev/null

$(ECO1_DIR)/round2/inputs.sha256: $(ECO1_DIR)/route/$(DESIGN_TOP).odb $(ECO1_DIR)/patch/endpoints.txt \
  flow/common.tcl eco/round2.tcl eco/patch_procs.tcl $(SDC_FILES) FORCE
	$(stamp)

$(ECO1_DIR)/round2/$(DESIGN_TOP).odb: $(ECO1_DIR)/round2/inputs.sha256
	ECO_PHASE=extract ECO_ROUTED_DB=$(ECO1_DIR)/route/$(DESIGN_TOP).odb STAGE_DIR=$(@D) openroad -exit -no_splash \
	  -threads 4 -log $(@D)/extract.log eco/round2.tcl > /dev/null
	ECO_PHASE=repair ECO_ROUTED_DB=$(ECO1_DIR)/route/$(DESIGN_TOP).odb ECO_ENDPOINTS=$(ECO1_DIR)/patch/endpoints.txt \
	  STAGE_DIR=$(@D) openroad -exit -no_splash -threads 4 -log $(@D)/log.txt eco/round2.tcl > /dev/null

# With nothing touched in the second round the routed database passes on as it is.
$(ECO1_DIR)/route2/inputs.sha256: $(ECO1_DIR)/round2/$(DESIGN_TOP).odb flow/common.tcl eco/route.tcl $(SDC_FILES) FORCE
	$(stamp)

$(ECO1_DIR)/route2/$(DESIGN_TOP).odb: $(ECO1_DIR)/route2/inputs.sha256
	@mkdir -p $(@D)
	if grep -q . $(ECO1_DIR)/round2/touched.txt; then \
	  ECO_PATCH_DIR=$(ECO1_DIR)/round2 STAGE_DIR=$(@D) $(route_turn) openroad -exit -no_splash -threads 8 \
	    -log $(@D)/log.txt eco/route.tcl > /dev/null; \
	else \
	  cp $(ECO1_DIR)/round2/$(DESIGN_TOP).odb $@; : > $(@D)/touched.txt; \
	  printf 'ECO route\n\nnothing to route after the second round\n' > $(@D)/report.txt; \
	fi

.PHONY: eco1-route eco1-round2 eco1-wires
eco1-route: $(ECO1_DIR)/route2/$(DESIGN_TOP).odb

# Every signal net outside the touched lists keeps its wires exactly as in the frozen final database.
eco1-wires: $(ECO1_DIR)/route2/$(DESIGN_TOP).odb
	cat $(ECO1_DIR)/route/touched.txt $(ECO1_DIR)/route2/touched.txt | sort -u > $(ECO1_DIR)/touched.txt
	openroad -python -no_splash -exit eco/wire_check.py $(FLOW_BUILD)/final/$(DESIGN_TOP).odb $< \
	  $(ECO1_DIR)/touched.txt > $(ECO1_DIR)/wires.txt; status=$$?; cat $(ECO1_DIR)/wires.txt; exit $$status

# FINAL
# ECO1_ROUTED names the routed database that the final stage reads (the last ECO route).
ECO1_ROUTED ?= $(ECO1_DIR)/route2/$(DESIGN_TOP).odb

$(ECO1_DIR)/final/inputs.sha256: $(ECO1_ROUTED) flow/common.tcl eco/final.tcl $(SDC_FILES) FORCE
	$(stamp)

$(ECO1_DIR)/final/$(DESIGN_TOP).odb: $(ECO1_DIR)/final/inputs.sha256
	ECO_ROUTED_DB=$(ECO1_ROUTED) BUILD_DIR=$(ECO1_DIR) STAGE_DIR=$(@D) openroad -exit -no_splash -threads 4 \
	  -log $(@D)/log.txt eco/final.tcl > /dev/null

$(ECO1_DIR)/final/$(DESIGN_TOP).def $(ECO1_DIR)/final/$(DESIGN_TOP).v $(ECO1_DIR)/final/$(DESIGN_TOP).spef: \
  $(ECO1_DIR)/final/$(DESIGN_TOP).odb ;

$(ECO1_DIR)/gds/inputs.sha256: $(ECO1_DIR)/final/$(DESIGN_TOP).odb flow/gds.py FORCE
	$(stamp)

$(ECO1_DIR)/final/$(DESIGN_TOP).gds: $(ECO1_DIR)/gds/inputs.sha256
	klayout -b -r flow/gds.py -rd def_file=$(ECO1_DIR)/final/$(DESIGN_TOP).def -rd gds_file=$@ \
	  -rd top=$(DESIGN_TOP) > $(ECO1_DIR)/gds/log.txt 2>&1 || (cat $(ECO1_DIR)/gds/log.txt; rm -f $@; exit 1)

.PHONY: eco1-final eco1-gds eco1-views eco1-views-check eco1-signoff eco1-scan-shift
eco1-final: $(ECO1_DIR)/final/$(DESIGN_TOP).odb
eco1-gds: $(ECO1_DIR)/final/$(DESIGN_TOP).gds

# VIEWS
# The frozen design's view scripts on the ECO's final database, committed in views/eco1.
ECO1_VIEWS := $(ECO1_DIR)/views
ECO1_VIEW_FILES := $(addprefix $(ECO1_VIEWS)/$(DESIGN_TOP),.lef .sdc $(VIEW_MODELS:%=_%.lib) .v .spef)

$(ECO1_VIEWS)/inputs.sha256: $(ECO1_DIR)/final/$(DESIGN_TOP).odb $(ECO1_DIR)/final/$(DESIGN_TOP).spef \
  $(ECO1_DIR)/final/$(DESIGN_TOP).v flow/common.tcl flow/views.tcl flow/model_tables.tcl $(SDC_FILES) FORCE
	$(stamp)

$(ECO1_VIEW_FILES) &: $(ECO1_VIEWS)/inputs.sha256
	@for view in abstract $(VIEW_MODELS); do \
	  echo "eco1-views: $$view"; \
	  VIEW=$$view BUILD_DIR=$(ECO1_DIR) STAGE_DIR=$(ECO1_VIEWS) openroad -exit -no_splash -threads 4 \
	    -log $(ECO1_VIEWS)/$$view.log flow/views.tcl > /dev/null || { tail -n 20 $(ECO1_VIEWS)/$$view.log; exit 1; }; \
	done
	cp $(ECO1_DIR)/final/$(DESIGN_TOP).v $(ECO1_DIR)/final/$(DESIGN_TOP).spef $(ECO1_VIEWS)/
	@for view in check ss_pair ff_pair; do \
	  echo "eco1-views: $$view"; \
	  VIEW=$$view BUILD_DIR=$(ECO1_DIR) STAGE_DIR=$(ECO1_VIEWS) openroad -exit -no_splash -threads 4 \
	    -log $(ECO1_VIEWS)/$$view.log flow/views.tcl > /dev/null || { tail -n 20 $(ECO1_VIEWS)/$$view.log; exit 1; }; \
	done

eco1-views: $(ECO1_VIEW_FILES)

eco1-views-check: $(ECO1_VIEW_FILES)
	@failed=""; \
	for corner in ss ff; do \
	  log=$(ECO1_VIEWS)/$$corner.check.log; \
	  echo "eco1-views-check: $$corner"; \
	  CORNER=$$corner MODEL_LATE=$(ECO1_VIEWS)/$(DESIGN_TOP)_$${corner}_late.lib \
	    MODEL_EARLY=$(ECO1_VIEWS)/$(DESIGN_TOP)_$${corner}_early.lib BUILD_DIR=$(ECO1_DIR) STAGE_DIR=$(ECO1_VIEWS) \
	    openroad -exit -no_splash -threads 4 -log $$log flow/liberty_check.tcl > /dev/null \
	    || { tail -n 20 $$log; failed="$$failed $$corner"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "eco1-views-check: failed at$$failed"; exit 1; fi

# SIGN-OFF
eco1-signoff: $(ECO1_DIR)/final/$(DESIGN_TOP).gds $(ECO1_DIR)/synth/$(DESIGN_TOP).v
	signoff run eco/ssbs_eco1.toml --out $(ECO1_OUT)/full

eco1-scan-shift: $(ECO1_DIR)/final/$(DESIGN_TOP).odb
	OUT=$(ECO1_DIR)/scan tests/scan_shift.sh $(ECO1_DIR)/final/$(DESIGN_TOP).odb $(ECO1_DIR)/patch/scan_chains.txt

# BOUNDARY
# The frozen design's boundary report on the ECO's final database, against the base's: every figure but the
# interrupt's within 0.5 ps.
.PHONY: eco1-boundary-report
eco1-boundary-report: $(ECO1_DIR)/final/$(DESIGN_TOP).odb boundary-report
	@mkdir -p $(ECO1_DIR)/boundary
	@for corner in ss ff; do \
	  CORNER=$$corner BUILD_DIR=$(ECO1_DIR) STAGE_DIR=$(ECO1_DIR)/boundary openroad -exit -no_splash -threads 2 \
	    -log $(ECO1_DIR)/boundary/$$corner.log flow/boundary_report.tcl > /dev/null || exit 1; \
	done
	$(PYTHON) eco/boundary_compare.py $(FLOW_BUILD)/boundary $(ECO1_DIR)/boundary | tee $(ECO1_DIR)/boundary/compare.txt; \
	  exit $${PIPESTATUS[0]}

# DRC DRAWS
# The sign-off deck draws a fifth of the windows by seed. Further seeds run, four at a time, until every
# window that holds a new or resized cell or a wire of a touched net has been drawn, or 24 draws in all
# with the sign-off run's own. eco/drc_cover.py lists the windows and any not drawn. A seed whose report is
# newer than the GDS is not drawn again.
ECO1_DRC_TARGETS := $(ECO1_DIR)/drc/targets.txt

.PHONY: eco1-drc-draws
eco1-drc-draws: $(ECO1_DIR)/final/$(DESIGN_TOP).gds
	@mkdir -p $(ECO1_DIR)/drc
	openroad -python -no_splash -exit eco/drc_targets.py $(FLOW_BUILD)/final/$(DESIGN_TOP).odb \
	  $(ECO1_DIR)/final/$(DESIGN_TOP).odb $(ECO1_DIR)/touched.txt $(ECO1_DRC_TARGETS)
	@test -f $(ECO1_OUT)/full/report.json || { echo "eco1-drc-draws: run make eco1-signoff first"; exit 1; }
	@draws="$(ECO1_OUT)/full"; seed=0; \
	while ! $(PYTHON) eco/drc_cover.py $(ECO1_DIR)/final/$(DESIGN_TOP).gds $(ECO1_DRC_TARGETS) $$draws \
	    > $(ECO1_DIR)/drc/cover.txt; do \
	  if [ $$seed -ge 23 ] || grep -q '^.*: fail' $(ECO1_DIR)/drc/cover.txt; then break; fi; \
	  batch=""; \
	  for slot in 1 2 3 4; do \
	    if [ $$seed -lt 23 ]; then seed=$$((seed + 1)); batch="$$batch $$seed"; fi; \
	  done; \
	  echo "eco1-drc-draws: seeds$$batch"; \
	  for draw in $$batch; do \
	    if [ $(ECO1_OUT)/drc-seed$$draw/report.json -nt $(ECO1_DIR)/final/$(DESIGN_TOP).gds ]; then \
	      echo "eco1-drc-draws: seed $$draw drawn on this GDS already"; continue; fi; \
	    signoff run eco/ssbs_eco1.toml --only drc --seed $$draw -j 3 --out $(ECO1_OUT)/drc-seed$$draw \
	      > $(ECO1_OUT)/drc-seed$$draw.log 2>&1 & \
	  done; \
	  wait; \
	  for draw in $$batch; do draws="$$draws $(ECO1_OUT)/drc-seed$$draw"; done; \
	done; \
	cat $(ECO1_DIR)/drc/cover.txt; \
	$(PYTHON) eco/drc_cover.py $(ECO1_DIR)/final/$(DESIGN_TOP).gds $(ECO1_DRC_TARGETS) $$draws > /dev/null

# FOUR-STATE RESET
# The frozen design's reset simulation with the patched register file.
.PHONY: eco1-reset-xcheck
eco1-reset-xcheck: $(ECO1_SRC)/design.json
	OUT=$(ECO1_DIR)/xcheck tests/reset_xcheck.sh $(ECO1_SRC)/rtl
