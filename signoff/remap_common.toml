# Modes, macros, timing budgets, crossings and allowances that both outlines
# share; signoff/remap.toml (A0) and signoff/remap_b0.toml (B0) include it.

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

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage"]
modes = ["func"]
reason = "core_rst_n asserts asynchronously and is released through a two-stage synchronizer on core_clk (specification, Clocks and resets)"

[[crossing]]
scheme = "reset"
from = ["video_rst_n"]
to = ["u_video_reset_sync.stage"]
modes = ["func"]
reason = "video_rst_n asserts asynchronously and is released through a two-stage synchronizer on video_clk (specification, Clocks and resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_output_fifo.write_gray", "u_output_fifo.write_pointer[4]", "u_output_fifo.read_gray", "u_output_fifo.read_pointer[4]"]
stages = 3
reason = "FIFO pointers cross in Gray code through three-stage synchronizers, and synthesis merges the top Gray bit with the equal top bit of the binary pointer (specification, Output FIFO)"

[[crossing]]
scheme = "synchroniser"
from = ["u_output_fifo.write_ready", "u_output_fifo.read_ready"]
stages = 2
reason = "each side learns of the other side's reset from its ready flag through a two-stage synchronizer (specification, Clocks and resets)"

[[crossing]]
scheme = "qualified"
from = ["u_output_fifo.g_entry[*].word"]
to = ["u_output_fifo.out_data", "u_output_fifo.out_last", "u_output_fifo.out_first"]
reason = "a FIFO word is loaded into the output registers only after the write pointer has crossed past it, and is not written again until the crossed read pointer shows it free (specification, Output FIFO)"

# true by design
[[allow]]
what = "constant_output"
names = ["m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "a burst is at most 16 beats, so the upper bits of ARLEN are always 0 (specification, AXI read master)"

