include = "signoff/bp_search.limits.toml"
design = "design.json"

[files]
synth = "build/bp_search/synth/bp_search.v"
def = "build/bp_search/route/bp_search.def"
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

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func", "shift"]
reason = "the core reset is asserted asynchronously and released through the two-stage reset pipeline"

[power]
mode = "func"
