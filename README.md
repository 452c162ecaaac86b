# Yaqui-RMP remap engine

The remap engine of a four-camera parking-assist SoC builds a 1280x720 top or
side view from four 1280x800 cameras, one 8-bit plane of a 4:2:0 frame at a
time. It walks presorted per-block lists of compressed 32x16 source tiles,
prefetches and decodes the tiles into eight SRAM banks, and filters every
output sample with a separable 4x4 bicubic filter at one sample per clock. It
is a flat sky130hd block (`remap`) at 83.3 MHz (12.0 ns) with an asynchronous
74.25 MHz video clock on its output side, ten SRAM macros and about 48,000
standard cells.

![Placed remap, A0 outline](doc/layout_placed.png)

The picture shows the placed A0 database of run `place-1` (banks in two rows
around the central channel, list buffer in the west of the channel).

## Status

The design is **not signed off**. The RTL, testbench, constraints and the
flow through global and detailed placement exist; clock tree synthesis,
routing, GDS, the B0 outline and a full sign-off run have not been done yet.
Open items are listed in `tb/pending` and in the table below.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Block time, sustained workload | at most 528 core clocks | see below | bench `workload` |
| Core clock setup slack, ss_100C_1v60, placed | at or above -0.60 ns at placement | see below | `place-1` |
| Video clock setup slack, ss_100C_1v60, placed | at or above -0.67 ns at placement | see below | `place-1` |
| Utilization at floorplan | 43% | 43.0% | `place-1` |
| Outline | twice as wide as tall | 3,806.5 x 1,914.9 um die | `place-1` |
| Core clock insertion delay / skew | 3.5 ns / 0.7 ns | not measured (no clock tree yet) | |
| Static IR drop per rail | 3% | not measured | |
| Setup and hold at all corners, both modes | no negative slack | not measured (no routed database) | |
| DRC, LVS, antennas | clean | not run | |

## Using it

The project needs these tools, all installed on the build machine:
`signoff` (the sign-off command), OpenROAD-flow-scripts at `$FLOW_HOME`,
Yosys with read_slang, OpenROAD, Verilator 5, KLayout, Python 3 and the
sky130A kit at `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros). Rumur is
needed only for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, model self-tests, case regeneration check, `signoff run --only lock,design,bench`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make bench` | the testbench under sign-off |
| `make model` | the Murphi models of the slot protocol (outside CI) |
| `make place` | synthesis, floorplan, power grid and placement under `build/flow` |
| `make cases` | regenerate `tests/cases` from the reference model |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; the top is `remap` |
| `tb/` | top-level testbench and its open items |
| `model/` | reference model, tile codec, list tool, case generator, Murphi models |
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC for the modes `func` and `shift` and for the flow |
| `flow/` | flow settings and Tcl scripts for each stage |
| `scripts/` | run-time macro views and the floorplan check |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, unit interfaces, slot protocol models, testbench, design review |
| `runs/` | run table and records |
