# bp_search, metal revision trial: METAL_REVISION set to 0x01 by moving a tie
# strap on the final layout. Run with -D layout=metal_eco; the trial is not a release.
include = ["signoff/bp_search.limits.toml", "signoff/bp_search_block.toml", "signoff/bp_search_layout.toml"]
name = "bp_search_metal_trial"

[[mode]]
name = "func"
sdc = ["constraints/bp_search_func.sdc"]
vars = { CORE_PERIOD = "740.7" }

[[mode]]
name = "shift"
sdc = ["constraints/bp_search_shift.sdc"]

# Every cell stays where the base layout has it, fill included, so only the
# routing layers may differ.
[frozen]
start = "build/bp_search/eco/bp_search.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
reason = "a metal revision: the trial moves one tie strap of the ID register's metal revision and reroutes only the nets whose pins changed"
