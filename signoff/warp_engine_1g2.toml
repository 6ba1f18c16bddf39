include = ["signoff/warp_engine_1g2.limits.toml", "signoff/warp_engine_settings.toml",
  "signoff/warp_engine_grade.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/final.odb"
gds = "build/flow/results/final.gds"

# Modes
# The grade's mode comes first, so that power, drop and the period figure
# are those of 1.2 GHz.
[[mode]]
name = "func_1g2"
sdc = ["constraints/func_1g2.sdc"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power and drop at 1.2 GHz on the workload. The standard cells' power is
# recorded without a bound: at the same activity per cycle it follows from
# the bound at 1.0 GHz in the block's configuration.
[power]
workload = "test=workload +period_ns=0.833"

[[goal]]
figure = "period_ns"
max = 0.833

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"

# Own checks of the hand-off views
[[fault]]
name = "dropped_model_arc"
build = "tclsh tests/faults/drop_model_arc.tcl"
command = "make check-model"
says = "sample_valid late: model untimed"
needs = ["build/flow/views/*"]
release = true

[[fault]]
name = "moved_pin"
build = "python3 tests/faults/move_pin.py build/flow/views/warp_engine.lef build/flow/views/warp_engine.lef"
command = "make check-pins"
says = "pin refill_data[224]: shape added"
needs = ["build/flow/views/*"]
release = true
