# Trial: rebuild cones of logic from their own leaves only in the clock tree stage's setup repair.
# High effort lets the repair write logic anew from nearby nets, which replaced synthesized cells with
# more cells of its own in the base.
set_opt_config -keep_cones 1
