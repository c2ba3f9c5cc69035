# Trial: let the clock tree stage's setup repair rebuild only few and small cones.
set_opt_config -light_remap 1
