# laypnr goes on closing the ends within reach when the worst end stays. Its
# few-cell repair behind the tree leaves this out, and the setting stays in the
# database for the repair after routing.
set_opt_config -close_reachable 1
