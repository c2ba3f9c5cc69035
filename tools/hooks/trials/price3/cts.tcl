# Trial: price 1% of the period at 3% of area, the repair's own price near the target, in place of 10.
# The base's setup repair in the clock tree stage starts 128 ps short, where the higher price buys
# rebuilt logic for a few picoseconds.
set_opt_config -area_per_period 3
