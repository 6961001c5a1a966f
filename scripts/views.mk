# Hand-off views: the folder that goes to chip integration, and the committed copies

HANDOFF_DIR := $(BLOCK_DIR)/views
CORNERS := ss tt ff
# Scan shift is the same at both grades, so the 1.45 GHz grade adds its
# functional mode alone (fast_func), with clk_core at 689.7 ps.
MODES := func shift fast_func
MODE_SDC_func := $(FUNC_SDC)
MODE_SDC_shift := $(SHIFT_SDC)
MODE_SDC_fast_func := $(FUNC_SDC)
MODE_ENV_func := CORE_PERIOD=740.7
MODE_ENV_fast_func := CORE_PERIOD=689.7
MODE_TITLE_func := func (1.35 GHz)
MODE_TITLE_fast_func := func (1.45 GHz)
upper = $(shell echo $1 | tr a-z A-Z)

HANDOFF_LIBS := $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/bp_search_$(corner).lib)
HANDOFF_SDCS := $(foreach corner,$(CORNERS),$(foreach mode,$(MODES),$(HANDOFF_DIR)/bp_search_$(mode)_$(corner).sdc))
HANDOFF_CHECKS := $(foreach corner,$(CORNERS),$(foreach mode,$(MODES),$(HANDOFF_DIR)/check/$(mode)_$(corner).txt))
HANDOFF_FILES := $(HANDOFF_DIR)/bp_search.gds $(HANDOFF_DIR)/bp_search.lef $(HANDOFF_LIBS) \
	$(HANDOFF_DIR)/bp_search.v $(HANDOFF_DIR)/bp_search.spef $(HANDOFF_SDCS) \
	$(HANDOFF_DIR)/bp_search_spares.csv $(HANDOFF_DIR)/bp_search_scan_chains.tsv

# committed copies, compared with the built ones at every sign-off run
COMMITTED_VIEWS := views/bp_search.lef $(foreach corner,$(CORNERS),views/bp_search_$(corner).lib) views/bp_search_spares.csv

.PHONY: views views-check views-commit

views: $(HANDOFF_FILES) $(HANDOFF_CHECKS)

# The first line of a written view names the program that wrote it; the
# hand-off copy names the make target instead.
$(HANDOFF_DIR)/bp_search_%.lib: $(BLOCK_DIR)/views_%/bp_search.lib
	@mkdir -p $(@D)
	@head -1 $< | grep -q '^/\* generated-by: ' || { echo "views: $< has no first line to replace"; exit 1; }
	@{ echo "/* Written by make views: timing model of the routed bp_search at the $(call upper,$*) corner */"; \
		tail -n +2 $<; } > $@

$(HANDOFF_DIR)/bp_search.lef: $(BLOCK_DIR)/views_ss/bp_search.lib
	@mkdir -p $(@D)
	@head -1 $(BLOCK_DIR)/views_ss/bp_search.lef | grep -q '^# generated-by: ' \
		|| { echo "views: $(BLOCK_DIR)/views_ss/bp_search.lef has no first line to replace"; exit 1; }
	@{ echo "# Written by make views: abstract of the routed bp_search"; \
		tail -n +2 $(BLOCK_DIR)/views_ss/bp_search.lef; } > $@

# ASAP7 has one extraction rule set, so the corners' parasitics are equal and
# one SPEF serves them all. Sessions differ in the last digits of some
# capacitances, so the rule compares each net's total and fails on a difference.
$(HANDOFF_DIR)/bp_search.spef: $(VIEWS) scripts/spef_compare.py
	@mkdir -p $(@D)
	@for corner in tt ff; do \
		python3 scripts/spef_compare.py $(BLOCK_DIR)/views_ss/bp_search.spef $(BLOCK_DIR)/views_$$corner/bp_search.spef \
		|| { echo "views: the SS and $$corner parasitics differ, so one SPEF does not serve both"; exit 1; }; \
	done
	@cp $(BLOCK_DIR)/views_ss/bp_search.spef $@

# spare cells and scan chains of the final layout, as tables
$(HANDOFF_DIR)/bp_search_spares.csv: $(FINAL_DEF) $(PLACE_DEF) scripts/spare_cells.py flow/bp_search.cfg $(LAYOUT_CFG)
	@mkdir -p $(@D)
	@python3 scripts/spare_cells.py --config flow/bp_search.cfg $(LAYOUT_CFG) --placed $(PLACE_DEF) --final $(FINAL_DEF) \
		--lef $(CHECK_LEFS) --list $@ > $(@D)/spare_cells.txt || { tail -5 $(@D)/spare_cells.txt; exit 1; }

$(HANDOFF_DIR)/bp_search_scan_chains.tsv: $(FINAL_NETLIST) scripts/scan_chain_list.py
	@mkdir -p $(@D)
	@python3 scripts/scan_chain_list.py $(FINAL_NETLIST) --output $@ > $(@D)/scan_chains.txt || { cat $(@D)/scan_chains.txt; exit 1; }

$(HANDOFF_DIR)/bp_search.v: $(FINAL_NETLIST)
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF_DIR)/bp_search.gds: $(GDS_FILE)
	@mkdir -p $(@D)
	@cp $< $@

# hand-off constraints, port budgets resolved at each corner
define handoff_sdc
$(HANDOFF_DIR)/bp_search_$1_$2.sdc: $(MODE_SDC_$1) $(BLOCK_DIR)/views_$2/bp_search.lib scripts/handoff_sdc.py
	@mkdir -p $$(@D)
	@python3 scripts/handoff_sdc.py --sdc $(MODE_SDC_$1) --arrivals $(BLOCK_DIR)/views_$2/clock_arrival.txt \
		--mode "$(or $(MODE_TITLE_$1),$1)" --corner $(call upper,$2) --target views $(if $(MODE_ENV_$1),--env $(MODE_ENV_$1)) -o $$@
endef
$(foreach corner,$(CORNERS),$(foreach mode,$(MODES),$(eval $(call handoff_sdc,$(mode),$(corner)))))

# Each hand-off SDC is read in a plain timing session with the corner's cell
# libraries, the routed netlist and the SPEF. Any error or warning other than
# the cell libraries' own fails it, and its slacks are recorded.
view_libs = $(foreach vt,LVT SLVT,$(foreach group,AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(word 1,$(subst _, ,$(group)))_$(vt)_$1_nldm_$(word 2,$(subst _, ,$(group))).lib.gz) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$1_nldm_220123.lib) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$1_nldm_220122.lib.gz $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

define handoff_check
$(HANDOFF_DIR)/check/$1_$2.txt: $(HANDOFF_DIR)/bp_search_$1_$2.sdc $(HANDOFF_DIR)/bp_search.v $(HANDOFF_DIR)/bp_search.spef scripts/handoff_check.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	@LIBERTY="$(call view_libs,$(call upper,$2))" NETLIST=$(HANDOFF_DIR)/bp_search.v SPEF=$(HANDOFF_DIR)/bp_search.spef \
		SDC=$(HANDOFF_DIR)/bp_search_$1_$2.sdc REPORT=$$@.new sta -no_splash -exit scripts/handoff_check.tcl \
		> $(HANDOFF_DIR)/check/$1_$2.log 2>&1 || { tail -5 $(HANDOFF_DIR)/check/$1_$2.log; echo "views: $1 $2 session failed"; exit 1; }
	@! grep -E '^(Error|Warning)' $(HANDOFF_DIR)/check/$1_$2.log | grep -v '^Warning 1212: .*asap7sc7p5t_' \
		|| { echo "views: bp_search_$1_$2.sdc does not read cleanly"; exit 1; }
	@grep -q '^setup_wns_ps' $$@.new && grep -q '^hold_wns_ps' $$@.new || { echo "views: $1 $2 gave no slack"; exit 1; }
	@mv $$@.new $$@
	@echo "views: bp_search_$1_$2.sdc reads cleanly, $$$$(tr '\n' ' ' < $$@)"
endef
$(foreach corner,$(CORNERS),$(foreach mode,$(MODES),$(eval $(call handoff_check,$(mode),$(corner)))))

views-check: $(HANDOFF_CHECKS)

# renew the committed copies from the last build, in the folder of their release
VIEW_DIR ?= views$(if $(LAYOUT),/$(LAYOUT))
views-commit: $(HANDOFF_DIR)/bp_search.lef $(HANDOFF_LIBS)
	@mkdir -p $(VIEW_DIR)
	cp $(HANDOFF_DIR)/bp_search.lef $(HANDOFF_LIBS) $(HANDOFF_DIR)/bp_search_spares.csv $(VIEW_DIR)/

# figures of the hand-off views for the integration notes
VIEW_FIGURES_RUN ?= $(if $(LAYOUT),compact derivative,release 1.7 layout)
VIEW_FIGURES_FILE ?= doc/$(if $(LAYOUT),$(LAYOUT)/)view_figures.rst
VIEW_FIGURES_TARGET ?= view-figures
VIEW_DRIVER_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$1_nldm_220122.lib.gz

.PHONY: view-figures
view-figures: $(VIEW_FIGURES_FILE)

# clock_arrival.txt is written beside each corner's bp_search.lib, so the rule waits on that
$(VIEW_FIGURES_FILE): $(HANDOFF_LIBS) $(HANDOFF_DIR)/bp_search.lef $(HANDOFF_DIR)/bp_search.v $(HANDOFF_CHECKS) \
		$(foreach corner,$(CORNERS),$(BLOCK_DIR)/views_$(corner)/bp_search.lib) $(FUNC_SDC) scripts/view_figures.py
	@mkdir -p $(@D)
	CORE_PERIOD=740.7 python3 scripts/view_figures.py \
		--lib $(foreach corner,$(CORNERS),$(call upper,$(corner))=$(HANDOFF_DIR)/bp_search_$(corner).lib) \
		--arrivals $(foreach corner,$(CORNERS),$(call upper,$(corner))=$(BLOCK_DIR)/views_$(corner)/clock_arrival.txt) \
		--driver $(foreach corner,$(CORNERS),$(call upper,$(corner))=$(call VIEW_DRIVER_LIB,$(call upper,$(corner)))) \
		--checks $(HANDOFF_CHECKS) --sdc $(FUNC_SDC) --lef $(HANDOFF_DIR)/bp_search.lef \
		--netlist $(HANDOFF_DIR)/bp_search.v --cells $(call view_libs,SS) \
		--run "$(VIEW_FIGURES_RUN)" --target $(VIEW_FIGURES_TARGET) -o $@

# worst setup and hold of each clock, mode and corner, for the run records
CLOCK_SLACKS := $(foreach corner,$(CORNERS),$(foreach mode,$(MODES),$(HANDOFF_DIR)/check/clocks_$(mode)_$(corner).txt))
.PHONY: clock-slack
clock-slack: $(CLOCK_SLACKS)
define clock_slack
$(HANDOFF_DIR)/check/clocks_$1_$2.txt: $(HANDOFF_DIR)/check/$1_$2.txt scripts/clock_slack.tcl
	@LIBERTY="$(call view_libs,$(call upper,$2))" NETLIST=$(HANDOFF_DIR)/bp_search.v SPEF=$(HANDOFF_DIR)/bp_search.spef \
		SDC=$(HANDOFF_DIR)/bp_search_$1_$2.sdc REPORT=$$@.new sta -no_splash -exit scripts/clock_slack.tcl \
		> $(HANDOFF_DIR)/check/clocks_$1_$2.log 2>&1 || { tail -5 $(HANDOFF_DIR)/check/clocks_$1_$2.log; exit 1; }
	@test $$$$(wc -l < $$@.new) -eq 4 || { echo "clock-slack: $1 $2 gave no four slacks"; exit 1; }
	@mv $$@.new $$@
	@sed 's/^/$1 $2 /' $$@
endef
$(foreach corner,$(CORNERS),$(foreach mode,$(MODES),$(eval $(call clock_slack,$(mode),$(corner)))))

# what changed in the views for the integrator since release 1.1, from the
# committed copies of both releases
.PHONY: view-changes
view-changes: doc/view_changes_1_2.rst doc/view_changes_1_3.rst doc/view_changes_1_4.rst doc/view_changes_1_5.rst \
	doc/view_changes_1_6.rst doc/view_changes_1_7.rst doc/compact/view_changes.rst
doc/view_changes_1_2.rst: views/release_1_1/bp_search.lef views/release_1_2/bp_search.lef $(wildcard views/release_1_1/bp_search_*.lib) \
		$(wildcard views/release_1_2/bp_search_*.lib) scripts/view_compare.py
	python3 scripts/view_compare.py --lef views/release_1_1/bp_search.lef views/release_1_2/bp_search.lef \
		$(foreach corner,ss tt ff,--lib $(call upper,$(corner)) views/release_1_1/bp_search_$(corner).lib views/release_1_2/bp_search_$(corner).lib) \
		--names "release 1.1" "release 1.2" --target view-changes -o $@

doc/view_changes_1_3.rst: views/release_1_2/bp_search.lef views/release_1_3/bp_search.lef $(wildcard views/release_1_2/bp_search_*.lib) \
		$(wildcard views/release_1_3/bp_search_*.lib) scripts/view_compare.py
	python3 scripts/view_compare.py --lef views/release_1_2/bp_search.lef views/release_1_3/bp_search.lef \
		$(foreach corner,ss tt ff,--lib $(call upper,$(corner)) views/release_1_2/bp_search_$(corner).lib views/release_1_3/bp_search_$(corner).lib) \
		--names "release 1.2" "release 1.3" --target view-changes -o $@

doc/view_changes_1_4.rst: views/release_1_3/bp_search.lef views/release_1_4/bp_search.lef $(wildcard views/release_1_3/bp_search_*.lib) \
		$(wildcard views/release_1_4/bp_search_*.lib) scripts/view_compare.py
	python3 scripts/view_compare.py --lef views/release_1_3/bp_search.lef views/release_1_4/bp_search.lef \
		$(foreach corner,ss tt ff,--lib $(call upper,$(corner)) views/release_1_3/bp_search_$(corner).lib views/release_1_4/bp_search_$(corner).lib) \
		--names "release 1.3" "release 1.4" --target view-changes -o $@

doc/view_changes_1_5.rst: views/release_1_4/bp_search.lef views/release_1_5/bp_search.lef $(wildcard views/release_1_4/bp_search_*.lib) \
		$(wildcard views/release_1_5/bp_search_*.lib) scripts/view_compare.py
	python3 scripts/view_compare.py --lef views/release_1_4/bp_search.lef views/release_1_5/bp_search.lef \
		$(foreach corner,ss tt ff,--lib $(call upper,$(corner)) views/release_1_4/bp_search_$(corner).lib views/release_1_5/bp_search_$(corner).lib) \
		--names "release 1.4" "release 1.5" --target view-changes -o $@

doc/view_changes_1_6.rst: views/release_1_5/bp_search.lef views/release_1_6/bp_search.lef $(wildcard views/release_1_5/bp_search_*.lib) \
		$(wildcard views/release_1_6/bp_search_*.lib) scripts/view_compare.py
	python3 scripts/view_compare.py --lef views/release_1_5/bp_search.lef views/release_1_6/bp_search.lef \
		$(foreach corner,ss tt ff,--lib $(call upper,$(corner)) views/release_1_5/bp_search_$(corner).lib views/release_1_6/bp_search_$(corner).lib) \
		--names "release 1.5" "release 1.6" --target view-changes -o $@

doc/view_changes_1_7.rst: views/release_1_6/bp_search.lef views/bp_search.lef $(wildcard views/release_1_6/bp_search_*.lib) \
		$(wildcard views/bp_search_*.lib) scripts/view_compare.py
	python3 scripts/view_compare.py --lef views/release_1_6/bp_search.lef views/bp_search.lef \
		$(foreach corner,ss tt ff,--lib $(call upper,$(corner)) views/release_1_6/bp_search_$(corner).lib views/bp_search_$(corner).lib) \
		--names "release 1.6" "release 1.7" --target view-changes -o $@

# the compact derivative against release 1.7, for an integrator who swaps one for the other
doc/compact/view_changes.rst: views/bp_search.lef views/compact/bp_search.lef $(wildcard views/bp_search_*.lib) \
		$(wildcard views/compact/bp_search_*.lib) scripts/view_compare.py
	@mkdir -p $(@D)
	python3 scripts/view_compare.py --lef views/bp_search.lef views/compact/bp_search.lef \
		$(foreach corner,ss tt ff,--lib $(call upper,$(corner)) views/bp_search_$(corner).lib views/compact/bp_search_$(corner).lib) \
		--names "release 1.7" "compact derivative" --target view-changes -o $@
