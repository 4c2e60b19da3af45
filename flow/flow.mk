FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/ssbs
FLOW_STAGES := synth floorplan pins tapcell pdn scan_swap place repair detail_place scan_stitch cts route_global \
  route_detail eco eco_route eco2 eco2_route final

design_field = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')
DESIGN_TOP := $(call design_field,d["top"])
RTL_FILES := $(call design_field," ".join(d["files"]))
CLOCK_PERIOD_PS := $(call design_field,round(1000 * d["clocks"][0]["target_ns"], 3))
FUNC_SDC := constraints/func.sdc
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/common.sdc

export FLOW_HOME DESIGN_TOP RTL_FILES CLOCK_PERIOD_PS

# A detailed-routing session takes up to 28 GB at eight threads. Builds on one machine take turns at them
# through a lock file, so that two builds side by side do not run out of memory. ROUTE_LOCK= routes without it.
ROUTE_LOCK ?= /tmp/ssbs-route.lock
route_turn = $(if $(ROUTE_LOCK),flock $(ROUTE_LOCK))
export BUILD_DIR := $(FLOW_BUILD)
export SDC_FILE := $(FUNC_SDC)

.PHONY: $(FLOW_STAGES) gds flow-clean FORCE
.DELETE_ON_ERROR:

# A stage runs again only when the content of its inputs changes. Each stage keeps a list of their hashes,
# which is rewritten only when one differs, and its outputs depend on that list.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(FLOW_BUILD)/synth/inputs.sha256: design.json $(RTL_FILES) flow/synth.tcl flow/dff_map.v FORCE
	$(stamp)

$(FLOW_BUILD)/synth/$(DESIGN_TOP).v: $(FLOW_BUILD)/synth/inputs.sha256
	STAGE_DIR=$(@D) yosys -q -l $(@D)/log.txt -c flow/synth.tcl

synth: $(FLOW_BUILD)/synth/$(DESIGN_TOP).v

# PHYSICAL STAGES
# Each reads the database of the stage before it and writes its own.
define physical_stage
$(FLOW_BUILD)/$(1)/inputs.sha256: $(2) flow/common.tcl flow/$(1).tcl $(3) $(SDC_FILES) FORCE
	$$(stamp)

$(FLOW_BUILD)/$(1)/$(DESIGN_TOP).odb: $(FLOW_BUILD)/$(1)/inputs.sha256
	STAGE_DIR=$$(@D) $(if $(filter route_detail,$(1)),$$(route_turn)) openroad -exit -no_splash -threads 8 \
	  -log $$(@D)/log.txt flow/$(1).tcl > /dev/null

$(1): $(FLOW_BUILD)/$(1)/$(DESIGN_TOP).odb
endef

$(eval $(call physical_stage,floorplan,$(FLOW_BUILD)/synth/$(DESIGN_TOP).v,flow/macros.tcl))
$(eval $(call physical_stage,pins,$(FLOW_BUILD)/floorplan/$(DESIGN_TOP).odb))
$(eval $(call physical_stage,tapcell,$(FLOW_BUILD)/pins/$(DESIGN_TOP).odb))
$(eval $(call physical_stage,pdn,$(FLOW_BUILD)/tapcell/$(DESIGN_TOP).odb))
$(eval $(call physical_stage,scan_swap,$(FLOW_BUILD)/pdn/$(DESIGN_TOP).odb))
$(eval $(call physical_stage,place,$(FLOW_BUILD)/scan_swap/$(DESIGN_TOP).odb))
$(eval $(call physical_stage,repair,$(FLOW_BUILD)/place/$(DESIGN_TOP).odb))
$(eval $(call physical_stage,detail_place,$(FLOW_BUILD)/repair/$(DESIGN_TOP).odb,flow/mirror_cells.tcl flow/mirror.tcl))
$(eval $(call physical_stage,scan_stitch,$(FLOW_BUILD)/detail_place/$(DESIGN_TOP).odb,flow/mirror_cells.tcl flow/mirror.tcl))
$(eval $(call physical_stage,cts,$(FLOW_BUILD)/scan_stitch/$(DESIGN_TOP).odb,flow/mirror_cells.tcl flow/mirror.tcl))
$(eval $(call physical_stage,route_global,$(FLOW_BUILD)/cts/$(DESIGN_TOP).odb))
$(eval $(call physical_stage,route_detail,$(FLOW_BUILD)/route_global/$(DESIGN_TOP).odb))
# The ECO stage runs in two sessions (flow/eco.tcl says why).
$(FLOW_BUILD)/eco/inputs.sha256: $(FLOW_BUILD)/route_detail/$(DESIGN_TOP).odb flow/common.tcl flow/eco.tcl $(SDC_FILES) FORCE
	$(stamp)

$(FLOW_BUILD)/eco/$(DESIGN_TOP).odb: $(FLOW_BUILD)/eco/inputs.sha256
	ECO_PHASE=extract STAGE_DIR=$(@D) openroad -exit -no_splash -threads 8 -log $(@D)/extract.log flow/eco.tcl > /dev/null
	ECO_PHASE=repair STAGE_DIR=$(@D) openroad -exit -no_splash -threads 8 -log $(@D)/log.txt flow/eco.tcl > /dev/null

eco: $(FLOW_BUILD)/eco/$(DESIGN_TOP).odb
# The ECO route runs over the kept wires. When the router stops there on a pin without access point
# (DRT-1231), flow/eco_route.tcl writes the pin to access_error.txt and a second session routes the whole
# block again; the first session's log stays in log.txt.
$(FLOW_BUILD)/eco_route/inputs.sha256: $(FLOW_BUILD)/eco/$(DESIGN_TOP).odb flow/common.tcl flow/eco_route.tcl \
  $(SDC_FILES) FORCE
	$(stamp)

$(FLOW_BUILD)/eco_route/$(DESIGN_TOP).odb: $(FLOW_BUILD)/eco_route/inputs.sha256
	rm -f $(@D)/access_error.txt $(@D)/full.log
	STAGE_DIR=$(@D) $(route_turn) openroad -exit -no_splash -threads 12 -log $(@D)/log.txt flow/eco_route.tcl \
	  > /dev/null || { test -s $(@D)/access_error.txt && ECO_ROUTE=full STAGE_DIR=$(@D) $(route_turn) openroad -exit \
	  -no_splash -threads 12 -log $(@D)/full.log flow/eco_route.tcl > /dev/null; }

eco_route: $(FLOW_BUILD)/eco_route/$(DESIGN_TOP).odb

# SECOND ECO ROUND
# The ECO route moves wires of nets that the round did not touch: in the release 1.1 build the input net
# of a pass-through stage fell from 14.1 to 9.1 fF, and a hold path that the round had left at +8.8 ps came
# out at 0.0 ps once the routed block was extracted. A second round, extracted after the first round's
# route, repairs what that route moved, with the same scripts and a 1 ps guard on the hold margin against
# its own route (flow/eco.tcl), and gives the input-port hold paths a guard band against the next route
# (flow/eco_port_guard.tcl). Its scripts are flow/eco.tcl and
# flow/eco_route.tcl with only the stage that they load changed and the guard added, written into the stage
# folders, so that the first round's scripts and databases stay as they are.
$(FLOW_BUILD)/eco2/inputs.sha256: $(FLOW_BUILD)/eco_route/$(DESIGN_TOP).odb flow/common.tcl flow/eco.tcl \
  flow/eco_port_guard.tcl $(SDC_FILES) FORCE
	$(stamp)

$(FLOW_BUILD)/eco2/$(DESIGN_TOP).odb: $(FLOW_BUILD)/eco2/inputs.sha256
	sed -e 's/^load_stage route_detail$$/load_stage eco_route/' \
	  -e 's/^\(  repair_timing -hold .*\)$$/\1\n  source flow\/eco_port_guard.tcl/' flow/eco.tcl > $(@D)/eco.tcl
	grep -q '^load_stage eco_route$$' $(@D)/eco.tcl
	grep -q '^  source flow/eco_port_guard.tcl$$' $(@D)/eco.tcl
	ECO_PHASE=extract STAGE_DIR=$(@D) openroad -exit -no_splash -threads 8 -log $(@D)/extract.log $(@D)/eco.tcl > /dev/null
	ECO_PHASE=repair STAGE_DIR=$(@D) openroad -exit -no_splash -threads 8 -log $(@D)/log.txt $(@D)/eco.tcl > /dev/null

eco2: $(FLOW_BUILD)/eco2/$(DESIGN_TOP).odb

$(FLOW_BUILD)/eco2_route/inputs.sha256: $(FLOW_BUILD)/eco2/$(DESIGN_TOP).odb flow/common.tcl flow/eco_route.tcl \
  $(SDC_FILES) FORCE
	$(stamp)

$(FLOW_BUILD)/eco2_route/$(DESIGN_TOP).odb: $(FLOW_BUILD)/eco2_route/inputs.sha256
	rm -f $(@D)/access_error.txt $(@D)/full.log
	sed 's/^load_stage eco$$/load_stage eco2/' flow/eco_route.tcl > $(@D)/eco_route.tcl
	grep -q '^load_stage eco2$$' $(@D)/eco_route.tcl
	STAGE_DIR=$(@D) $(route_turn) openroad -exit -no_splash -threads 12 -log $(@D)/log.txt $(@D)/eco_route.tcl \
	  > /dev/null || { test -s $(@D)/access_error.txt && ECO_ROUTE=full STAGE_DIR=$(@D) $(route_turn) openroad -exit \
	  -no_splash -threads 12 -log $(@D)/full.log $(@D)/eco_route.tcl > /dev/null; }

eco2_route: $(FLOW_BUILD)/eco2_route/$(DESIGN_TOP).odb
$(eval $(call physical_stage,final,$(FLOW_BUILD)/eco2_route/$(DESIGN_TOP).odb))

# GDS
# Streamed by KLayout from the final DEF, with the kit's cell layouts merged in.
$(FLOW_BUILD)/gds/inputs.sha256: $(FLOW_BUILD)/final/$(DESIGN_TOP).odb flow/gds.py FORCE
	$(stamp)

$(FLOW_BUILD)/final/$(DESIGN_TOP).gds: $(FLOW_BUILD)/gds/inputs.sha256
	klayout -b -r flow/gds.py -rd def_file=$(FLOW_BUILD)/final/$(DESIGN_TOP).def -rd gds_file=$@ \
	  -rd top=$(DESIGN_TOP) > $(FLOW_BUILD)/gds/log.txt 2>&1 || (cat $(FLOW_BUILD)/gds/log.txt; rm -f $@; exit 1)

gds: $(FLOW_BUILD)/final/$(DESIGN_TOP).gds

flow-clean:
	rm -rf $(addprefix $(FLOW_BUILD)/,$(FLOW_STAGES) gds)

# STAGE DIGESTS
# make stage-digests writes digest.txt beside each stage database that the build holds, and rewrites it when
# the database is newer (flow/stage_digest.py). make digest-compare OTHER=<other build>/ssbs compares this
# build with another, stage by stage, and fails on any stage that differs or that either build lacks
# (flow/digest_compare.py). DIGEST_STAGES narrows the list.
DIGEST_STAGES ?= $(FLOW_STAGES)
.PHONY: stage-digests digest-compare
stage-digests:
	@for stage in $(filter-out synth,$(DIGEST_STAGES)); do \
	  db=$(FLOW_BUILD)/$$stage/$(DESIGN_TOP).odb; digest=$(FLOW_BUILD)/$$stage/digest.txt; \
	  test -f $$db || continue; \
	  test -f $$digest -a ! $$db -nt $$digest -a ! flow/stage_digest.py -nt $$digest && continue; \
	  echo "stage-digests: $$stage"; \
	  openroad -python -no_splash -exit flow/stage_digest.py $$db $$digest > /dev/null || { rm -f $$digest; exit 1; }; \
	done

digest-compare:
	@test -n "$(OTHER)" || { echo "digest-compare: name the other build, OTHER=<build>/ssbs"; exit 1; }
	DESIGN_TOP=$(DESIGN_TOP) $(PYTHON) flow/digest_compare.py $(FLOW_BUILD) $(OTHER) $(DIGEST_STAGES)
