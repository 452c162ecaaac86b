# Yaqui-RMP remap engine

The remap engine of a four-camera parking-assist SoC builds a 1280x720 top or
side view from four 1280x800 cameras, one 8-bit plane of a 4:2:0 frame at a
time. It walks presorted per-block lists of compressed 32x16 source tiles,
prefetches and decodes the tiles into eight SRAM banks, and filters every
output sample with a separable 4x4 bicubic filter at one sample per clock. It
is a flat sky130hd block (`remap`) at 83.3 MHz (12.0 ns) with an asynchronous
74.25 MHz video clock on its output side, ten SRAM macros and about 49,000
standard cells.

![Routed remap, A0 outline, signal wires only](doc/layout_routed.png)

The picture (`make picture`) shows the signal wires of the routed A0
database of run `a0-11` at commit `b75e99a`: banks in two rows around the
central channel, the list buffer in the west of the channel, and the output
FIFO beside the east pins. Nets between the channel and the bank rows pass
through the gaps between the banks and between the two list buffer macros.

## Status

The design is **not signed off**. The RTL is frozen at commit `05af42b`
(runs, RTL freeze). `make signoff` builds both outlines from a clean
checkout: A0 to placement, then A0 and B0 (the narrower outline, from A0's
placed netlist) side by side through scan chains, the buffered H-tree of the
core clock, routing, a post-route clock balance with setup and hold repair on
extracted wires, fill and GDS, then the project's checks, the hand-off views
and every sign-off check for each outline, ending with one line of result for
each.

The latest complete layout is run `r11` (runs, Seventh full pass): `make
signoff` from a clean clone, moved forward during its first detailed
routing to commits that change only the routing stage's scripts, the open
items and documents, so that every file it read is as in commit `b75e99a`.
It built A0 (`a0-11`) and B0 (`b0-5`) to GDS and ran every project check and
both sign-off configurations, ending with "remap: 8 passed, 1 failed" (the
sign-off step) and "remap_b0: 6 passed, 2 failed" (the floorplan check and
the sign-off step). The figures below come from it unless another run is
named.

A0 in `a0-11` passes every sign-off check but three, among them setup
(+0.071 ns), hold (+0.076 ns), transitions (none over 0.5 ns, from 187 pins
in `a0-9`), antennas, LVS, IR drop and power; the floorplan and chain check,
the scan shift simulation and the clock report pass on its final database.
Open in A0:

- `routing` and `drc`: 1,807 met3 pieces under the minimum area and two met1
  markers. The routing stage ended on an extraction (the new check of
  transitions after the antenna rounds), and extraction drops the detailed
  router's patches (run `r10`'s routed database had 5,315, and none after
  extraction). Commit `f0edc4f` ends the stage with a detailed route; in
  `r10`, whose stage ended on a detailed route after its extraction, both
  checks passed. Not yet routed.
- `clocks`: the video clock's port skew at ss_100C_1v60 is 0.608 ns against
  0.5 ns. The southern video groups, which have their own buffer since
  `b3dce92`, reach the reset synchronizer 0.61 ns ahead of the mean of the
  port registers. Commit `f0edc4f` pads the video taps with delay cells as
  the core leaf trees are; judged at the tree stage on `a0-11`'s placed
  database, the synchronizer went from 0.73 to 0.16 ns ahead of the mean of
  all video registers. Not yet routed.

B0 in `b0-5` has the same two causes (1,432 met3 pieces under the minimum
area and one met1 notch; port skew 0.615 ns), and besides:

- `electrical`: 5 pins over 0.5 ns at ss_100C_1v60, worst 0.545 ns at bank
  1's `addr1[7]`, on nets from macro pin registers that the post-route
  repair sizes but does not buffer;
- the floorplan check on the final database: the hold repair put a delay
  cell between the register and the pin at two macro pins
  (`u_list_buffer.u_sram_low/addr1[3]` and bank 1's `addr0[0]`), which the
  check does not allow.

B0 passes setup (+0.097 ns), hold (+0.051 ns), IR drop (0.53%) and power
(160.0 mW) at sign-off; its `record` check fails because `runs/signoff.csv`
has no B0 row yet (no B0 sign-off has run with `--record`). B0's pins match
A0's and the committed pin file, its scan shift simulation
and clock report pass, and its hand-off views build. Since none of the items
above has had its fix routed, neither outline is signed off and release 1.0
is not made.

A weakness, not a target miss: the clock gates' own clock inputs see up to
0.289 ns at tt_025C_1v80 (B0 0.325 ns), inside the 0.5 ns limit of every pin
but above the 150 ps that the registers meet.

Open items are listed in `tb/pending`. `runs/signoff.csv` holds the figures
of `a0-11` (the full sign-off with `--record` that ran beside `r11`). The
design has one level, so flat timing across a hierarchy does not apply.

| Target (specification) | Limit | Measured (A0 unless B0 is named) | Run, commit |
|---|---|---|---|
| Block time, sustained workload | at most 528 core clocks | 513 clocks, passes (sign-off `bench`) | `a0-11`, `b75e99a` |
| Setup and hold slack, both modes, all corners | not negative | setup +0.071 ns (ss_100C_1v60), hold +0.076 ns (ff_n40C_1v95); B0 passes too (sign-off `slack`, 45 of 45 items each) | `a0-11` and `b0-5`, `b75e99a` |
| Core clock insertion delay | at most 3.5 ns | 3.180 ns at ss_100C_1v60 with the 5% late derate, 1.819 at tt, 1.222 at ff; B0 3.129, 1.801, 1.213 | `make clock-report`, `a0-11` and `b0-5`, `b75e99a` |
| Core clock skew | at most 0.7 ns | 0.525 ns at ss_100C_1v60, 0.300 at tt, 0.191 at ff; B0 0.544, 0.329, 0.209 | `make clock-report`, `a0-11` and `b0-5`, `b75e99a` |
| Register clock pin slew at tt_025C_1v80 | at most 150 ps | 118 ps (B0 125 ps) | `make clock-report`, `a0-11` and `b0-5`, `b75e99a` |
| Port skew of each clock (sign-off `clocks`) | at most 0.5 ns in `func` | core clock passes; video clock 0.608 ns at ss_100C_1v60 (B0 0.615), open | sign-off `clocks`, `a0-11` and `b0-5`, `b75e99a` |
| Transitions at ss_100C_1v60 | at most 0.5 ns | passes, no pin over; B0 0.545 ns, 5 pins over (open) | sign-off `electrical`, `a0-11` and `b0-5`, `b75e99a` |
| Static IR drop per rail | 3% | 0.59% on VDD | sign-off `ir`, `a0-11`, `b75e99a` |
| Die area (A0 outline goal) | at most 7,310,000 um2 | 7,309,930 um2 (3,812.02 x 1,917.60 um) | sign-off `goals`, `a0-11`, `b75e99a` |
| Planned size | about 36,000 cells in the requirements' estimate, corrected to about 49,500 (specification, Planned size); sign-off's size basis 72,000 | 49,531 cells after synthesis | sign-off `size`, `a0-11`, `b75e99a` |
| Utilization at floorplan | 43% | 42.92% | RTL freeze, `place-3`, `5fb443b` |
| B0 outline | 48.0% utilization, whole sites | core width 3,390.66 um (7,371 sites), die 3,410.90 x 1,917.60 um; pins as A0's and as the committed pin file | B0 floorplan check, `make handoff-b0`, `b0-5`, `b75e99a` |
| Scan chains | 9, core chains balanced | 8 x 1,144 or 1,145 core flops, 101 video flops; shift simulation passes on both outlines | `make scan-shift-final`, `b0-scan-shift-final`, `a0-11` and `b0-5`, `b75e99a` |
| Address and select registers at their macro pins | within 10 um, driven straight | 8.6 um (both outlines); B0 has a hold delay cell at two pins (open) | `make check-final`, `b0-check-final`, `a0-11` and `b0-5`, `b75e99a` |
| Coverage | 90% of lines and branches | 99.0% and 98.4%, passes | sign-off `coverage`, `a0-11`, `b75e99a` |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% and 100%, passes | sign-off `mutants`, `a0-11`, `b75e99a` |
| Routing | clean | 1,807 met3 pieces under the minimum area (B0 1,432 and one met1 notch), open | sign-off `routing`, `a0-11` and `b0-5`, `b75e99a` |
| Antennas | clean | passes (both outlines) | sign-off `antenna`, `a0-11` and `b0-5`, `b75e99a` |
| LVS | clean | passes, 11 of 11 items | sign-off `lvs`, `a0-11`, `b75e99a` |
| DRC | clean | 1,807 met3 minimum-area and 2 met1 markers (m3.6, m1.1, m1.2), open; passed in `a0-10` | sign-off `drc`, `a0-11`, `b75e99a` |

Timing and the clock figures rest on the SRAM macros' typical-only timing
view (with 10% derates) and are estimates. The clock report judges the
insertion delay with the constraints' late derate, the conservative reading.
Mutants 6, 18 and 27 survive sign-off's mutation check: 6 and 18 are argued
to have no effect at the ports in doc/testbench.rst, and 27, which no run of
the top-level bench reaches, is killed by the unit bench of the position walk
(`make unit-interp-fault`), which sign-off's check does not run.

## Using it

The project needs these tools, all installed on the build machine:
`signoff` (the sign-off command), OpenROAD-flow-scripts at `$FLOW_HOME`,
Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 and the
sky130A kit at `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros). Rumur is
needed only for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, model self-tests, case regeneration check, the slot unit bench, the position walk unit bench and its run against a copy with mutant 27 (which must fail), the four-state bench and its fault run, `signoff run --only lock,design,coverage` and `--only lock,design,bench,mutants`, the flow through placement with its checks and the floorplan and chain check, that check on a database with one bank turned over and on one with a chain opened (both must fail), the scan shift simulation and its fault run, and `signoff run --early` on the placed database |
| `make signoff` | everything from the sources to GDS for both outlines: A0 through placement, then A0 and B0 (from A0's placed netlist) side by side to GDS; then, side by side for the two outlines, the floorplan and chain check on the routed database, the scan shift simulation on the final netlist, the clock report at three corners, the hand-off views with their checks, and every sign-off check, with A0's four-state bench, clock report fault run and hand-off fault runs, and B0's outline fault run and pin comparison with its fault run; it ends with one line of result for each outline |
| `signoff run signoff/remap.toml --record` | the whole sign-off on a built tree, writing its figures to `runs/signoff.csv`, which the `record` check compares later runs with |
| `make bench`, `make mutants` | the testbench, and the testbench with mutants, under sign-off |
| `make model` | the Murphi models of the slot protocol (outside CI) |
| `make place`, `make cts`, `make route`, `make finish` | the flow up to placement, the clock trees, routing, and fill with GDS, under `build/flow` |
| `make handoff` | the A0 hand-off folder `build/handoff/remap`: GDS, abstract LEF with supply pins at the met5 strap ends, netlists with and without supply pins, SPEF and Liberty at each corner, a self-contained SDC for each mode and the pin file, which must equal `handoff/remap_pins.txt`; `make handoff-b0` does the same for B0 |
| `make b0-finish`, `make b0-signoff-all` and the other `b0-` targets | the B0 outline from A0's stitched netlist to GDS, its checks (floorplan and chains, pin comparison with A0 and its fault run, scan shift, clock report) and `signoff run signoff/remap_b0.toml`, each on its own |
| `make cases` | regenerate `tests/cases` from the reference model |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; the top is `remap` |
| `tb/` | top-level testbench, the slot and position walk unit benches, the four-state bench, the scan shift bench, and the open items |
| `model/` | reference model, tile codec, list tool, case generator, Murphi models |
| `tests/` | generated bench cases, and the faults that the project's checks must catch |
| `constraints/` | SDC for the modes `func` and `shift` and for the flow |
| `flow/` | flow settings and Tcl scripts for each stage |
| `scripts/` | run-time macro views, the floorplan and chain check, the clock report, the hand-off views |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface description, unit interfaces, floorplan, power grid and clock trees, slot protocol models, testbench, design review |
| `runs/` | run table, run records and the recorded sign-off figures (`signoff.csv`) |
