# bp_search, 1.45 GHz grade: the same layout and limits at a 689.7 ps clk_core
include = ["signoff/bp_search.limits.toml", "signoff/bp_search_block.toml", "signoff/bp_search_layout.toml"]
name = "bp_search_fast"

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

# The sustained workload runs at the grade's clock.
[power]
mode = "func"
workload = "test=workload +period_ns=0.6897"

# Power at TT on the sustained workload. The second is release 1.3's 48.21 mW
# outside the SRAMs scaled by 1.45 / 1.35, the same energy a cycle.
[[goal]]
figure = "power_mw"
max = 100

[[goal]]
figure = "power_outside_srams_mw"
value = "power_mw - macro_power_mw"
max = 51.78
