include = "signoff/bp_search.limits.toml"
design = "design.json"

[vars]
layout = "eco"

[files]
synth = "build/bp_search/synth/bp_search.v"
def = "build/bp_search/$layout/bp_search.def"
gds = "build/bp_search/gds/bp_search.gds"

# modes, the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/bp_search_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bp_search_shift.sdc"]

# port budgets that the limits leave to the specification: the fabric reset and
# the scan ports in functional mode, and every port in scan shift
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_in[0]"
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_out[0]"
modes = ["func"]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports with scan_out tied low; the flow swaps every flip-flop for its scan twin and stitches the chains after placement"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats IDLE and BUSY alike and NONSEQ and SEQ alike, so it reads htrans[1] alone (interface specification, AHB-Lite slave)"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func", "shift"]
reason = "the core reset is asserted asynchronously and released through the two-stage reset pipeline"

[[crossing]]
scheme = "synchroniser"
from = ["registers.config_crossing.request", "registers.config_crossing.ack", "registers.config_crossing.core_cfg_valid", "registers.wb_drop_source", "registers.parity_err_source", "registers.count_crossing.count_gray"]
reason = "the configuration handshake, the core's ready flag, the two sticky status levels and the Gray-coded block count each cross through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["registers.config_crossing.image"]
to = ["registers.config_crossing.core_image"]
reason = "the configuration image is held from one hclk cycle before the request rises until the acknowledge is seen low, and the core loads it only when the synchronized request is high"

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

# hand-off views, written by make views
[[rebuilt]]
committed = "views/bp_search.lef"
built = "build/bp_search/views/bp_search.lef"

[[rebuilt]]
committed = "views/bp_search_*.lib"
built = "build/bp_search/views/bp_search_*.lib"

# Bad inputs for the project's own checks, planted in the copy's final layout
# or netlist by tests/faults/damage.py; each check must fail on its own.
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
name = "pix_ready_unknown"
build = "python3 tests/faults/damage.py reset"
command = "make reset-x"
says = "reset_x: FAIL"
needs = ["build/bp_search/eco/bp_search.v"]
release = true
