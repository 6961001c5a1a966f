# Release 1.1: synthesis of the patched RTL (gatesyn), and the functional ECO
# and its repair on release 1.0's routed database (laypnr)

ifneq ($(FLOW_RULES),none)

$(ECO1_SYNTH_DIR)/inputs.sha: $(ECO1_SYNTH_DIR)/files.txt FORCE
	$(call stamp,$@,$(ECO1_SYNTH_DIR)/files.txt $$(cat $(ECO1_SYNTH_DIR)/files.txt) tools/synth.tcl flow/bp_search.cfg $(FUNC_SDC))

$(ECO1_SYNTH_NETLIST): $(ECO1_SYNTH_DIR)/inputs.sha
	@echo "gatesyn: $(ECO1_SYNTH_DIR)"
	@rm -rf $(ECO1_SYNTH_DIR)/stages $(ECO1_SYNTH_DIR)/hints
	@$(GATESYN) tools/synth.tcl $(ECO1_SYNTH_DIR) $(ECO1_SYNTH_DIR)/files.txt $(FUNC_SDC) > $(ECO1_SYNTH_DIR)/log.txt 2>&1 \
		|| { tail -40 $(ECO1_SYNTH_DIR)/log.txt; echo "gatesyn failed, log in $(ECO1_SYNTH_DIR)/log.txt"; exit 1; }

# edits, placement and incremental routing
$(ECO1_EDIT_DIR)/inputs.sha: $(ECO1_EDITS) $(FINAL_DB) FORCE
	$(call stamp,$@,$(ECO1_EDITS) $(FINAL_DB) flow/eco1_edit.tcl $(STAGE_SCRIPTS))

$(ECO1_EDIT_DB) $(ECO1_EDIT_DIR)/new_cells.txt: $(ECO1_EDIT_DIR)/inputs.sha
	$(call run_stage,$(ECO1_EDIT_DIR),flow/eco1_edit.tcl,EDITS=$(ECO1_EDITS) INPUT_DB=$(FINAL_DB))

# repair in scan shift, then in the functional mode
$(ECO1_DIR)/eco/inputs.sha: $(ECO1_EDIT_DB) FORCE
	$(call stamp,$@,$(ECO1_EDIT_DB) $(ECO1_EDIT_DIR)/new_cells.txt flow/eco1_repair.tcl $(SHIFT_SDC) $(STAGE_SCRIPTS))

$(ECO1_FINAL_DB) $(ECO1_FINAL_DEF) $(ECO1_FINAL_NETLIST): $(ECO1_DIR)/eco/inputs.sha
	@rm -f $(ECO1_DIR)/eco/changes_*.txt
	@echo "laypnr: flow/eco1_repair.tcl (shift) -> $(ECO1_DIR)/eco"
	@STAGE_DIR=$(ECO1_DIR)/eco SDC=$(SHIFT_SDC) MODE=shift INPUT_DB=$(ECO1_EDIT_DB) NEW_CELLS=$(ECO1_EDIT_DIR)/new_cells.txt \
		$(LAYPNR) -exit flow/eco1_repair.tcl > $(ECO1_DIR)/eco/log_shift.txt 2>&1 \
		|| { tail -40 $(ECO1_DIR)/eco/log_shift.txt; echo "laypnr failed in flow/eco1_repair.tcl, log in $(ECO1_DIR)/eco/log_shift.txt"; exit 1; }
	$(call run_stage,$(ECO1_DIR)/eco,flow/eco1_repair.tcl,MODE=func INPUT_DB=$(ECO1_DIR)/eco/shift.odb NEW_CELLS=$(ECO1_DIR)/eco/new_cells_shift.txt)

endif
