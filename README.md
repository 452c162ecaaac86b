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
database of release run `r13` (`a0-13`, commit `5e1344e`): banks in two rows
around the central channel, the list buffer in the west of the channel, and
the output FIFO beside the east pins. Nets between the channel and the bank
rows pass through the gaps between the banks and between the two list buffer
macros.

## Release 1.0

**Release 1.0 is commit `5e1344e`, tagged `v1.0`. Both outlines are signed
off in one run.** One `make signoff FLOW_CORES=7 SIGNOFF_FLAGS=--release`
from a clean clone of that commit with an empty home folder (run `r13`;
runs, Release 1.0) built A0 (`a0-13`) and B0 (`b0-8`) from the sources. Its
two sign-off verdicts, and the result line of each outline that ends the
make:

```
SIGNOFF PASS remap_b0: 30 passed; not applicable: lock, rebuilt, levels, faults
SIGNOFF PASS remap: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
remap: 9 passed, 0 failed
remap_b0: 8 passed, 0 failed
```

`lock` is not applicable in a clone outside the main checkout; there,
`signoff lock` finds the project's copy of the limits equal to the lock.

Every figure below comes from that run and commit: sign-off's report of each
outline, the clock reports and the floorplan checks of the same build.

| Target (specification) | Limit | A0: `a0-13` (`r13`, `5e1344e`) | B0: `b0-8` (`r13`, `5e1344e`) | Source |
|---|---|---|---|---|
| Block time, sustained workload | at most 528 core clocks | 513 | 513 | sign-off `bench` |
| Setup slack, both modes, all corners | not negative | +0.264 ns (`func`, ss_100C_1v60) | +0.093 ns (`func`, ss_100C_1v60) | sign-off `slack` |
| Hold slack, both modes, all corners | not negative | +0.072 ns (ff_n40C_1v95) | +0.054 ns (ff_n40C_1v95) | sign-off `slack` |
| Core clock insertion delay (late derate) | at most 3.5 ns | 3.223 ns at ss_100C_1v60, 1.838 at tt, 1.231 at ff | 3.015, 1.714, 1.150 ns | `make clock-report`, `b0-clock-report` |
| Core clock skew | at most 0.7 ns | 0.565 ns at ss_100C_1v60, 0.304 at tt, 0.192 at ff | 0.518, 0.298, 0.185 ns | `make clock-report`, `b0-clock-report` |
| Register clock pin slew at tt_025C_1v80 | at most 150 ps | 123 ps | 125 ps | clock report; sign-off `clocks` |
| Port skew of each clock in `func` | at most 0.5 ns | core clock 0.196 ns, video clock 0.141 ns at ss_100C_1v60 | core clock 0.239 ns, video clock 0.149 ns at ss_100C_1v60 | sign-off `clocks` |
| Transitions | at most 0.5 ns | no pin over; worst 0.319 ns at ss_100C_1v60 | no pin over; worst 0.335 ns at ss_100C_1v60 | sign-off `electrical` |
| Static IR drop per rail | 3% | 0.59% (10.6 mV) | 0.52% (9.3 mV) | sign-off `ir` |
| Power (workload, tt_025C_1v80) | none | 159.7 mW | 158.2 mW | sign-off `power` |
| Die | A0 at most 7,310,000 um2; B0 at most 3,410.90 um wide | 7,309,930 um2 (3,812.02 x 1,917.60 um) | 6,540,742 um2 (3,410.90 x 1,917.60 um) | sign-off `goals` |
| Planned size | about 36,000 cells in the requirements' estimate, corrected to about 49,500 (specification, Planned size); sign-off's size basis 72,000 | 49,531 cells after synthesis; 68,894 placed | the same netlist; 69,146 placed | sign-off `size` |
| Utilization | A0 43% at floorplan; B0 48.0%, whole sites | 42.92% | 48.00%, core 3,390.66 um wide (7,371 sites) | floorplan checks |
| Pins | B0 keeps A0's west, north and south pins, and the east pins' order | 239 pins, as `handoff/remap_pins.txt` | as A0's, and as `handoff/remap_b0_pins.txt` | `b0-compare-pins`, `make handoff`, `make handoff-b0` |
| Scan chains | 9, core chains balanced | 8 x 1,144 or 1,145 core flops, 101 video flops; shift simulation passes | the same chains; shift simulation passes | `scan-shift-final`, `b0-scan-shift-final` |
| Address and select registers at their macro pins | register and driver within 10 um | 8.6 um, no delay cell | 8.6 um, no delay cell | `scripts/check_floorplan.tcl` on the final database |
| Coverage | 90% of lines and branches | 99.0% and 98.4% | 99.0% and 98.4% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% and 100% | 90% and 100% | sign-off `mutants` |
| Routing, antennas, LVS, DRC | clean | pass; 0 router and 0 DRC markers | pass; 0 router and 0 DRC markers | sign-off `routing`, `antenna`, `lvs`, `drc` |

Timing and the clock figures rest on the SRAM macros' typical-only timing
view (with 10% derates) and are estimates. The clock report judges the
insertion delay with the constraints' late derate, the conservative reading.
Mutants 6, 18 and 27 survive sign-off's mutation check: 6 and 18 are argued
to have no effect at the ports in doc/testbench.rst, and 27, which no run of
the top-level bench reaches, is killed by the unit bench of the position walk
(`make unit-interp-fault`), which sign-off's check does not run.

## Status

Closed: every target of the specification on both outlines, in one
`make signoff` of the release commit, with sign-off's release bars. The RTL
is frozen at commit `05af42b` (runs, RTL freeze). `make signoff` builds both
outlines from a clean checkout: A0 to placement, then A0 and B0 (the
narrower outline, from A0's placed netlist) side by side through scan
chains, the buffered H-tree of the core clock, routing, a post-route clock
balance with setup and hold repair on extracted wires, fill and GDS, then
the project's checks, the hand-off views and every sign-off check for each
outline, ending with one line of result for each. `tb/pending` and
`signoff/pending` have no open items. `runs/signoff.csv` holds the figures
of the release run's `a0-13` and `b0-8`, from `--record` sign-off runs of
r13's build in clones of `5b01861` (run `rec13`: `SIGNOFF PASS remap` and
`SIGNOFF PASS remap_b0`, with `lock` run and passed; runs, After release
1.0). The release run's own `record` check had passed against the earlier
figures of `a0-12` and `b0-7`.

The commits after `5e1344e` build no new layout and change no flow step's
behaviour: they record r13's figures, make the flow's stages rerun by
content (below), and run the post-route step that places hold delay cells
at macro pin registers in CI, moved unchanged into a file of its own; and
they add a test that reroutes the routed database in a session of its own.
Both sign-off configurations now also name the committed pin files under
`[[rebuilt]]`, so that sign-off itself compares them with the ones that
`make handoff` builds; `signoff run --only lock,rebuilt` on r13's build
passes for both outlines (in r13's own runs `rebuilt` was not applicable).
Built from a clean clone of `ab869ec` at 7 threads (run `eq`), every stage
log from synthesis through global routing equals r13's once paths and run
times are taken out; the later stages were not rebuilt.

Open, none of them a target miss:
- The clock gates' own clock inputs see up to 0.249 ns at tt_025C_1v80 in
  A0 (0.254 ns in B0), inside the 0.5 ns limit of every pin but above the
  150 ps that the registers meet.
- The global router does not keep clock nets to met3 and met4 (`set_routing_layers -clock`);
  the flow guides the tree's trunk and level nets again before detailed
  routing where they ran on met1 or met2, but arm nets still run partly on
  met1 and met2.
- No routed run has added a hold delay cell at a macro pin register, so the
  step that sets such a cell beside its register has not run in a routed
  flow. CI runs it on the placed database (`make check-floorplan-delay-cell`):
  there the cell ended 9.99 um from its pin, inside the 10 um reach by
  0.01 um, two rows from its register (doc/physical.rst, Registers at macro
  pins).
- The post-route repair runs only inside the routing stage's session. A
  session that loads the routed database from its file can now reroute it
  (`make reroute-test`, 20 nets, 0 markers on `a0-13`); the DRT-1010 stops
  of earlier runs came from databases written after an extraction, which
  `make reroute-test-fault` shows (runs, After release 1.0). A stand-alone
  repair stage has not been written.

The design has one level, so flat timing across a hierarchy does not apply.

## Using it

The project needs these tools, all installed on the build machine:
`signoff` (the sign-off command), OpenROAD-flow-scripts at `$FLOW_HOME`,
Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 and the
sky130A kit at `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros). Rumur is
needed only for `make model`.

The flow reads its committed inputs (`rtl/`, `constraints/`, `flow/`,
`scripts/`) from a copy in `build/src`, which `flow/mirror.py` brings up to
date each time make starts and writes only where a file's content differs.
A stage therefore reruns when one of its inputs changes in content; a fresh
checkout beside a kept build folder, which gives every file a new date,
reruns nothing.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, the test of the flow's input copy and its fault run, model self-tests, case regeneration check, the slot unit bench, the position walk unit bench and its run against a copy with mutant 27 (which must fail), the four-state bench and its fault run, `signoff run --only lock,design,coverage` and `--only lock,design,bench,mutants`, the ECO configuration's `--only lock,design,bench` on the patched copy, the patched bench on the released RTL (which must fail on the outstanding count alone) and the patch check's fault run, the flow through placement with its checks and the floorplan and chain check, that check on a database with one bank turned over, on one with a delay cell 40 um from its macro pin and on one with a chain opened (all must fail), the post-route step that places a new delay cell beside its macro pin register, run on that delay cell (the check must then pass, with 2 um of the reach left) and with the old placement (which must fail), the ECO's search and rewiring on the placed database and on its own result (which must find nothing), the scan shift simulation and its fault run, and `signoff run --early` on the placed database |
| `make signoff` | everything from the sources to GDS for both outlines and the B0 ECO: A0 through placement, then A0 and B0 (from A0's placed netlist) side by side to GDS; then, side by side for A0, B0 and the ECO (which first builds its patched copy and reference netlist and runs its stage on B0's routed database), the floorplan and chain check on the routed database, the scan shift simulation on the final netlist, the clock report at three corners, the hand-off views with their checks, and every sign-off check, with A0's four-state bench, clock report fault run and hand-off fault runs, B0's outline fault run and pin comparison with its fault run, and the ECO's pin comparison; it ends with one line of result for each |
| `make signoff SIGNOFF_FLAGS=--release` | the same, with every sign-off run under the release bars (every check, nothing open) |
| `signoff run signoff/remap.toml --record` | the whole sign-off on a built tree, writing its figures to `runs/signoff.csv`, which the `record` check compares later runs with |
| `make bench`, `make mutants` | the testbench, and the testbench with mutants, under sign-off |
| `make model` | the Murphi models of the slot protocol (outside CI) |
| `make place`, `make cts`, `make route`, `make finish` | the flow up to placement, the clock trees, routing, and fill with GDS, under `build/flow` |
| `make reroute-test`, `make reroute-test-fault` | on the built routed database, outside CI: 20 nets rerouted in a session of its own must leave no marker; on a copy written again after an extraction the test must fail (DRT-1010) |
| `make handoff` | the A0 hand-off folder `build/handoff/remap`: GDS, abstract LEF with supply pins at the met5 strap ends, netlists with and without supply pins, SPEF and Liberty at each corner, a self-contained SDC for each mode and the pin file, which must equal `handoff/remap_pins.txt`; `make handoff-b0` does the same for B0 |
| `make b0-eco-finish`, `make b0-eco-signoff-all` and the other `b0-eco-` and `eco-` targets | the B0 ECO: the patched copy and its reference synthesis, the changed nets routed in a session of their own, the ECO on B0's routed database, final report and GDS, its checks (floorplan and chains, pins against A0, scan shift, clock report), `make handoff-b0-eco` and `signoff run signoff/remap_b0_eco.toml`, each on its own (doc/physical.rst, B0 ECO) |
| `make handoff-antenna`, `make handoff-antenna-fault` | the hand-off LEF read back in a fresh session, each signal pin's antenna figures against the routed database; the same on a copy without one pin's figures, which must fail |
| `make b0-finish`, `make b0-signoff-all` and the other `b0-` targets | the B0 outline from A0's stitched netlist to GDS, its checks (floorplan and chains, pin comparison with A0 and its fault run, scan shift, clock report) and `signoff run signoff/remap_b0.toml`, each on its own |
| `make cases` | regenerate `tests/cases` from the reference model |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; the top is `remap` |
| `tb/` | top-level testbench, the slot and position walk unit benches, the four-state bench, the scan shift bench, and the open items |
| `model/` | reference model, tile codec, list tool, case generator, Murphi models |
| `eco/` | the B0 ECO: the patch, its copy and reference synthesis, the ECO stage and its scratch routing session |
| `tests/` | generated bench cases, the faults that the project's checks must catch, the test of the flow's input copy, the run of the delay cell step on the placed database and the reroute test of a routed database |
| `constraints/` | SDC for the modes `func` and `shift` and for the flow |
| `flow/` | flow settings and Tcl scripts for each stage |
| `scripts/` | run-time macro views, the floorplan and chain check, the clock report, the hand-off views |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface description, unit interfaces, floorplan, power grid and clock trees, slot protocol models, testbench, design review |
| `runs/` | run table, run records and the recorded sign-off figures (`signoff.csv`) |
