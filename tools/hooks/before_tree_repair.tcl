# Behind the tree the core has room (about half the cells' area is free), so
# laypnr's repair may pay 30% of area for 1% of period instead of its default
# of 1.2, and it goes on closing the ends within reach when the worst end
# stays. At the default price it sized 3,717 cells down from a 12% miss and
# handed on -38 ps.
set_opt_config -close_reachable 1 -area_per_period 30
