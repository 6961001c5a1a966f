# The tree stage's price of area is stored in the database. Routing starts from
# a small miss and goes back to laypnr's default price, since the higher one
# only rebuilt logic there, for 3% more area.
set_opt_config -area_per_period 1.2
