# Synthesis (gatesyn), place and route (laypnr) and equivalence (eqcheck)
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOOKS := $(CURDIR)/tools/hooks

# A LANES other than the package's own builds from a copy of the package. A
# LAYOUT other than the release's builds in a folder of its own from its own
# design file and settings (Makefile). A VARIANT builds in a folder of its
# own: spares_staggered with the spare grid's odd rows offset by half its
# pitch (flow/bp_search.cfg), hold_buffers without the compact layout's hold
# cells (flow/bp_search_compact.cfg).
VARIANTS := spares_staggered hold_buffers
ifneq ($(VARIANT),)
ifeq ($(filter $(VARIANT),$(VARIANTS)),)
$(error VARIANT=$(VARIANT) is none of $(VARIANTS))
endif
endif
export VARIANT
export LAYOUT
BLOCK_DIR := build/bp_search$(if $(LAYOUT),_$(LAYOUT))$(if $(LANES),_lanes$(LANES))$(if $(VARIANT),_$(VARIANT))
SYNTH_DIR := $(BLOCK_DIR)/synth
FLOORPLAN_DIR := $(BLOCK_DIR)/floorplan
PLACE_DIR := $(BLOCK_DIR)/place
CTS_DIR := $(BLOCK_DIR)/cts
ROUTE_DIR := $(BLOCK_DIR)/route
RECOVER_DIR := $(BLOCK_DIR)/recover
ECO_DIR := $(BLOCK_DIR)/eco
EQUIV_DIR := $(BLOCK_DIR)/equiv

SYNTH_NETLIST := $(SYNTH_DIR)/bp_search.v
FLOORPLAN_DB := $(FLOORPLAN_DIR)/bp_search.odb
PLACE_DB := $(PLACE_DIR)/bp_search.odb
PLACE_DEF := $(PLACE_DIR)/bp_search.def
CTS_DB := $(CTS_DIR)/bp_search.odb
ROUTE_DB := $(ROUTE_DIR)/bp_search.odb
ROUTE_DEF := $(ROUTE_DIR)/bp_search.def
ROUTE_NETLIST := $(ROUTE_DIR)/bp_search.v
RECOVER_DB := $(RECOVER_DIR)/bp_search.odb
ECO_DB := $(ECO_DIR)/bp_search.odb
ECO_DEF := $(ECO_DIR)/bp_search.def
ECO_NETLIST := $(ECO_DIR)/bp_search.v
# the layout and netlist that the GDS, the views, the checks and the sign-off read
FINAL_DIR := $(ECO_DIR)
FINAL_DB := $(ECO_DB)
FINAL_DEF := $(ECO_DEF)
FINAL_NETLIST := $(ECO_NETLIST)
LAST_NETLIST := $(FINAL_NETLIST)
SHIFT_SDC := constraints/bp_search_shift.sdc
FUNC_SDC := constraints/bp_search_func.sdc

STAGE_SCRIPTS := flow/setup.tcl flow/report.tcl flow/settings.tcl flow/bp_search.cfg $(LAYOUT_CFG) $(FUNC_SDC) $(wildcard tools/hooks/*.tcl)

# $(call stamp,FILE,INPUTS): FILE lists the inputs' hashes and is rewritten
# only when one of them changes, so a stage reruns on content, not on dates.
define stamp
	@mkdir -p $(dir $1)
	@{ sha256sum $2; echo "$(LANES) $(VARIANT)$(if $(LAYOUT), $(LAYOUT))"; } > $1.new
	@cmp -s $1.new $1 && rm -f $1.new || mv $1.new $1
endef

# $(call run_stage,DIR,SCRIPT,VARIABLES)
define run_stage
	@echo "laypnr: $2 -> $1"
	@STAGE_DIR=$1 SDC=$(FUNC_SDC) $3 $(LAYPNR) -exit $2 > $1/log.txt 2>&1 \
		|| { tail -40 $1/log.txt; echo "laypnr failed in $2, log in $1/log.txt"; exit 1; }
endef

.PHONY: FORCE
FORCE:


# file list and macro definitions, from the layout's design file
$(SYNTH_DIR)/files.txt: FORCE
	@test -f $(DESIGN_JSON) || { echo "$(DESIGN_JSON) is missing: no file list to synthesize"; exit 1; }
	@mkdir -p $(@D)
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["files"]))' > $@.new
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)")).get("defines") or []))' > $(SYNTH_DIR)/defines.txt.new
	@if [ -n "$(LANES)" ]; then \
		sed -E 's/(localparam int LANES = )[0-9]+;/\1$(LANES);/' rtl/bp_search_pkg.sv > $(SYNTH_DIR)/bp_search_pkg.sv; \
		grep -q "LANES = $(LANES);" $(SYNTH_DIR)/bp_search_pkg.sv || { echo "LANES not found in the package"; exit 1; }; \
		sed -i 's|^rtl/bp_search_pkg.sv$$|$(SYNTH_DIR)/bp_search_pkg.sv|' $@.new; \
	fi
	@cmp -s $(SYNTH_DIR)/defines.txt.new $(SYNTH_DIR)/defines.txt && rm -f $(SYNTH_DIR)/defines.txt.new \
		|| mv $(SYNTH_DIR)/defines.txt.new $(SYNTH_DIR)/defines.txt
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

# synthesis
$(SYNTH_DIR)/inputs.sha: $(SYNTH_DIR)/files.txt FORCE
	$(call stamp,$@,$(SYNTH_DIR)/files.txt $(SYNTH_DIR)/defines.txt $$(cat $(SYNTH_DIR)/files.txt) tools/synth.tcl flow/settings.tcl flow/bp_search.cfg $(LAYOUT_CFG) $(FUNC_SDC))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@echo "gatesyn: $(SYNTH_DIR)"
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	@$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_DIR)/files.txt $(FUNC_SDC) > $(SYNTH_DIR)/log.txt 2>&1 \
		|| { tail -40 $(SYNTH_DIR)/log.txt; echo "gatesyn failed, log in $(SYNTH_DIR)/log.txt"; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/log.txt || true

# floorplan
$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$@,$(SYNTH_NETLIST) flow/floorplan.tcl flow/pins.tcl views/bp_search.lef flow/pdn.tcl flow/scan_swap.tcl $(STAGE_SCRIPTS))

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha
	$(call run_stage,$(FLOORPLAN_DIR),flow/floorplan.tcl,NETLIST=$(SYNTH_NETLIST))

# placement
$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DB) FORCE
	$(call stamp,$@,$(FLOORPLAN_DB) flow/place.tcl flow/regions.tcl flow/spares.tcl flow/scan_stitch.tcl flow/gate_places.tcl $(STAGE_SCRIPTS))

$(PLACE_DB) $(PLACE_DEF) $(PLACE_DIR)/bp_search.v: $(PLACE_DIR)/inputs.sha
	$(call run_stage,$(PLACE_DIR),flow/place.tcl,INPUT_DB=$(FLOORPLAN_DB))

# clock tree
$(CTS_DIR)/inputs.sha: $(PLACE_DB) FORCE
	$(call stamp,$@,$(PLACE_DB) flow/cts.tcl flow/scan_lockup.tcl flow/repair_record.tcl $(STAGE_SCRIPTS))

$(CTS_DB): $(CTS_DIR)/inputs.sha
	$(call run_stage,$(CTS_DIR),flow/cts.tcl,INPUT_DB=$(PLACE_DB))

# routing
$(ROUTE_DIR)/inputs.sha: $(CTS_DB) FORCE
	$(call stamp,$@,$(CTS_DB) flow/route.tcl $(STAGE_SCRIPTS))

$(ROUTE_DB) $(ROUTE_DEF) $(ROUTE_NETLIST): $(ROUTE_DIR)/inputs.sha
	$(call run_stage,$(ROUTE_DIR),flow/route.tcl,INPUT_DB=$(CTS_DB))

# leakage recovery on the routed database: the functional session swaps and
# writes the stage's outputs, then a scan shift session checks them
$(RECOVER_DIR)/inputs.sha: $(ROUTE_DB) FORCE
	$(call stamp,$@,$(ROUTE_DB) flow/vt_recover.tcl $(SHIFT_SDC) $(STAGE_SCRIPTS))

$(RECOVER_DB): $(RECOVER_DIR)/inputs.sha
	$(call run_stage,$(RECOVER_DIR),flow/vt_recover.tcl,INPUT_DB=$(ROUTE_DB))
	@echo "laypnr: flow/vt_recover.tcl (shift) -> $(RECOVER_DIR)"
	@STAGE_DIR=$(RECOVER_DIR) SDC=$(SHIFT_SDC) MODE=shift INPUT_DB=$(RECOVER_DB) $(LAYPNR) -exit flow/vt_recover.tcl \
		> $(RECOVER_DIR)/log_shift.txt 2>&1 \
		|| { tail -40 $(RECOVER_DIR)/log_shift.txt; echo "laypnr failed in flow/vt_recover.tcl, log in $(RECOVER_DIR)/log_shift.txt"; exit 1; }

# post-route ECO: scan shift first, then the functional mode, whose session
# writes the stage's database, DEF and netlist
$(ECO_DIR)/inputs.sha: $(RECOVER_DB) FORCE
	$(call stamp,$@,$(RECOVER_DB) flow/eco.tcl $(SHIFT_SDC) $(STAGE_SCRIPTS))

$(ECO_DB) $(ECO_DEF) $(ECO_NETLIST): $(ECO_DIR)/inputs.sha
	@rm -f $(ECO_DIR)/changes_*.txt
	@echo "laypnr: flow/eco.tcl (shift) -> $(ECO_DIR)"
	@STAGE_DIR=$(ECO_DIR) SDC=$(SHIFT_SDC) MODE=shift INPUT_DB=$(RECOVER_DB) $(LAYPNR) -exit flow/eco.tcl \
		> $(ECO_DIR)/log_shift.txt 2>&1 \
		|| { tail -40 $(ECO_DIR)/log_shift.txt; echo "laypnr failed in flow/eco.tcl, log in $(ECO_DIR)/log_shift.txt"; exit 1; }
	$(call run_stage,$(ECO_DIR),flow/eco.tcl,MODE=func INPUT_DB=$(ECO_DIR)/shift.odb)

# hand-off views, a session for each corner, from constraints without the
# port driver, which a timing model would count into every arc
VIEWS_SDC := $(BLOCK_DIR)/views_sdc/bp_search.sdc
VIEW_DIRS := $(foreach corner,ss tt ff,$(BLOCK_DIR)/views_$(corner))

$(VIEWS_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(BLOCK_DIR)/views_%/bp_search.lib: $(FINAL_DB) $(VIEWS_SDC) flow/views.tcl
	@mkdir -p $(@D)
	@echo "laypnr: flow/views.tcl -> $(@D)"
	@STAGE_DIR=$(@D) SDC=$(VIEWS_SDC) INPUT_DB=$(FINAL_DB) $(LAYPNR) -exit flow/views.tcl > $(@D)/log.txt 2>&1 \
		|| { tail -40 $(@D)/log.txt; echo "laypnr failed in flow/views.tcl, log in $(@D)/log.txt"; exit 1; }

VIEWS := $(addsuffix /bp_search.lib,$(VIEW_DIRS))

# equivalence of the flow's last netlist with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with its inputs one level down. The scan outputs are taken
# off both sides and scan_en is held low.
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(word 1,$(subst _, ,$(group)))_$(vt)_SS_nldm_$(word 2,$(subst _, ,$(group))).lib.gz)) \
	$(foreach vt,LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

$(EQUIV_DIR)/pass: $(LAST_NETLIST) $(SYNTH_NETLIST)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs/hints
	@cp -r $(SYNTH_DIR)/hints/. $(EQUIV_DIR)/inputs/hints/
	@$(GATESYN) ref --top bp_search $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		$$(awk 'NF { print "-D " $$0 }' $(SYNTH_DIR)/defines.txt) \
		-o $(EQUIV_DIR)/inputs/reference.v $$(cat $(SYNTH_DIR)/files.txt) > $(EQUIV_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@python3 tools/drop_port.py scan_out < $(LAST_NETLIST) > $(EQUIV_DIR)/inputs/netlist.v
	@python3 tools/eqcheck_job.py $(EQUIV_LIBS) > $(EQUIV_DIR)/job.yaml
	@cd $$(readlink -f $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml > log.txt 2>&1; \
		status=$$?; tail -5 log.txt; \
		if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved equal"; exit 1; fi
	@touch $@

# metal revision trial on the final layout: a change made from spare cells;
# build/bp_search/metal_eco holds its layout, never the release's
METAL_ECO_DIR := $(BLOCK_DIR)/metal_eco
METAL_ECO_CHANGE ?= eco/metal_trial.tcl

$(METAL_ECO_DIR)/inputs.sha: $(FINAL_DB) FORCE
	$(call stamp,$@,$(FINAL_DB) flow/metal_eco.tcl $(METAL_ECO_CHANGE) $(STAGE_SCRIPTS))

$(METAL_ECO_DIR)/bp_search.def: $(METAL_ECO_DIR)/inputs.sha
	$(call run_stage,$(METAL_ECO_DIR),flow/metal_eco.tcl,INPUT_DB=$(FINAL_DB) CHANGE=$(METAL_ECO_CHANGE))
