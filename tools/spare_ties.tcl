# SPARE TIES
# The spare tie nets are kept off Metal1, so that each spare input is left by a via on its own pin and a metal-only
# change can cut it on Via1 and Metal2 without touching Metal1.
set_net_routing -layers Metal2-Metal5 [get_nets spare_*_tie_net_*]
