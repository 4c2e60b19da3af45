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
	signoff run signoff/ssbs_eco1.toml --only lock,design,bench,coverage,mutants -D eco_dir=$(ECO1_DIR) --out $(ECO1_OUT)/function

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
