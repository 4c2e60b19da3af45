VIEWS_DIR := $(FLOW_BUILD)/views
VIEW_MODELS := ss_late ss_early ff_late ff_early
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.lef .sdc $(VIEW_MODELS:%=_%.lib) .v .spef)

.PHONY: views views-check

# HAND-OFF VIEWS
# The abstract with the constraints, and each timing model, are written in sessions of their own. Netlist
# and SPEF are the final stage's, copied. The read-back and the parent sessions at the end fail the rule,
# and .DELETE_ON_ERROR then removes every view, so that none is handed off unchecked.
$(FLOW_BUILD)/final/$(DESIGN_TOP).spef $(FLOW_BUILD)/final/$(DESIGN_TOP).v: $(FLOW_BUILD)/final/$(DESIGN_TOP).odb ;

$(VIEWS_DIR)/inputs.sha256: $(FLOW_BUILD)/final/$(DESIGN_TOP).odb $(FLOW_BUILD)/final/$(DESIGN_TOP).spef \
  $(FLOW_BUILD)/final/$(DESIGN_TOP).v flow/common.tcl flow/views.tcl flow/model_tables.tcl $(SDC_FILES) FORCE
	$(stamp)

$(VIEW_FILES) &: $(VIEWS_DIR)/inputs.sha256
	@for view in abstract $(VIEW_MODELS); do \
	  echo "views: $$view"; \
	  VIEW=$$view STAGE_DIR=$(VIEWS_DIR) openroad -exit -no_splash -threads 4 -log $(VIEWS_DIR)/$$view.log \
	    flow/views.tcl > /dev/null || { tail -n 20 $(VIEWS_DIR)/$$view.log; exit 1; }; \
	done
	cp $(FLOW_BUILD)/final/$(DESIGN_TOP).v $(FLOW_BUILD)/final/$(DESIGN_TOP).spef $(VIEWS_DIR)/
	@for view in check ss_pair ff_pair; do \
	  echo "views: $$view"; \
	  VIEW=$$view STAGE_DIR=$(VIEWS_DIR) openroad -exit -no_splash -threads 4 -log $(VIEWS_DIR)/$$view.log \
	    flow/views.tcl > /dev/null || { tail -n 20 $(VIEWS_DIR)/$$view.log; exit 1; }; \
	done

views: $(VIEW_FILES)

# MODEL CHECK
# Both timing models of a corner against the block's own timing there, in a session for each corner.
# Another model can be checked in place of any view, for example make views-check MODEL_ss_early=edited.lib.
MODEL_ss_late ?= $(VIEWS_DIR)/$(DESIGN_TOP)_ss_late.lib
MODEL_ss_early ?= $(VIEWS_DIR)/$(DESIGN_TOP)_ss_early.lib
MODEL_ff_late ?= $(VIEWS_DIR)/$(DESIGN_TOP)_ff_late.lib
MODEL_ff_early ?= $(VIEWS_DIR)/$(DESIGN_TOP)_ff_early.lib

views-check: $(VIEW_FILES)
	@failed=""; \
	for model in ss:$(MODEL_ss_late):$(MODEL_ss_early) ff:$(MODEL_ff_late):$(MODEL_ff_early); do \
	  IFS=: read corner late early <<< "$$model"; log=$(VIEWS_DIR)/$$corner.check.log; \
	  echo "views-check: $$late $$early"; \
	  CORNER=$$corner MODEL_LATE=$$late MODEL_EARLY=$$early STAGE_DIR=$(VIEWS_DIR) \
	    openroad -exit -no_splash -threads 4 -log $$log flow/liberty_check.tcl > /dev/null \
	    || { tail -n 20 $$log; failed="$$failed $$corner"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "views-check: failed at$$failed"; exit 1; fi
