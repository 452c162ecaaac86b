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
database of run `a0-9` at commit `0727d71`: banks in two rows around the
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

The latest complete layout is run `r9` (runs, Fifth full pass; every file
it read is as in commit `0727d71`): A0 (`a0-9`) to GDS with a sign-off run of
A0's build that ended with that session after its `lvs` check, and B0
(`b0-3`) through its post-route stage. The figures below come from it unless
another run is named.

Run `r10` (runs, Sixth full pass; a clean clone of `42c6ed5`) laid out both
outlines through the post-route stage and its antenna rounds. On the stage's
own extraction with the kit's rules, A0 (`a0-10`) ended with no pin over the
transition limit and no antenna net over a rule, B0 (`b0-4`) with 53 pins
over the limit and no antenna net, and hold at +0.075 ns (A0) and +0.042 ns
(B0). Both then stopped at the flow's routed-design check, because the
antenna buffers' nets had no routes, and wrote no routed database. Commit
`46fb89c` fixes that and adds a second round of transition repair; `r10` was
continued in its clone, and A0's routed database was then written with the
same figures and no net over an antenna rule on the flow's check; B0 was
still in detailed routing when this README was written. There is therefore no sign-off of either
outline from the present commit, and release 1.0 is not made.

Closed in A0 since `a0-7`: register clock pin transitions at tt_025C_1v80
(0.121 ns against 150 ps; each clock gate now drives at most 0.040 pF), and
the address and select registers at their macro pins (farthest 8.6 um, the
registers are put back after each antenna repair). Open:

- signal transitions at ss_100C_1v60: 187 pins over 0.5 ns in `a0-9`, worst
  0.597 ns, most of them antenna diodes at the far end of long nets. The
  post-route stage had judged them on the flow's own extraction rules, which
  read 65 of them; it now uses the kit's maximum rules, which read all 187,
  sizes the drivers up and puts repeaters on the nets that the strongest
  driver leaves over the limit (0 left in `a0-10` before its stop, 53 in
  `b0-4`, now followed by a second round);
- two nets over the antenna ratio on met1 after the last repair round in
  `a0-9`; `a0-10` mended them with a buffer at each gate, on the flow's
  check only;
- B0: no sign-off, hand-off view or project check from a routed database
  since `b0-3`; B0 hold after the post-route stage was -0.038 ns in `b0-3`
  and +0.042 ns in `b0-4`, on different extraction rules. On the kit's
  maximum rules B0's video clock repeater and its taps read 0.62 ns and two
  SRAM address pins and one select pin up to 0.60 ns; the video tree and the
  sizing of macro pin registers were changed for this (runs, Sixth full
  pass) and have not yet been routed;
- the clock gates' own clock inputs see up to 0.295 ns at tt_025C_1v80, inside
  the 0.5 ns limit of every pin but above the 150 ps that the registers meet
  (a weakness, not a target miss).

Open items are listed in `tb/pending`. `runs/signoff.csv` still holds the figures of run `a0-7`, because the recording sign-off run of `a0-9` ended before its `record` check. The design has one
level, so flat timing across a hierarchy does not apply.

| Target (specification) | Limit | Measured (A0 unless B0 is named) | Run, commit |
|---|---|---|---|
| Block time, sustained workload | at most 528 core clocks | passes (sign-off `bench`) | `a0-9`, `0727d71` |
| Setup and hold slack, both modes, all corners | not negative | passes (sign-off `slack`, 45 of 45 items) | `a0-9`, `0727d71` |
| Core clock insertion delay | at most 3.5 ns | 3.072 ns at ss_100C_1v60 with the 5% late derate (2.926 ns without), 1.828 at tt, 1.302 at ff; B0 3.024 ns at ss | `make clock-report`, `a0-9` and `b0-3`, `0727d71` |
| Core clock skew | at most 0.7 ns | 0.525 ns at ss_100C_1v60, 0.328 at tt, 0.231 at ff; B0 0.527, 0.361, 0.284 | `make clock-report`, `a0-9` and `b0-3`, `0727d71` |
| Register clock pin slew at tt_025C_1v80 | at most 150 ps | 121 ps (B0 128 ps); sign-off `clocks` passes | `make clock-report`, sign-off `clocks`, `a0-9`, `0727d71` |
| Transitions at ss_100C_1v60 | at most 0.5 ns | 0.597 ns, 187 pins over (open) | sign-off `electrical`, `a0-9`, `0727d71` |
| Static IR drop per rail | 3% | 0.59% on VDD | sign-off `ir`, `a0-9`, `0727d71` |
| Die area (A0 outline goal) | at most 7,310,000 um2 | 7,309,930 um2 (3,812.02 x 1,917.60 um) | sign-off `goals`, `a0-7`, `228d2c7` |
| Planned size | about 36,000 cells in the requirements' estimate, corrected to about 49,500 (specification, Planned size); sign-off's size basis 72,000 | 49,531 cells after synthesis | sign-off `size`, `a0-7`, `228d2c7` |
| Utilization at floorplan | 43% | 42.92% | RTL freeze, `place-3`, `5fb443b` |
| B0 outline | 48.0% utilization, whole sites | core width 3,390.66 um (7,371 sites), die 3,410.90 x 1,917.60 um | B0 floorplan check, `b0-3`, `0727d71` |
| Scan chains | 9, core chains balanced | 8 x 1,144 or 1,145 core flops, 101 video flops; shift simulation passes on both outlines | `make scan-shift-final`, `b0-scan-shift-final`, `a0-9` and `b0-3`, `0727d71` |
| Address and select registers at their macro pins | within 10 um | 8.6 um (both outlines) | `make check-final`, `b0-check-final`, `a0-9` and `b0-3`, `0727d71` |
| Coverage | 90% of lines and branches | passes | sign-off `coverage`, `a0-9`, `0727d71` |
| Mutants caught | 85% of 30, 70% of 20 in control | passes | sign-off `mutants`, `a0-9`, `0727d71` |
| Routing | clean | passes | sign-off `routing`, `a0-9`, `0727d71` |
| Antennas | clean | 2 nets over the ratio (open) | sign-off `antenna`, `a0-9`, `0727d71` |
| LVS | clean | passes, 11 of 11 items | sign-off `lvs`, `a0-9`, `0727d71` |
| DRC | clean | not ended in this run; passed in `a0-7` | sign-off `drc`, `a0-7`, `228d2c7` |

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
