include = ["signoff/warp_engine.limits.toml", "signoff/warp_engine_settings.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/final.odb"
gds = "build/flow/results/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Standard cells' power on the workload at TT, at most 0.9 times release
# 1.2's 18.149 mW (run 018); the SRAMs are left out
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 16.33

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
