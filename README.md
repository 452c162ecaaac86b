# Yaqui-RMP remap engine

The remap engine of a four-camera parking-assist SoC builds a 1280x720 top or
side view from four 1280x800 cameras, one 8-bit plane of a 4:2:0 frame at a
time. It walks presorted per-block lists of compressed 32x16 source tiles,
prefetches and decodes the tiles into eight SRAM banks, and filters every
output sample with a separable 4x4 bicubic filter at one sample per clock. It
is a flat sky130hd block (`remap`) at 83.3 MHz (12.0 ns) with an asynchronous
74.25 MHz video clock on its output side, ten SRAM macros and about 49,000
standard cells. A0 is its first outline and B0 a narrower one. The B0 ECO
limits the AXI reader to two outstanding read bursts by rewiring one gate of
B0's routed database in metal.

![Routed remap, A0 outline, signal wires only](doc/layout_routed.png)

The picture (`make picture`) shows the signal wires of the routed A0
database of release 1.2's run `r19` (`a0-18`, commit `99fa14a`; runs,
Release 1.2): banks in two rows around the central channel, the list buffer
in the west of the channel, and the output FIFO beside the east pins. Nets
between the channel and the bank rows pass through the gaps between the
banks and between the two list buffer macros.

## Release 1.2

**Release 1.2 is commit `99fa14a`, tagged `v1.2`. A0, B0 and the B0 ECO are
signed off in one run.** One `make signoff FLOW_CORES=7
SIGNOFF_FLAGS=--release` from a clean clone of that commit with an empty
home folder (run `r19`; runs, Release 1.2) built A0 (`a0-18`), B0
(`b0-14`) and the ECO on B0 (`eco-5`) from the sources in 149 minutes:

```
SIGNOFF PASS remap: 30 passed; not applicable: lock, frozen, levels, faults
SIGNOFF PASS remap_b0: 31 passed; not applicable: lock, levels, faults
SIGNOFF PASS remap_b0_eco: 31 passed; not applicable: lock, levels, faults
remap: 10 passed, 0 failed
remap_b0: 8 passed, 0 failed
remap_b0_eco: 8 passed, 0 failed
```

`lock` is not applicable in a clone outside the main checkout; there,
`signoff lock` finds the project's copy of the limits equal to the lock.

Release 1.2 lays out both outlines again, and runs the B0 ECO again on the
new B0, to repair two faults of releases 1.0 and 1.1 (runs, Mended
sources). The prefetcher's block queue writes the entry of the record under
parse only in the clock that starts the record: at lookahead 8, with eight
blocks queued behind one loading tile, a waiting parser overwrote the head
entry and the plane ended in `cmd_error` (bench case `residency`, third
plane, which fails on the RTL of release 1.1). The shift constraints hold
both reset pins at 1, as the specification's Test mode states, and the reset
pins' exceptions stand in the `func` constraints and the flow's only. The B0
ECO patch applies to the mended sources unchanged. B0 keeps its delivered
width of 7,371 core sites rather than deriving it again from the netlist.

The figures below come from run `r19` and commit `99fa14a`: sign-off's
report of each outline, the clock reports and the floorplan checks of the
same build. The block time of four new tiles a block comes from its own
bench run at the same commit, and that of two new tiles a block against the
latency from its sweep on the same RTL (runs, Two new tiles a block).

| Target (specification) | Limit | A0: `a0-18` (`r19`, `99fa14a`) | B0: `b0-14` (`r19`, `99fa14a`) | B0 ECO: `eco-5` (`r19`, on `b0-14`) | Source |
|---|---|---|---|---|---|
| Block time, sustained workload at `DECODE_SAMPLES` 2, with at most two new tiles a block, lookahead 4 and AXI first-beat latency 30 | at most 528 core clocks | 513, and 1,535 (mean 1,017.4) with four new tiles a block, open | 513, and as A0 with four new tiles a block (same RTL) | 513 (two bursts); with two new tiles in every block and tiles of the largest size, up to 555 at latency 30 and within 528 up to latency 24; and 1,536 (mean 1,017.4) with four new tiles a block, open | sign-off `bench`; four new tiles a block at lookahead 4 and latency 16: `make bench-four-new-tiles` (runs, Four new tiles a block); two new tiles a block against the latency: `make bench-two-new-tiles` (runs, Two new tiles a block) |
| Setup slack, both modes, all corners | not negative | +0.125 ns (`func`, ss_100C_1v60) | +0.256 ns (`func`, ss_100C_1v60) | +0.256 ns (`func`, ss_100C_1v60) | sign-off `slack` |
| Hold slack, both modes, all corners | not negative | +0.087 ns (ff_n40C_1v95) | +0.064 ns (ff_n40C_1v95) | +0.064 ns (ff_n40C_1v95) | sign-off `slack` |
| Core clock insertion delay (late derate) | at most 3.5 ns | 3.128 ns at ss_100C_1v60, 1.788 at tt, 1.204 at ff | 3.087, 1.764, 1.193 ns | 3.087, 1.764, 1.193 ns | `make clock-report`, `b0-clock-report`, `b0-eco-clock-report` |
| Core clock skew | at most 0.7 ns | 0.520 ns at ss_100C_1v60, 0.309 at tt, 0.192 at ff | 0.533, 0.306, 0.202 ns | 0.533, 0.306, 0.202 ns | `make clock-report`, `b0-clock-report`, `b0-eco-clock-report` |
| Register clock pin slew at tt_025C_1v80 | at most 150 ps | 122 ps | 131 ps (clock report 0.129 ns) | 131 ps | sign-off `clocks`; clock report |
| Port skew of each clock in `func` | at most 0.5 ns | core clock 0.171 ns, video clock 0.131 ns at ss_100C_1v60 | core clock 0.211 ns, video clock 0.163 ns at ss_100C_1v60 | core clock 0.211 ns, video clock 0.163 ns at ss_100C_1v60 | sign-off `clocks` |
| Transitions | at most 0.5 ns | no pin over; worst 0.306 ns at ss_100C_1v60 | no pin over; worst 0.320 ns at ss_100C_1v60 | no pin over; worst 0.320 ns at ss_100C_1v60 | sign-off `electrical` |
| Static IR drop per rail | 3% | 0.59% (10.6 mV) | 0.52% (9.4 mV) | 0.52% (9.4 mV) | sign-off `ir` |
| Power (workload, tt_025C_1v80) | none | 159.3 mW | 159.3 mW | 159.4 mW | sign-off `power` |
| Die | A0 at most 7,310,000 um2; B0 at most 3,410.90 um wide | 7,309,930 um2 (3,812.02 x 1,917.60 um) | 6,540,742 um2 (3,410.90 x 1,917.60 um) | B0's | sign-off `goals` |
| Planned size | about 36,000 cells in the requirements' estimate, corrected to about 49,500 (specification, Planned size); sign-off's size basis 72,000 | 49,101 cells after synthesis; 67,770 placed | the same netlist; 68,919 placed | 49,290 in the reference netlist; B0's 68,919 placed, none added or removed | sign-off `size` |
| Utilization | A0 43% at floorplan; B0 48%, whole sites | 42.91% | 47.99%, core 3,390.66 um wide (7,371 sites) | B0's | floorplan checks |
| Pins | B0 keeps A0's west, north and south pins, and the east pins' order | 239 pins, as `handoff/remap_pins.txt` | as A0's, and as `handoff/remap_b0_pins.txt` | as B0's (`b0-eco-compare-pins`, `make handoff-b0-eco`) | `b0-compare-pins`, `make handoff`, `make handoff-b0` |
| Scan chains | 9, core chains balanced | 8 x 1,144 or 1,145 core flops, 101 video flops; shift simulation passes | the same chains; shift simulation passes | the same chains; shift simulation passes | `scan-shift-final`, `b0-scan-shift-final`, `b0-eco-scan-shift-final` |
| Address and select registers at their macro pins | register and driver within 10 um | 8.6 um, no delay cell | 8.6 um, no delay cell | 8.6 um, no delay cell | `scripts/check_floorplan.tcl` on the final database |
| Coverage | 90% of lines and branches | 99.0% and 98.4% | 99.0% and 98.4% | 99.0% and 98.4% (patched RTL) | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% and 100% | 90% and 100% | 90% and 100% | sign-off `mutants` |
| Routing, antennas, LVS, DRC | clean | pass; 0 router and 0 DRC markers | pass; 0 router and 0 DRC markers | pass; 0 router and 0 DRC markers | sign-off `routing`, `antenna`, `lvs`, `drc` |
| ECO changes (the ECO's own goals, from its plan) | no cell moved, added or removed; at most 4 nets rerouted | | | 0 moved, 0 added, 0 removed; 4 nets rerouted; all seven frozen items unchanged | sign-off `frozen`, `goals` |
| ECO equivalence | the final netlist proved against the patched RTL's reference netlist and against the patched RTL | | | `equiv`: 112 of 112 outputs and 9,283 of 9,283 registers proved; `rtl`: 112 outputs and 9,378 of 9,390 registers proved, the rest with no difference in 64 random runs of 20,000 cycles | sign-off `equiv`, `rtl` |

Timing and the clock figures rest on the SRAM macros' typical-only timing
view (with 10% derates) and are estimates. The clock report judges the
insertion delay with the constraints' late derate, the conservative reading.
Mutants 6, 18 and 28 survive sign-off's mutation check in these runs: 6 and
18 are argued to have no effect at the ports in doc/testbench.rst, and 28,
which no run of the top-level bench reaches, is killed by the unit bench of
the position walk (`make unit-interp-fault`), which sign-off's check does not
run.

## Release 1.1

**Release 1.1 is commit `9ba06f1`, tagged `v1.1`.** One `make signoff
FLOW_CORES=7 SIGNOFF_FLAGS=--release` from a clean clone of that commit with
an empty home folder (run `r15`; runs, Release 1.1) built A0 (`a0-15`), B0
(`b0-10`) and the ECO (`eco-3`) in 226 minutes and signed off all three:

```
SIGNOFF PASS remap: 30 passed; not applicable: lock, frozen, levels, faults
SIGNOFF PASS remap_b0: 31 passed; not applicable: lock, levels, faults
SIGNOFF PASS remap_b0_eco: 31 passed; not applicable: lock, levels, faults
remap: 10 passed, 0 failed
remap_b0: 8 passed, 0 failed
remap_b0_eco: 8 passed, 0 failed
```

Its layouts carry the two faults that release 1.2 repairs. It gave the
figures of release 1.0's targets table (the README of commit `779062e`,
which records the release); it builds from its tag (`git checkout v1.1`,
then `make signoff`).

## Release 1.0

**Release 1.0 is commit `5e1344e`, tagged `v1.0`.** One `make signoff
FLOW_CORES=7 SIGNOFF_FLAGS=--release` from a clean clone of that commit with
an empty home folder (run `r13`; runs, Release 1.0) built A0 (`a0-13`) and
B0 (`b0-8`) and signed off both:

```
SIGNOFF PASS remap_b0: 30 passed; not applicable: lock, rebuilt, levels, faults
SIGNOFF PASS remap: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
remap: 9 passed, 0 failed
remap_b0: 8 passed, 0 failed
```

The B0 ECO's first run, `eco-1` (commit `de9771b`, on `b0-8`), passed
sign-off on its own, outside a release run. Release 1.0 carries the two faults that release 1.2
repairs. Its targets table, from r13 and `eco-1`, is in the README of
commit `5b01861`, which records the release; it builds from its tag (`git
checkout v1.0`, then `make signoff`).

## B0 ECO

From the B0 ECO stepping on, the memory fabric switch's read port tracks at
most two outstanding read bursts, so the AXI reader commits at most two. The
change is an ECO in the requirements' form: it leaves the release's RTL,
constraints and flow unchanged, and they still build A0 and B0;
`eco/b0_two_bursts.patch` changes the RTL, bench, specification and
interface text of a copy in `build/eco/src`, whose synthesized netlist is
the reference for equivalence; and `eco/b0_two_bursts.tcl` changes B0's
routed database (doc/physical.rst, B0 ECO). It finds the one gate that
compares the burst counter with 4 and rewires two of its inputs to compare
with 2, one of them to the counter register's free inverted output. No cell
is added, removed, resized or moved, and only the four nets of that gate get
new wires, which are routed in a session of their own because the router
cannot route B0's database as loaded (runs, B0 ECO). Where a change's nets
miss, the stage now repairs only what the change needs (`eco/repair.tcl`:
stronger drivers, load buffers, sizing along the worst path through the
change, delay cells at hold endpoints, all on filler sites with no other
cell moved) and routes the repair in the same scratch session; this change
needs none, and the repair has run only in its tests, with margins that the
change does not have (runs, B0 ECO, Repair where the change needs it).

In release 1.2 the ECO runs on `b0-14` (`eco-5`, run `r19`, above): the
same gate rewired, the same four nets routed, no repair, and the project
steps of the ECO (its floorplan and chain check, pin comparison with A0,
scan shift simulation, clock report and `make handoff-b0-eco`, whose pin
file equals B0's) and its sign-off passed. `make signoff` keeps the
sign-off runs to two at once, since three side by side took the machine's
memory in a release run (runs, Release 1.1).

## Status

Closed: every target of the specification on both outlines and the B0 ECO,
in one `make signoff` of the release commit `99fa14a` (release 1.2), with
sign-off's release bars, but the block time of four new tiles a block. The
RTL was frozen at commit `05af42b` (runs, RTL freeze) for release 1.0;
since then only the prefetcher's block queue has changed in it, and the
reset pins' exceptions in the constraints (Release 1.2, above). `make
signoff` builds both outlines and the B0 ECO from a clean checkout: A0 to
placement, then A0 and B0 (the narrower outline, from A0's placed netlist)
side by side through scan chains, the buffered H-tree of the core clock,
routing, a post-route clock balance with setup and hold repair on extracted
wires, transition and antenna rounds, a buffer at any output port still
without one (B0's `out_data[1]`), fill and GDS (doc/physical.rst); then,
side by side for the three, each as soon as its layout is done, the
project's checks, the hand-off views and every sign-off check, the ECO's
after its patched copy, reference synthesis and stage on B0's routed
database, with at most two sign-off runs at once (B0's after the ECO's
checks, the ECO's after A0's). It ends with one line of result for each.
`signoff/pending` lists one open item, the block time of four new tiles a
block (targets, above).

`runs/signoff.csv` holds the figures of `a0-18`, `b0-13` and the ECO's
`eco-4` (run `rec17`; runs, Release 1.2), which release 1.2's run compared
with (`b0-14` is `b0-13` with the port buffer, within the file's
tolerance); release 1.1 was compared with those of `a0-13` and `b0-8` (run
`rec13`; runs, After release 1.0) and of `eco-1`.

Since release 1.0 the hand-off LEF of every outline gives each signal pin
the partial metal, side wall and cut areas of its net inside the block per
layer, with its gate and diffusion areas, read back and compared with the
routed database by `make handoff-antenna` (integration notes, Antenna
figures). A new hold delay cell at a macro pin is placed beside its
register, and its CI test requires 2 um of the 10 um reach left (runs,
After release 1.0). Neither changes a routed result of A0 or B0: the LEF
step comes after the layout, and the delay cell step moves nothing when no
delay cell is added, which no routed run has done.

Open:
- The block time of four new tiles a block at `DECODE_SAMPLES` 2: 1,535 core
  clocks at worst, over 528 (`signoff/pending`; targets, above).
- B0's post-route repair (`b0-14`) still left 4 pins over the transition
  limit after its second round; the antenna rounds' new wires took them
  under it, so no transition round was needed. Whether the repair alone
  would have ended under the limit is not known.
- The case `four_new_tiles` has blocks of four to six tiles, not the 16-tile
  blocks of the design review's DR-2, and fetches tiles again in every block
  row.
- Neither the Murphi model of the prefetch pipeline, which builds a block
  outside a queue, nor the slot unit bench, which never fills the eight-entry
  block queue, could show the lookahead 8 fault; neither was changed.
- The B0 ECO patch must find every line at its own place (`eco/source.mk`
  refuses an offset), so a bench or document edit above a hunk needs the
  hunk written again.
- Detailed routing cannot run on B0's routed database as loaded in a session
  of its own: it stops on RESET_B pins of untouched reset nets (DRT-1231),
  even with four arbitrary nets to route and on the routing stage's own
  database; A0's is not affected (`make reroute-test`). The ECO therefore
  routes its nets in a scratch session with the other nets' nearby wires as
  obstructions. The cause was not found.
- The ECO stage's repair is the only repair on a loaded routed database,
  and it repairs only paths and nets of the change; the flow's own
  post-route repair still runs only inside the routing stage's session. The
  repair has run only under margins set for its tests (runs, B0 ECO).
- The clock gates' own clock inputs see up to 0.291 ns at tt_025C_1v80 in
  A0 (0.331 ns in B0), above the 150 ps that the registers meet, and up to
  0.429 ns (A0) and 0.498 ns (B0) at ss_100C_1v60, inside the 0.5 ns limit
  of every pin; B0's leaves 2 ps.
- The global router does not keep clock nets to met3 and met4 (`set_routing_layers -clock`);
  the flow guides the tree's trunk and level nets again before detailed
  routing where they ran on met1 or met2, but arm nets still run partly on
  met1 and met2.
- No routed run has added a hold delay cell at a macro pin register. Placed
  beside its register, such a cell still ends out of the 10 um reach at 5 of
  the 206 pins of A0's placed database when tried one pin at a time, where
  the registers stand in a column along a macro's side edge.
- No chip-level antenna check has been run on the hand-off abstracts, and
  whether OpenROAD's `check_antennas` uses the partial areas is not known.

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
| `make ci` | the test command: lint, the test of the flow's input copy and its fault run, model self-tests, case regeneration check, the slot unit bench, the position walk unit bench and its run against a copy with the position walk mutant (which must fail), the four-state bench and its fault run, `signoff run --only lock,design,coverage` and `--only lock,design,bench,mutants`, the ECO configuration's `--only lock,design,bench` on the patched copy, the patched bench on the released RTL (which must fail on the outstanding count alone) and the patch check's fault run, the flow through placement with its checks and the floorplan and chain check, that check on a database with one bank turned over, on one with a delay cell 40 um from its macro pin and on one with a chain opened (all must fail), the post-route step that places a new delay cell beside its macro pin register, run on that delay cell (the check must then pass, with 2 um of the reach left) and with the old placement (which must fail), the ECO's search and rewiring on the placed database and on its own result (which must find nothing), the scan shift simulation and its fault run, and `signoff run --early` on the placed database |
| `make signoff` | everything from the sources to GDS for both outlines and the B0 ECO: A0 through placement, then A0 and B0 (from A0's placed netlist) side by side to GDS; then, side by side for A0 (once A0 is routed), B0 and the ECO (once B0 is routed; the ECO first builds its patched copy and reference netlist and runs its stage on B0's routed database), the floorplan and chain check on the routed database, the scan shift simulation on the final netlist, the clock report at three corners, the hand-off views with their checks, and every sign-off check, with A0's four-state bench, clock report fault run and hand-off fault runs, B0's outline fault run and pin comparison with its fault run, and the ECO's pin comparison; each outline's sign-off run comes after its checks, B0's also after the ECO's checks and the ECO's after A0's sign-off run, so that at most two go at once; it ends with one line of result for each |
| `make signoff SIGNOFF_FLAGS=--release` | the same, with every sign-off run under the release bars (every check, nothing open) |
| `signoff run signoff/remap.toml --record` | the whole sign-off on a built tree, writing its figures to `runs/signoff.csv`, which the `record` check compares later runs with; sign-off refuses `--record` with `--release`, so the file is written and committed before a release run |
| `make bench`, `make mutants` | the testbench, and the testbench with mutants, under sign-off |
| `make bench-four-new-tiles` | outside CI: the bench on the case `four_new_tiles` (lookahead 4, AXI first-beat latency 16), which fails while a block takes over 528 core clocks; it fails today, the open item of `signoff/pending` |
| `make bench-two-new-tiles` | outside CI: the bench on the case `two_new_tiles` at AXI first-beat latencies of 10 to 100, on the released RTL and on the B0 ECO's patched copy, printing each lookahead's worst block and the largest latency at which every block is within 528 core clocks |
| `make model` | the Murphi models of the slot protocol (outside CI) |
| `make place`, `make cts`, `make route`, `make finish` | the flow up to placement, the clock trees, routing, and fill with GDS, under `build/flow` |
| `make reroute-test`, `make reroute-test-fault` | on the built routed database, outside CI: 20 nets rerouted in a session of its own must leave no marker; on a copy written again after an extraction the test must fail (DRT-1010) |
| `make handoff` | the A0 hand-off folder `build/handoff/remap`: GDS, abstract LEF with supply pins at the met5 strap ends, netlists with and without supply pins, SPEF and Liberty at each corner, a self-contained SDC for each mode and the pin file, which must equal `handoff/remap_pins.txt`; `make handoff-b0` does the same for B0 |
| `make b0-eco-finish`, `make b0-eco-signoff-all` and the other `b0-eco-` and `eco-` targets | the B0 ECO: the patched copy and its reference synthesis, the changed nets routed in a session of their own, the ECO on B0's routed database, final report and GDS, its checks (floorplan and chains, pins against A0, scan shift, clock report), `make handoff-b0-eco` and `signoff run signoff/remap_b0_eco.toml`, each on its own (doc/physical.rst, B0 ECO) |
| `make b0-eco-repair-test`, `make b0-eco-repair-test-signoff` | on B0's routed database, outside CI: the ECO stage with margins that the change does not have (hold 0.45 ns and transition slack 0.30 ns in one run, setup 3.50 ns in another), which must plan a repair, route it and meet the margins; the first run's layout to GDS and the sign-off checks that a repair touches |
| `make handoff-antenna`, `make handoff-antenna-fault` | the hand-off LEF read back in a fresh session, each signal pin's antenna figures against the routed database; the same on a copy without one pin's figures, which must fail |
| `make b0-finish`, `make b0-signoff-all` and the other `b0-` targets | the B0 outline from A0's stitched netlist to GDS, its checks (floorplan and chains, pin comparison with A0 and its fault run, scan shift, clock report) and `signoff run signoff/remap_b0.toml`, each on its own |
| `make cases` | regenerate `tests/cases` from the reference model |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; the top is `remap` |
| `tb/` | top-level testbench, the slot and position walk unit benches, the four-state bench, the scan shift bench, the block time run of four new tiles a block |
| `model/` | reference model, tile codec, list tool, case generator, Murphi models |
| `eco/` | the B0 ECO: the patch, its copy and reference synthesis, the ECO stage, its repair and its scratch routing session |
| `tests/` | generated bench cases, the faults that the project's checks must catch, the test of the flow's input copy, the run of the delay cell step on the placed database and the reroute test of a routed database |
| `constraints/` | SDC for the modes `func` and `shift` and for the flow |
| `flow/` | flow settings and Tcl scripts for each stage |
| `scripts/` | run-time macro views, the floorplan and chain check, the clock report, the hand-off views, the slots that keep full sign-off runs to two at once |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface description, unit interfaces, floorplan, power grid and clock trees, slot protocol models, testbench, design review |
| `runs/` | run table, run records and the recorded sign-off figures (`signoff.csv`) |
