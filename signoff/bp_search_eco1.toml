include = "signoff/bp_search_eco1.limits.toml"
design = "eco/design.json"

# Release 1.1: release 1.0 with byte and halfword AHB transfers, made as a
# functional ECO on release 1.0's final database (make eco1)
[files]
synth = "build/bp_search_eco1/synth/bp_search.v"
def = "build/bp_search_eco1/eco/bp_search.def"
gds = "build/bp_search_eco1/gds/bp_search.gds"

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

# The ECO against release 1.0's final layout. Only new cells take sites: the
# cells that it removed and the fill cells that gave way are listed in
# except, and the four new flip-flops join hclk's tree as sinks.
[frozen]
start = "build/bp_search/eco/bp_search.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# EXCEPT BEGIN (written by scripts/eco_except.py from the ECO report)
except = [
  "_089995_",
  "_089996_",
  "_089997_",
  "_089998_",
  "_090000_",
  "_090006_",
  "_090018_",
  "_090053_",
  "_090061_",
  "_090069_",
  "_090103_",
  "_090474_",
  "_090668_",
  "_090669_",
  "_090670_",
  "_090671_",
  "_090672_",
  "_090673_",
  "_090674_",
  "_090675_",
  "_090676_",
  "_090677_",
  "_090678_",
  "_090679_",
  "_090680_",
  "_090681_",
  "_090682_",
  "_090683_",
  "_090684_",
  "_090685_",
  "_090686_",
  "_090687_",
  "_090688_",
  "_090689_",
  "_090690_",
  "_090691_",
  "_090692_",
  "_090693_",
  "_090694_",
  "_090695_",
  "_090696_",
  "_090697_",
  "_090698_",
  "_090699_",
  "_090700_",
  "_090701_",
  "_090702_",
  "_090703_",
  "_090704_",
  "_090705_",
  "_090706_",
  "_090707_",
  "_090708_",
  "_090709_",
  "_090710_",
  "_090711_",
  "_090712_",
  "_090713_",
  "_090714_",
  "_090715_",
  "_090716_",
  "_090717_",
  "_090718_",
  "_090719_",
  "_090720_",
  "_090721_",
  "_090722_",
  "_090723_",
  "_090724_",
  "_090725_",
  "_090726_",
  "_090727_",
  "_090728_",
  "_090729_",
  "_090730_",
  "_090731_",
  "_090732_",
  "_090733_",
  "_090734_",
  "_090735_",
  "_090736_",
  "_090737_",
  "_090738_",
  "_090739_",
  "_090740_",
  "_090741_",
  "_090742_",
  "_090743_",
  "_090744_",
  "_090745_",
  "_090746_",
  "_090747_",
  "_090748_",
  "_090749_",
  "_090750_",
  "_090751_",
  "_090752_",
  "_090753_",
  "_090754_",
  "_090755_",
  "_090756_",
  "_090757_",
  "_090758_",
  "_090759_",
  "_090760_",
  "_090761_",
  "_090762_",
  "_090763_",
  "_090764_",
  "_090765_",
  "_090766_",
  "_090767_",
  "_090768_",
  "_090769_",
  "_090770_",
  "_090771_",
  "_090772_",
  "_090774_",
  "_090775_",
  "_090776_",
  "_090777_",
  "_090778_",
  "_090779_",
  "_090780_",
  "_090781_",
  "_090782_",
  "_090783_",
  "_090784_",
  "_090785_",
  "_090786_",
  "_090787_",
  "_090788_",
  "_090789_",
  "_090790_",
  "_090791_",
  "_090792_",
  "_090793_",
  "_090794_",
  "_090795_",
  "_090796_",
  "_090797_",
  "_090798_",
  "_090799_",
  "_090800_",
  "_090801_",
  "_090802_",
  "_090803_",
  "_090804_",
  "_090805_",
  "_090812_",
  "_090813_",
  "_090814_",
  "_090815_",
  "_090816_",
  "_090817_",
  "_090818_",
  "_090819_",
  "_090820_",
  "_090821_",
  "_090822_",
  "_090823_",
  "_090824_",
  "_090825_",
  "_090826_",
  "_090827_",
  "_090828_",
  "_090829_",
  "_090864_",
  "_090865_",
  "_090866_",
  "_090867_",
  "_090868_",
  "_090869_",
  "_090870_",
  "_090871_",
  "_090872_",
  "_090873_",
  "_090874_",
  "_090875_",
  "_090994_",
  "_090995_",
  "_091215_",
  "_091216_",
  "_091217_",
  "_091218_",
  "_091219_",
  "_091220_",
  "_091226_",
  "_091227_",
  "_091228_",
  "_091229_",
  "_091230_",
  "_091231_",
  "_091238_",
  "_091244_",
  "_091245_",
  "hold38231",
  "rebuffer1019",
  "rebuffer4708",
  "rebuffer4760",
  "rebuffer4762",
  "rebuffer4800",
  "rebuffer4818",
  "rebuffer4819",
  "rebuffer4820",
  "rebuffer4821",
  "rebuffer4839",
  "rebuffer4840",
  "rebuffer4841",
  "registers.phase_lanes[0]$_DFFE_PP_",
  "registers.phase_lanes[1]$_DFFE_PP_",
  "registers.phase_lanes[2]$_DFFE_PP_",
  "registers.phase_lanes[3]$_DFFE_PP_",
  "remap13089",
  "remap13090",
  "remap9250",
]
# EXCEPT END
reason = "the ECO removes the gates of the changed registers' old cones, which drive nothing once the registers are rewired; fill cells give way where new cells are placed; the lane mask flip-flops are new sinks of the hclk leaf that clocks the register index"

# targets of the change plan
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 800

[[goal]]
figure = "nets_rerouted"
max = 1500

# A byte lane of FRAME_ROWS written under its neighbour's strobe, planted in
# the RTL change. Word writes are unaffected, so only the new runs see it.
[[fault]]
patch = "tests/faults/eco1_lane_strobe.patch"
build = "make eco1-sources"
fails = "bench"

# hand-off views of release 1.1, written by make eco1-views
[[rebuilt]]
committed = "views/release_1_1/bp_search.lef"
built = "build/bp_search_eco1/views/bp_search.lef"

[[rebuilt]]
committed = "views/release_1_1/bp_search_*.lib"
built = "build/bp_search_eco1/views/bp_search_*.lib"

# Bad inputs for the project's own checks, planted in the copy's ECO layout or
# netlist by tests/faults/damage.py; each check must fail on its own. They
# show that the checks of release 1.1 read its own layout.
[[fault]]
name = "eco1_scan_chain_cut"
build = "python3 tests/faults/damage.py scan build/bp_search_eco1"
command = "make eco1-scan-flush"
says = "scan_flush: FAIL"
needs = ["build/bp_search_eco1/eco/bp_search.v"]
release = true

[[fault]]
name = "eco1_sram_clock_on_port"
build = "python3 tests/faults/damage.py clock build/bp_search_eco1"
command = "make eco1-clock-tree"
says = "clock_tree: FAIL"
needs = ["build/bp_search_eco1/eco/bp_search.def"]
release = true

[[fault]]
name = "eco1_logic_all_slvt"
build = "python3 tests/faults/damage.py vt build/bp_search_eco1"
command = "make eco1-vt-share"
says = "vt_share: FAIL"
needs = ["build/bp_search_eco1/eco/bp_search.def"]
release = true

[[fault]]
name = "eco1_decision_pin_moved_west"
build = "python3 tests/faults/damage.py floorplan build/bp_search_eco1"
command = "make eco1-floorplan-final"
says = "floorplan_final: FAIL"
needs = ["build/bp_search_eco1/eco/bp_search.def"]
release = true

[[fault]]
name = "eco1_pix_ready_unknown"
build = "python3 tests/faults/damage.py reset build/bp_search_eco1"
command = "make eco1-reset-x"
says = "reset_x: FAIL"
needs = ["build/bp_search_eco1/eco/bp_search.v"]
release = true
