include = "signoff/remap.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/remap/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/remap/base/6_final.odb"
gds = "build/flow/results/sky130hd/remap/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/remap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/remap_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["u_tile_cache.u_bank_*.u_sram/addr*", "u_tile_cache.u_bank_*.u_sram/wmask*",
        "u_list_buffer.u_sram_*/addr*", "u_list_buffer.u_sram_*/wmask*"]
reason = "the SRAM views limit address and mask pins to 0.04 ns, which no sky130_fd_sc_hd driver meets at ss_100C_1v60; each pin group has its own register within about 10 um and the SDC's own limit holds them"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_en and test_mode are 0 in functional mode"

# shift mode keeps the functional budgets on the functional ports
[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 6.6]
output_ns = [0.0, 6.6]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# scan ports: half of each period goes to the tester's wiring across the chip
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
