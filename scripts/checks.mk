# Own checks on the routed layout, beside the sign-off command
include tools/checks.mk

# The checks read the route stage's outputs and never rebuild them, so a
# missing file fails its check.
CHECKS_DIR ?= $(BLOCK_DIR)/checks
CHECK_KIT_MODELS = $(PLATFORM_DIR)/verilog/stdcell
CHECK_SRAM_MODEL := tb/models/fakeram7_256x34.sv
CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))') \
	$(sort $(wildcard tb/models/*.sv))
CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram7_256x34.lef
CHECK_SPEF = $(CHECKS_DIR)/clock_tree/route.spef
CHECK_CONFIG = flow/bp_search.cfg $(LAYOUT_CFG)

OWN_CHECKS := scan-flush clock-tree vt-share floorplan-final reset-x spare-cells id-read

.PHONY: own-checks $(OWN_CHECKS)

# every check runs, and the target fails if any one does
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: PASS"

scan-flush:
	@python3 scripts/scan_flush.py --netlist $(LAST_NETLIST) --chains $(PLACE_DIR)/scan_chains.txt \
		--kit $(CHECK_KIT_MODELS) --sources scripts/scan_flush_tb.sv $(CHECK_SRAM_MODEL) \
		--simulator '$(call CHECK_SIM,scan_flush_tb)' --work $(CHECKS_DIR)/scan_flush

# Parasitics are extracted afresh on every run, so they always match the DEF.
clock-tree:
	@mkdir -p $(CHECKS_DIR)/clock_tree
	@rm -f $(CHECK_SPEF)
	@DEF=$(FINAL_DEF) SPEF=$(CHECK_SPEF) openroad -no_splash -threads 4 -exit scripts/extract_parasitics.tcl \
		> $(CHECKS_DIR)/clock_tree/extract.log 2>&1 && test -s $(CHECK_SPEF) \
		|| { tail -5 $(CHECKS_DIR)/clock_tree/extract.log; echo "clock_tree: FAIL, no parasitics from $(FINAL_DEF)"; exit 1; }
	@# Clock figures do not depend on the period, so one grade serves both.
	@CORE_PERIOD=689.7 python3 scripts/clock_tree.py --def $(FINAL_DEF) --spef $(CHECK_SPEF) \
		--sdc func=constraints/bp_search_func.sdc shift=constraints/bp_search_shift.sdc --work $(CHECKS_DIR)/clock_tree

# Spare cells of the final layout, against the placement stage that made them
spare-cells:
	@python3 scripts/spare_cells.py --config $(CHECK_CONFIG) --placed $(PLACE_DEF) --final $(FINAL_DEF) \
		--netlist $(FINAL_NETLIST) --lef $(CHECK_LEFS)

# Reads of ID in every size and lane, a write and 0x02C, on the final netlist.
# The word is 0x4250XX00 for a design file that sets BP_SEARCH_RELEASE to
# 8'hXX, and release 1.7's 0x42501700 for one that does not. A define that
# cannot be read leaves the word empty, which fails the check.
ID_WORD ?= $(shell python3 -c 'import json, re, sys; \
	defines = json.load(open("$(DESIGN_JSON)")).get("defines") or []; \
	values = [define.partition("=")[2].strip() for define in defines if define.partition("=")[0].strip() == "BP_SEARCH_RELEASE"]; \
	match = re.fullmatch(r"8\x27h([0-9A-Fa-f]{2})", values[0]) if len(values) == 1 else None; \
	print("42501700") if not values else print(f"4250{match[1].lower()}00") if match \
	else sys.exit(f"$(DESIGN_JSON): cannot read BP_SEARCH_RELEASE from {values}, an 8\x27hXX value is expected")')
ID_READ_NETLIST ?= $(FINAL_NETLIST)
id-read:
	@word='$(ID_WORD)'; \
	if [ -z "$$word" ]; then echo "id_read: FAIL, no ID word from $(DESIGN_JSON)"; exit 1; fi; \
	python3 scripts/id_read.py --netlist $(ID_READ_NETLIST) --expect "$$word" --kit $(CHECK_KIT_MODELS) \
		--sram $(CHECK_SRAM_MODEL) --testbench scripts/id_read_tb.sv \
		--simulator '$(call CHECK_SIM,id_read_tb)' --work $(CHECKS_DIR)/id_read_$$word

vt-share:
	@python3 scripts/vt_share.py --def $(FINAL_DEF)

floorplan-final:
	@python3 scripts/floorplan_final.py --config $(CHECK_CONFIG) --def $(FINAL_DEF) --lef $(CHECK_LEFS)

reset-x:
	@python3 scripts/reset_x.py --rtl $(CHECK_RTL) --design $(DESIGN_JSON) --netlist $(LAST_NETLIST) --kit $(CHECK_KIT_MODELS) \
		--sram $(CHECK_SRAM_MODEL) --testbench scripts/reset_x_tb.sv \
		--simulator '$(call CHECK_SIM,reset_x_tb)' --work $(CHECKS_DIR)/reset_x
