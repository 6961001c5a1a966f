# Release 1.1: byte and halfword AHB transfers, made as a functional ECO on
# release 1.0's routed database

ECO1_DIR := build/bp_search_eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/rtl.patch eco/tb.patch
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/bp_search.v
ECO1_EDIT_DIR := $(ECO1_DIR)/route
ECO1_EDITS := $(ECO1_EDIT_DIR)/edits.tcl
ECO1_EDIT_DB := $(ECO1_EDIT_DIR)/bp_search.odb
ECO1_FINAL_DB := $(ECO1_DIR)/eco/bp_search.odb
ECO1_FINAL_DEF := $(ECO1_DIR)/eco/bp_search.def
ECO1_FINAL_NETLIST := $(ECO1_DIR)/eco/bp_search.v
ECO1_CONFIG := signoff/bp_search_eco1.toml
ECO1_RTL := $(shell python3 -c 'import json; print(" ".join(f.replace("rtl/", "$(ECO1_SRC)/rtl/", 1) for f in json.load(open("design.json"))["files"]))')
ECO1_BENCH := $(ECO1_SRC)/tb/bp_search_tb.sv
# The lane mask pairs with the register index, so its flip-flops take the
# index's clock leaf, scan enable and chain.
ECO1_CLOCK_FROM := registers.phase_lanes\[*=registers.phase_index\[0\]$$_DFFE_PP_

.PHONY: eco1 eco1-sources eco1-bench eco1-equiv eco1-views eco1-own-checks eco1-signoff eco1-image eco1-report

eco1: $(ECO1_FINAL_DB) $(ECO1_DIR)/eco/eco_report.txt

eco1-sources: $(ECO1_SRC)/applied

# A make call for the ECO layout's views and checks (FLOW_RULES=none) takes the
# stage outputs as built.
ifneq ($(FLOW_RULES),none)

# patched copies of rtl/ and tb/, made again when a patch or a source changes
$(ECO1_SRC)/inputs.sha: FORCE
	$(call stamp,$@,$(ECO1_PATCHES) $$(ls rtl/*.sv tb/*.sv tb/models/*.sv))

$(ECO1_SRC)/applied: $(ECO1_SRC)/inputs.sha
	@rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb
	@cp -r rtl tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
		patch -s -p1 -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

$(ECO1_SYNTH_DIR)/files.txt: $(ECO1_SRC)/applied
	@mkdir -p $(@D)
	@echo $(ECO1_RTL) | tr ' ' '\n' > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

# the edits: changed registers' cones from the new netlist into the layout
$(ECO1_EDITS): $(ECO1_SYNTH_NETLIST) $(SYNTH_NETLIST) $(FINAL_DEF) $(PLACE_DIR)/scan_chains.txt scripts/eco_cones.py
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --old $(SYNTH_NETLIST) --new $(ECO1_SYNTH_NETLIST) --def $(FINAL_DEF) \
		--liberty $(EQUIV_LIBS) --chains $(PLACE_DIR)/scan_chains.txt --clock-from '$(ECO1_CLOCK_FROM)' \
		--tcl $@.new --report $(ECO1_EDIT_DIR)/cones.txt --chains-out $(ECO1_EDIT_DIR)/scan_chains.txt
	@mv $@.new $@

# what the ECO changed against release 1.0, by cell and by net
eco1-report: $(ECO1_DIR)/eco/eco_report.txt
$(ECO1_DIR)/eco/eco_report.txt: $(ECO1_FINAL_DEF) $(FINAL_DEF) scripts/eco_report.py
	python3 scripts/eco_report.py --start $(FINAL_DEF) --final $(ECO1_FINAL_DEF) --clock-prefix clknet -o $@

endif

# GDS, views, equivalence and own checks of the ECO layout, by the same rules
# as release 1.0's with the build folder of release 1.1
ECO1_MAKE = $(MAKE) --no-print-directory FLOW_RULES=none BLOCK_DIR=$(ECO1_DIR) PLACE_DIR=$(ECO1_EDIT_DIR) \
	FLOORPLAN_DIR=$(FLOORPLAN_DIR) CHECK_RTL="$(ECO1_RTL) $(sort $(wildcard tb/models/*.sv))" VIEW_DIR=views/release_1_1

eco1-gds: $(ECO1_FINAL_DB)
	$(ECO1_MAKE) gds
eco1-views: $(ECO1_FINAL_DB) eco1-gds
	$(ECO1_MAKE) views
eco1-views-commit: eco1-views
	$(ECO1_MAKE) views-commit
eco1-view-figures: eco1-views
	$(ECO1_MAKE) view-figures VIEW_FIGURES_FILE=doc/view_figures_1_1.rst VIEW_FIGURES_TARGET=eco1-view-figures \
		VIEW_FIGURES_RUN="eco1-1 layout"
eco1-equiv: $(ECO1_FINAL_DB)
	$(ECO1_MAKE) equiv
eco1-own-checks: $(ECO1_FINAL_DB) eco1-sources
	$(ECO1_MAKE) own-checks
# one own check on the layout as built, for the planted bad inputs of the
# release run
ECO1_OWN_CHECKS := $(addprefix eco1-,$(OWN_CHECKS))
.PHONY: $(ECO1_OWN_CHECKS)
$(ECO1_OWN_CHECKS): eco1-%:
	@$(ECO1_MAKE) $*
eco1-check-floorplan: $(ECO1_FINAL_DB)
	$(ECO1_MAKE) check-floorplan

# the testbench of release 1.1 on the patched RTL
ECO1_BENCH_RUNS := $(shell python3 -c 'import json, re; \
  runs = json.load(open("eco/design.json"))["bench"]["plusargs"]; \
  print(" ".join(re.search(r"\+test=(\S+)", r)[1] + ":" + (re.search(r"\+seed=(\d+)", r) or [0, "1"])[1] for r in runs))')
eco1-bench: eco1-sources
	$(MAKE) --no-print-directory bench SIM_DIR=build/bench_eco1 RTL_FILES="$(ECO1_RTL)" BENCH_FILES=$(ECO1_BENCH) \
		BENCH_RUNS="$(ECO1_BENCH_RUNS)"

# picture of the ECO layout, the added and changed cells marked
eco1-image: doc/layout_eco1.png
doc/layout_eco1.png: $(ECO1_DIR)/eco/eco_report.txt $(ECO1_FINAL_DEF) scripts/eco_picture.py
	@mkdir -p $(ECO1_DIR)/images
	python3 scripts/eco_picture.py --start $(FINAL_DEF) --final $(ECO1_FINAL_DEF) --report $(ECO1_DIR)/eco/eco_report.txt \
		--lef $(IMAGE_LEFS) --work $(ECO1_DIR)/images -o $@

# sign-off of release 1.1, and its own checks
eco1-signoff: eco1-views eco1-sources
	@status=0; signoff run $(ECO1_CONFIG) || status=1; $(MAKE) --no-print-directory eco1-own-checks || status=1; exit $$status

# the frozen comparison's except list, against the ECO report
.PHONY: eco1-except eco1-except-check
eco1-except: $(ECO1_DIR)/eco/eco_report.txt
	python3 scripts/eco_except.py --report $< --config $(ECO1_CONFIG) --write
eco1-except-check: $(ECO1_DIR)/eco/eco_report.txt
	python3 scripts/eco_except.py --report $< --config $(ECO1_CONFIG)

# what changed in the views for the integrator, from the committed copies
.PHONY: eco1-view-changes
eco1-view-changes: doc/view_changes_1_1.rst
doc/view_changes_1_1.rst: views/bp_search.lef views/release_1_1/bp_search.lef $(wildcard views/bp_search_*.lib) \
		$(wildcard views/release_1_1/bp_search_*.lib) scripts/view_compare.py
	python3 scripts/view_compare.py --lef views/bp_search.lef views/release_1_1/bp_search.lef \
		$(foreach corner,ss tt ff,--lib $(call upper,$(corner)) views/bp_search_$(corner).lib views/release_1_1/bp_search_$(corner).lib) \
		--target eco1-view-changes -o $@
