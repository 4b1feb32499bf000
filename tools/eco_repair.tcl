# repair settings of the engineering-change stage, sourced before its first repair: the layout tool's
# own options by which setup repair closes every end within its reach instead of stopping at the worst
# end, which on the placement estimates is a start path that the change may not touch, and spends more
# area for a part of the period, since the patch is small against the block
set_opt_config -close_reachable 1
set_opt_config -area_per_period 30
