include = ["signoff/remap.limits.toml", "signoff/remap_power.toml", "signoff/remap_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/remap/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/remap/base/6_final.odb"
gds = "build/flow/results/sky130hd/remap/base/6_final.gds"

# the hand-off's pin file, as committed, equals the one that make handoff
# builds from the routed database
[[rebuilt]]
committed = "handoff/remap_pins.txt"
built = "build/handoff/remap/remap_pins.txt"
