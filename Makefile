# bp_search: tests, flow and sign-off
SHELL := /bin/bash

# Layouts: release 1.7's outline by default, and LAYOUT=compact for the
# derivative at 90% of its area, with its own design file (its ID) and the
# settings that differ from the release's.
LAYOUTS := compact
ifneq ($(LAYOUT),)
ifeq ($(filter $(LAYOUT),$(LAYOUTS)),)
$(error LAYOUT=$(LAYOUT) is none of $(LAYOUTS))
endif
endif
DESIGN_JSON := $(if $(LAYOUT),designs/bp_search_$(LAYOUT).json,design.json)
LAYOUT_CFG := $(if $(LAYOUT),flow/bp_search_$(LAYOUT).cfg)
SIGNOFF_CONFIG := $(if $(LAYOUT),signoff/bp_search_$(LAYOUT).toml,signoff/bp_search.toml)

include tools/flow.mk
-include tools/sim.mk
include scripts/checks.mk
include scripts/images.mk

# GDS, merged by KLayout from the routed DEF and the cells' layouts; the SRAMs
# are abstracts without layout. The technology file names its LEFs relative to
# the DEF's folder, or the GDS loses its vias. The metal revision trial has a
# GDS of its own, for the layers that its straps change.
GDS_DIR := $(BLOCK_DIR)/gds
GDS_FILE := $(GDS_DIR)/bp_search.gds
GDS_TRIAL_DIR := $(BLOCK_DIR)/gds_metal_eco
GDS_TRIAL_FILE := $(GDS_TRIAL_DIR)/bp_search.gds
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

include scripts/views.mk


.PHONY: bench-lanes4 read-position
.PHONY: all synth floorplan place cts route recover eco gds views flow early check-floorplan flow-gate equiv image \
	test ci signoff clean

all: flow

# flow stages
synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
recover: $(RECOVER_DB)
eco: $(ECO_DB)
flow: eco

gds: $(GDS_FILE)


equiv: $(EQUIV_DIR)/pass

# $(call gds_merge,DEF)
define gds_merge
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(@D)/bp_search.lyt --lef-files $(GDS_LEFS) --reference-dir $(dir $1)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=bp_search -rd in_def=$1 \
		-rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(@D)/bp_search.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(@D)/log.txt 2>&1 \
		|| { tail -20 $(@D)/log.txt; exit 1; }
endef

$(GDS_FILE): $(FINAL_DEF)
	$(call gds_merge,$(FINAL_DEF))

$(GDS_TRIAL_FILE): $(METAL_ECO_DIR)/bp_search.def
	$(call gds_merge,$(METAL_ECO_DIR)/bp_search.def)

# GDS layers that differ between the final layout and the metal revision
# trial: the masks that a metal revision remakes
.PHONY: gds-layers
gds-layers: $(GDS_FILE) $(GDS_TRIAL_FILE)
	set -o pipefail; python3 scripts/gds_layers.py --layer-names $(PLATFORM_DIR)/KLayout/asap7.lyp $(GDS_FILE) $(GDS_TRIAL_FILE) | tee $(GDS_TRIAL_DIR)/layers.txt

# checks on the placed design
early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out $(BLOCK_DIR)/early

check-floorplan: $(FINAL_DEF)
	python3 scripts/check_floorplan.py --config flow/bp_search.cfg $(LAYOUT_CFG) \
		--floorplan $(FLOORPLAN_DIR)/bp_search.def --placed $(FINAL_DEF) \
		--chains $(PLACE_DIR)/scan_chains.txt

# Release 1.7's layout rebuilds with the DEF that its sign-off runs judged; a
# change that moves it needs a reason from a report, and then a new sign-off.
RELEASE_DEF_HASH := 504987adb0875483
.PHONY: release-hash
release-hash:
	@test -z "$(LAYOUT)" || { echo "release-hash: for the release layout alone"; exit 1; }
	@test -s $(FINAL_DEF) || { echo "release-hash: FAIL, no $(FINAL_DEF)"; exit 1; }
	@hash=$$(sha256sum $(FINAL_DEF) | cut -c1-16); \
	if [ "$$hash" = "$(RELEASE_DEF_HASH)" ]; then echo "release-hash: PASS, $(FINAL_DEF) is $$hash"; \
	else echo "release-hash: FAIL, $(FINAL_DEF) is $$hash, release 1.7's is $(RELEASE_DEF_HASH)"; exit 1; fi

# every stage hands on met timing
flow-gate: $(FINAL_DB)
	python3 scripts/check_flow.py --summary $(foreach dir,$(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(RECOVER_DIR) $(FINAL_DIR),$(dir)/summary.txt) \
		--check-setup $(FINAL_DIR)/check_setup.txt --pending signoff/pending

# Worst setup and hold slack through every net that the metal revision trial
# rerouted, at SS and FF in both modes, on parasitics extracted from its DEF
ECO_PATHS_DIR := $(BLOCK_DIR)/checks/eco_paths
ECO_PATHS_DEF := $(METAL_ECO_DIR)/bp_search.def
.PHONY: eco-paths
eco-paths: $(ECO_PATHS_DEF)
	@mkdir -p $(ECO_PATHS_DIR)
	@grep '^net ' $(METAL_ECO_DIR)/summary.txt | cut -d' ' -f2 > $(ECO_PATHS_DIR)/nets.txt
	@test -s $(ECO_PATHS_DIR)/nets.txt || { echo "eco-paths: no rerouted nets in $(METAL_ECO_DIR)/summary.txt"; exit 1; }
	@DEF=$(ECO_PATHS_DEF) SPEF=$(ECO_PATHS_DIR)/route.spef openroad -no_splash -threads 4 -exit scripts/extract_parasitics.tcl \
		> $(ECO_PATHS_DIR)/extract.log 2>&1 || { tail -5 $(ECO_PATHS_DIR)/extract.log; exit 1; }
	@for run in func:$(FUNC_SDC) shift:$(SHIFT_SDC); do for corner in SS FF; do \
		mode=$${run%%:*}; \
		CORE_PERIOD=689.7 DEF=$(ECO_PATHS_DEF) SPEF=$(ECO_PATHS_DIR)/route.spef SDC=$${run#*:} CORNER=$$corner \
		NETS=$(ECO_PATHS_DIR)/nets.txt REPORT=$(ECO_PATHS_DIR)/$${mode}_$$corner.txt \
		openroad -no_splash -exit scripts/eco_paths.tcl > $(ECO_PATHS_DIR)/$${mode}_$$corner.log 2>&1 \
		|| { tail -5 $(ECO_PATHS_DIR)/$${mode}_$$corner.log; exit 1; }; \
		awk -v run="$$mode $$corner" '$$2 != "none" { if (setup == "" || $$2 < setup) setup = $$2 } \
			$$5 != "none" { if (hold == "" || $$5 < hold) hold = $$5 } \
			END { printf "eco-paths: %s, %d nets, worst setup %s ps, worst hold %s ps\n", run, NR, setup, hold }' \
			$(ECO_PATHS_DIR)/$${mode}_$$corner.txt; \
	done; done

# Hold buffers on data pins by launch and capture clock branch, at FF in the
# functional mode, on parasitics extracted from the final DEF
HOLD_BRANCHES_DIR := $(BLOCK_DIR)/checks/hold_branches
.PHONY: hold-branches
hold-branches: $(FINAL_DEF)
	@mkdir -p $(HOLD_BRANCHES_DIR)
	@DEF=$(FINAL_DEF) SPEF=$(HOLD_BRANCHES_DIR)/route.spef openroad -no_splash -threads 4 -exit scripts/extract_parasitics.tcl \
		> $(HOLD_BRANCHES_DIR)/extract.log 2>&1 || { tail -5 $(HOLD_BRANCHES_DIR)/extract.log; exit 1; }
	@CORE_PERIOD=689.7 DEF=$(FINAL_DEF) SPEF=$(HOLD_BRANCHES_DIR)/route.spef SDC=$(FUNC_SDC) CORNER=FF \
		REPORT=$(HOLD_BRANCHES_DIR)/func_FF.tsv openroad -no_splash -exit scripts/hold_branches.tcl \
		> $(HOLD_BRANCHES_DIR)/func_FF.log 2>&1 || { tail -5 $(HOLD_BRANCHES_DIR)/func_FF.log; exit 1; }
	set -o pipefail; python3 scripts/hold_branches.py $(HOLD_BRANCHES_DIR)/func_FF.tsv --top 15 | tee $(HOLD_BRANCHES_DIR)/summary.txt

# Metal revision trial on the final layout (flow/metal_eco.tcl with
# eco/metal_trial.tcl), sign-off's frozen check of it against the final layout,
# and a gate-level read of its ID. metal-eco-moved moves one spare cell of the
# trial by one site, and passes only if that check fails.
.PHONY: metal-eco metal-eco-check metal-eco-moved metal-eco-read
metal-eco: $(METAL_ECO_DIR)/bp_search.def

# The trial straps METAL_REVISION to 0x01, so ID reads one above the layout's own word.
metal-eco-read: $(METAL_ECO_DIR)/bp_search.def
	$(MAKE) --no-print-directory id-read ID_READ_NETLIST=$(METAL_ECO_DIR)/bp_search.v ID_WORD=$(patsubst %00,%01,$(ID_WORD))

METAL_TRIAL_CONFIG := signoff/bp_search$(if $(LAYOUT),_$(LAYOUT))_metal_trial.toml
METAL_TRIAL_OUT := build/signoff/$(basename $(notdir $(METAL_TRIAL_CONFIG)))
metal-eco-check: $(METAL_ECO_DIR)/bp_search.def
	signoff run $(METAL_TRIAL_CONFIG) -D layout=metal_eco --only frozen --out $(METAL_TRIAL_OUT)

metal-eco-moved: $(METAL_ECO_DIR)/bp_search.def
	@mkdir -p $(BLOCK_DIR)/metal_moved
	cp $(METAL_ECO_DIR)/bp_search.def $(BLOCK_DIR)/metal_moved/bp_search.def
	python3 tests/faults/damage.py spare $(BLOCK_DIR)/metal_moved/bp_search.def
	@signoff run $(METAL_TRIAL_CONFIG) -D layout=metal_moved --only frozen --out $(METAL_TRIAL_OUT)_moved \
		> $(BLOCK_DIR)/metal_moved/signoff.txt 2>&1; status=$$?; grep -E "frozen|fail|SIGNOFF" $(BLOCK_DIR)/metal_moved/signoff.txt; \
	if [ $$status -eq 1 ] && grep -q "FAIL  frozen" $(BLOCK_DIR)/metal_moved/signoff.txt; then \
		echo "metal-eco-moved: the frozen check fails on the moved cell, as it must"; \
	else echo "metal-eco-moved: FAIL, the frozen check did not fail on a moved cell"; exit 1; fi

# model tests, then the testbench
test:
	python3 -m pytest -q model
	@test -f tools/sim.mk || { echo "make test: tools/sim.mk is missing, so the testbench cannot run"; exit 1; }
	$(MAKE) bench
	$(MAKE) read-position
	$(MAKE) sram-decode

# CI: the tests, the sign-off command's quick groups on both design files, and
# both layouts through routing with their equivalence, early and floorplan checks
ci: test
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants
	signoff run signoff/bp_search_fast.toml --only lock --out build/signoff/bp_search_fast_lock
	signoff run signoff/bp_search_compact.toml --only lock,design,bench --out build/signoff/bp_search_compact_ci
	signoff run signoff/bp_search_compact_fast.toml --only lock --out build/signoff/bp_search_compact_fast_lock
	for layout in "" $(LAYOUTS); do \
		$(MAKE) --no-print-directory LAYOUT=$$layout flow early equiv check-floorplan flow-gate || exit 1; \
	done
	$(MAKE) --no-print-directory release-hash

# The testbench on a LANES = 4 build, from a build-folder copy of the package,
# since the review's row-end and input-pacing findings differ at four lanes.
LANES4_DIR := build/bench_lanes4
bench-lanes4:
	@mkdir -p $(LANES4_DIR)
	sed -E 's/(localparam int LANES = )[0-9]+;/\14;/' rtl/bp_search_pkg.sv > $(LANES4_DIR)/bp_search_pkg.sv
	@grep -q "LANES = 4;" $(LANES4_DIR)/bp_search_pkg.sv || { echo "LANES not found in the package"; exit 1; }
	$(MAKE) --no-print-directory bench SIM_DIR=$(LANES4_DIR) \
		RTL_FILES="$(LANES4_DIR)/bp_search_pkg.sv $$(python3 -c 'import json; print(" ".join(f for f in json.load(open("$(DESIGN_JSON)"))["files"] if not f.endswith("_pkg.sv")))')"

# Every run of the testbench with the read position checks bound into the
# window. A check that fires fails its run in the simulator, and the logs are
# searched for the checks' messages too.
READ_POSITION_DIR ?= build/read_position
READ_POSITION_RUNS := $(BENCH_RUNS)
read-position:
	@mkdir -p $(READ_POSITION_DIR)
	@rm -f $(READ_POSITION_DIR)/*.log
	@status=0; \
	$(MAKE) --no-print-directory bench SIM_DIR=$(READ_POSITION_DIR) BENCH_RUNS="$(READ_POSITION_RUNS)" \
		BENCH_FILES="$(BENCH_FILES) tests/checks/ref_window_checks.sv" || status=1; \
	for log in $(READ_POSITION_DIR)/*.log; do \
	  count=$$(grep -c 'read position' $$log); \
	  if [ $$count -gt 0 ]; then \
	    echo "$$log: $$count read position errors, the first:"; grep -m 1 -A 1 'read position' $$log; status=1; \
	  fi; \
	done; \
	exit $$status

# Every run of the testbench with the SRAM decode checks bound into the
# line-buffer controller. A check that fires fails its run, every log must
# show that the checks ran, and the logs are searched for their messages.
.PHONY: sram-decode
SRAM_DECODE_DIR ?= build/sram_decode
SRAM_DECODE_RUNS := $(BENCH_RUNS)
sram-decode:
	@mkdir -p $(SRAM_DECODE_DIR)
	@rm -f $(SRAM_DECODE_DIR)/*.log
	@status=0; \
	$(MAKE) --no-print-directory bench SIM_DIR=$(SRAM_DECODE_DIR) BENCH_RUNS="$(SRAM_DECODE_RUNS)" \
		BENCH_FILES="$(BENCH_FILES) tests/checks/sram_decode_checks.sv" || status=1; \
	for log in $(SRAM_DECODE_DIR)/*.log; do \
	  if ! grep -q 'SRAM decode checks running' "$$log"; then \
	    echo "$$log: the SRAM decode checks did not run"; status=1; \
	  fi; \
	  count=$$(grep -c 'SRAM decode error' "$$log"); \
	  if [ $$count -gt 0 ]; then \
	    echo "$$log: $$count SRAM decode errors, the first:"; grep -m 1 'SRAM decode error' "$$log"; status=1; \
	  fi; \
	done; \
	exit $$status

# Both layouts are built first, then the sign-off command runs on every
# configuration, one run at a time, and the project's own checks on each
# layout; any one failing fails the target. SIGNOFF_FLAGS=--release makes
# every run a release run.
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS := signoff/bp_search.toml signoff/bp_search_fast.toml signoff/bp_search_compact.toml \
	signoff/bp_search_compact_fast.toml
signoff:
	@for layout in "" $(LAYOUTS); do \
		$(MAKE) --no-print-directory LAYOUT=$$layout flow gds views || exit 1; \
	done
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do signoff run $$config $(SIGNOFF_FLAGS) || status=1; done; \
	for layout in "" $(LAYOUTS); do $(MAKE) --no-print-directory LAYOUT=$$layout own-checks || status=1; done; \
	$(MAKE) --no-print-directory release-hash || status=1; \
	exit $$status

clean:
	rm -rf build/bp_search build/bp_search_* build/signoff
