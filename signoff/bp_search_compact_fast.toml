# bp_search compact derivative, 1.45 GHz grade: the same layout and limits at
# a 689.7 ps clk_core
include = ["signoff/bp_search_compact.limits.toml", "signoff/bp_search_block.toml", "signoff/bp_search_compact_layout.toml"]
name = "bp_search_compact_fast"
design = "designs/bp_search_compact.json"

# modes, the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/bp_search_func.sdc"]
vars = { CORE_PERIOD = "689.7" }

[[mode]]
name = "shift"
sdc = ["constraints/bp_search_shift.sdc"]

# The grade's clock. The limits give the specification's 740.7 ps as the
# longest period, so the goal holds the shorter one.
[[goal]]
figure = "period_ns"
max = 0.6897

# the outline, as at 1.35 GHz
[[goal]]
figure = "die_area_um2"
min = 28045.9
max = 28059

# The sustained workload runs at the grade's clock.
[power]
mode = "func"
workload = "test=workload +period_ns=0.6897"

# Power at TT on the sustained workload, the release layout's goals at this grade
[[goal]]
figure = "power_mw"
max = 100

[[goal]]
figure = "power_outside_srams_mw"
value = "power_mw - macro_power_mw"
max = 51.78
