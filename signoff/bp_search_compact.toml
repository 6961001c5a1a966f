# bp_search compact derivative, 1.35 GHz grade: the specification's clock in
# an outline of at most 90% of release 1.7's area
include = ["signoff/bp_search_compact.limits.toml", "signoff/bp_search_block.toml", "signoff/bp_search_compact_layout.toml"]
design = "designs/bp_search_compact.json"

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

# The outline: release 1.7's height and at most 90% of its 31,176.6 um2. The
# trials fixed the width at 200.988 um (28,055.9 um2), and the minimum holds it
# there, 10 um2 below.
[[goal]]
figure = "die_area_um2"
min = 28045.9
max = 28059

# power at TT on the sustained workload, the release layout's goals
[[goal]]
figure = "power_mw"
max = 100

[[goal]]
figure = "power_outside_srams_mw"
value = "power_mw - macro_power_mw"
max = 48.21
