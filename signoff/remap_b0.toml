include = ["signoff/remap.limits.toml", "signoff/remap_b0_power.toml", "signoff/remap_common.toml"]
design = "design.json"
patience = 4

# B0 keeps A0's synthesized netlist, and only its layout is new
[files]
synth = "build/flow/results/sky130hd/remap/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/remap/b0/6_final.odb"
gds = "build/flow/results/sky130hd/remap/b0/6_final.gds"

[frozen]
start = "build/flow/results/sky130hd/remap/base/6_final.odb"
keep = ["ports", "logic", "pin_order"]
reason = "B0 starts from A0's netlist with its scan chains, so only the buffers, sizes and clock gate clones of placement, repair and the clock tree may differ, and the east pins keep their order on the new east edge"

[[goal]]
figure = "die_area_um2"
max = 6540742

[[goal]]
figure = "die_width_um"
max = 3410.9

# the hand-off's pin file, as committed, equals the one that make handoff
# builds from the routed database
[[rebuilt]]
committed = "handoff/remap_b0_pins.txt"
built = "build/handoff/remap_b0/remap_b0_pins.txt"
