# bp_search: what every layout and speed grade shares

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
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches on the scan steps between clock gates, open while the launching flip-flop's clock is low; in functional mode they feed only scan inputs (bp_search plan, Floorplan and clocking)"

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

# Release 1.5's cell area, spare cells included, may not exceed release 1.4's
# 15,634.2 um2: the chains stitched by clock gate pay for the spares.
[[goal]]
figure = "cell_area_um2"
max = 15634
