# bp_search_eco1: the block's first functional ECO on release 1.0 is held to
# the block's own limits, unchanged
include = "signoff/bp_search.limits.toml"
