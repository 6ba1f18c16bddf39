# The metal-only trial of a layout closed in the grade's mode
# (TIMING_MODE=func_1g2): the trial of a func layout, also timed in
# func_1g2, so that the spares are known to serve the 1.2 GHz grade too.
# Its power stays that of 1.0 GHz.
include = ["signoff/warp_engine_eco_trial_func.toml", "signoff/warp_engine_grade.toml"]

[[mode]]
name = "func_1g2"
sdc = ["constraints/func_1g2.sdc"]
