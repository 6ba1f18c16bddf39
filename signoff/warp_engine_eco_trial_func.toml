# Metal-only trial of a layout closed in func
include = ["signoff/warp_engine.limits.toml", "signoff/warp_engine_settings.toml"]
design = "design.json"
patience = 4

# The trial's layout, on the block's synthesized netlist
[files]
synth = "build/flow/results/1_synth.v"
odb = "build/eco_trial/results/final.odb"
gds = "build/eco_trial/results/final.gds"

# Base layers of the final database
[frozen]
start = "build/flow/results/final.odb"
keep = ["base_layers", "placement", "clock_tree", "logic", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "The trial is a metal-only change. It cuts one spare buffer, placed and tied in the start, into a net with slack and routes only the changed nets, so every cell and filler, the clock tree, the pins and the outline stay as they are. Signals route no higher than M7, so the power mesh on M8 and M9 and its vias from M7 stay as well. A buffer is the only change of logic."

# A layout closed in func alone: the trial is timed in func and shift. Its
# power is that of 1.0 GHz, and the hand-off views' faults are left out,
# since the trial writes no views.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
