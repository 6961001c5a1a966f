# bp_search, 1.35 GHz grade: the specification's clock
include = ["signoff/bp_search.limits.toml", "signoff/bp_search_block.toml", "signoff/bp_search_layout.toml"]

# modes, the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/bp_search_func.sdc"]
vars = { CORE_PERIOD = "740.7" }

[[mode]]
name = "shift"
sdc = ["constraints/bp_search_shift.sdc"]

[power]
mode = "func"

# Release 1.2 power targets at TT on the sustained workload. The second is 10%
# below release 1.1's 53.57 mW outside the SRAMs (runs/power_baseline.rst).
[[goal]]
figure = "power_mw"
max = 100

[[goal]]
figure = "power_outside_srams_mw"
value = "power_mw - macro_power_mw"
max = 48.21

# Bit 10 of the block row, held at 0 in the row count and dropped from the
# decision beat. Only the 1,040-row frame of the long_line run reaches it.
[[fault]]
patch = "tests/faults/row_bit10.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/beat_row_bit10.patch"
fails = "bench"

# A byte lane of FRAME_ROWS written under its neighbour's strobe. Word writes
# are unaffected, so only the byte and halfword runs see it.
[[fault]]
patch = "tests/faults/lane_strobe.patch"
fails = "bench"

# ID's metal revision strapped to 0x03 in place of 0x00. Only the
# runs that read ID (id_regs, error_change, powerup, regs, lanes) see it.
[[fault]]
patch = "tests/faults/id_metal_revision.patch"
fails = "bench"

# The read position cleared in row 0 with the tap select. Every block loads
# it again at its own window write, so decisions stay exact and only the read
# position checks of make read-position see it.
[[fault]]
name = "read_position_cleared"
patch = "tests/faults/read_position.patch"
command = "make read-position"
says = "read position errors"

# SRAM 9's ce raised while a write-back beat comes in and the SRAM is idle.
# Its clock gate follows the real enable, so the SRAM sees no edge then, the
# decisions stay exact, and only the SRAM decode checks of make sram-decode
# see it.
[[fault]]
name = "sram_ce_idle"
patch = "tests/faults/sram_decode.patch"
command = "make sram-decode"
says = "SRAM decode error"

# Bad inputs for the project's own checks, planted in the copy's final layout
# or netlist by tests/faults/damage.py; each check must fail on its own. With
# two layouts built the project is over 3 GB, so a copy holds a large built
# file only if a fault needs it: the spare check also reads the placement
# and the netlist.
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/damage.py scan"
command = "make scan-flush"
says = "scan_flush: FAIL"
needs = ["build/bp_search/eco/bp_search.v"]
release = true

[[fault]]
name = "sram_clock_on_port"
build = "python3 tests/faults/damage.py clock"
command = "make clock-tree"
says = "clock_tree: FAIL"
needs = ["build/bp_search/eco/bp_search.def"]
release = true

[[fault]]
name = "logic_all_slvt"
build = "python3 tests/faults/damage.py vt"
command = "make vt-share"
says = "vt_share: FAIL"
needs = ["build/bp_search/eco/bp_search.def"]
release = true

[[fault]]
name = "decision_pin_moved_west"
build = "python3 tests/faults/damage.py floorplan"
command = "make floorplan-final"
says = "floorplan_final: FAIL"
needs = ["build/bp_search/eco/bp_search.def"]
release = true

[[fault]]
name = "spare_cell_moved"
build = "python3 tests/faults/damage.py spare"
command = "make spare-cells"
says = "spare_cells: FAIL"
needs = ["build/bp_search/eco/bp_search.def", "build/bp_search/eco/bp_search.v", "build/bp_search/place/bp_search.def"]
release = true

[[fault]]
name = "pix_ready_unknown"
build = "python3 tests/faults/damage.py reset"
command = "make reset-x"
says = "reset_x: FAIL"
needs = ["build/bp_search/eco/bp_search.v"]
release = true
