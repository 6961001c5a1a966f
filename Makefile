# bp_search: tests, flow and sign-off
SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/bp_search.toml

include tools/flow.mk
-include tools/sim.mk

.PHONY: all synth floorplan place cts route gds flow early check-floorplan flow-gate equiv image \
	test ci signoff clean

all: flow

# flow stages
synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
flow: place

cts route gds:
	@echo "make $@: the flow ends at placement for now"; exit 1

equiv: $(EQUIV_DIR)/pass

# picture of the placed design, drawn by OpenROAD and shrunk to a few colors
image: doc/layout_placed.png
doc/layout_placed.png: $(PLACE_DEF) flow/image.tcl
	DEF=$(PLACE_DEF) IMAGE=$(PLACE_DIR)/layout.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl \
		> $(PLACE_DIR)/image.log 2>&1 || { tail -20 $(PLACE_DIR)/image.log; exit 1; }
	magick $(PLACE_DIR)/layout.png -resize 720x -colors 16 $@

# checks on the placed design
early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out $(BLOCK_DIR)/early

check-floorplan: $(PLACE_DEF)
	python3 scripts/check_floorplan.py --config flow/bp_search.cfg \
		--floorplan $(FLOORPLAN_DIR)/bp_search.def --placed $(PLACE_DEF) \
		--chains $(PLACE_DIR)/scan_chains.txt

flow-gate: $(PLACE_DB)
	python3 scripts/check_flow.py --summary $(PLACE_DIR)/summary.txt \
		--check-setup $(PLACE_DIR)/check_setup.txt --pending signoff/pending

# model tests, then the testbench
test:
	python3 -m pytest -q model
	@test -f tools/sim.mk || { echo "make test: tools/sim.mk is missing, so the testbench cannot run"; exit 1; }
	$(MAKE) bench

ci: test
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench
	$(MAKE) flow
	$(MAKE) early
	$(MAKE) equiv
	$(MAKE) check-floorplan
	$(MAKE) flow-gate

signoff: flow
	signoff run $(SIGNOFF_CONFIG)

clean:
	rm -rf build/bp_search build/bp_search_lanes* build/signoff
