# bp_search release layout: its build and hand-off views

[vars]
layout = "eco"

[files]
synth = "build/bp_search/synth/bp_search.v"
def = "build/bp_search/$layout/bp_search.def"
gds = "build/bp_search/gds/bp_search.gds"

# hand-off views, written by make views
[[rebuilt]]
committed = "views/bp_search.lef"
built = "build/bp_search/views/bp_search.lef"

[[rebuilt]]
committed = "views/bp_search_*.lib"
built = "build/bp_search/views/bp_search_*.lib"

[[rebuilt]]
committed = "views/bp_search_spares.csv"
built = "build/bp_search/views/bp_search_spares.csv"
