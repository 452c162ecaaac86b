Release 1.2
===========

Release 1.2 lays out A0 and B0 again from the mended sources (runs,
Mended sources) and runs the B0 ECO again on the new B0. Its release run,
``r19`` (commit ``99fa14a``, tagged ``v1.2``), signed off all three; it is
recorded at the end of this page. The runs before it show how the routing
stage came to that point. The first release run, ``r16``, stopped in B0's
routing stage; the flow was mended twice after it. The second, ``r17``, laid
out all three and passed every project step, but sign-off does not take
``--record`` under ``--release``, so no sign-off ran in it; its figures were
recorded in runs of their own (``rec17``), where A0 passed and B0 failed on
one output port without a buffer. Buffered at placement, that port led B0's
routing stage to a setup miss (``d21`` to ``d24``), and the third release
run, ``r18``, was stopped in it. With the buffer added in the routing stage
instead, B0 and the ECO passed sign-off outside a release run (``d25``).

Run ``r16``
-----------

A clean clone of ``9db71fd`` under an empty home folder, with only ``PATH``,
``PDK_ROOT``, ``PYTHON_EXE`` and ``FLOW_HOME`` set:

.. code-block:: text

   make signoff FLOW_CORES=7 "SIGNOFF_FLAGS=--release --record"

``--record`` was given because sign-off's ``record`` check compares each
outline's main figures with ``runs/signoff.csv``, which holds release 1.1's,
and the mended constraints move three of them beyond its tolerance. On r15's
routed A0 database with the new constraints (runs, Mended sources, Reset
pins in shift) sign-off counted 52,901 timed endpoints, 9 exceptions and 324
excepted endpoints, against 55,202, 8 and 4,926 in the file, where ``record``
allows 1,104, 0.02 and 0.02. The run was to write each outline's figures
into its clone's copy of the file, to be committed with the release. Two
earlier starts of the same run, on ``196ae1f`` and ``c6d9fbb``, were stopped
in synthesis by hand: the first for the port repeater (runs, Mended
sources, Run d16), the second for the ``--record`` flag.

It started at 23:38. A0 was placed at 23:51 and had its global route at
00:08; B0 was placed at 00:03 and had its global route at 00:18. A0's
routing stage ended at 01:39 with every figure of d16's: 0 markers, and on
its own extraction setup +0.150 ns, hold +0.087 ns and no pin over the
transition limit:

.. code-block:: text

   eco routed: worst hold 0.080 ns, worst setup 0.042 ns, 53 slew violations
   eco repaired: worst hold 0.088 ns, worst setup 0.149 ns, 0 slew violations
   antennas: 4 repair rounds after detailed routing, which left 0 markers
   eco after the antenna rounds (1): worst hold 0.087 ns, worst setup 0.150 ns, 0 slew violations
   transitions: 0 markers after the last detailed route

B0's routing stage stopped at 01:08, in the detailed route of the post-route
repair's first round:

.. code-block:: text

   eco transitions repaired: worst hold 0.057 ns, worst setup 0.280 ns, 2 slew violations
   eco: 0 macro pin registers turned back, 0 moved back, 48 cells legalized around them
   [ERROR DRT-0218] Guide is not connected to design for net clock_level2_10_0_0_output
   [ERROR DRT-0229] genGuides_split split_indices is empty on met3.
   [ERROR DRT-0218] Guide is not connected to design for net clock_level3_100_4_0_output

make ended at 01:39 with an error, once A0's routing stage had ended, and no
outline reached its checks or sign-off. B0's repair had got past the port
``scan_out[0]``, which had stopped d16 (``eco: 7 repeaters on nets that the
strongest driver leaves over the limit``, among 205 pins over the limit on
the routed wires), but stopped before its changes were routed.

Both nets are among the four trunk and level nets that the tree's guides
lead on met3 and met4 in B0 (``tree guides: 4 trunk and level nets guided
again``; doc/physical.rst, Clock trees); A0 has none, and B0 of r15 had one.

Run ``d17``
-----------

A clone of ``e410b99`` beside r16's build: B0's routing stage from r16's
global-route database, with the same thread count (7). ``e410b99`` gave the
tree's guides back to those of the four nets that the repair routed again.
It stopped as r16 had, at the same place and on the same two nets, and its
log shows why that did not help: the repair had routed neither of them
again.

.. code-block:: text

   eco: 0 trunk and level nets guided again on met3 and met4:
   [ERROR DRT-0218] Guide is not connected to design for net clock_level2_10_0_0_output

So the incremental global route writes its own guides for these nets
whether it routes them again or not. Since ``a32da7c`` every incremental
global route of the routing stage, in the repair and in the antenna rounds,
is followed by the tree's own guides for all of them, and the stage prints
the pins that the incremental guides left out of their gcells.

In the same clone, A0's routing stage was taken from r16's build (A0 has no
net guided again, so ``e410b99`` does not change it), and ``make
signoff-run-remap FLOW_CORES=7 SIGNOFF_FLAGS=--record`` finished A0 (layout
``a0-17``) and ran its checks and sign-off. The nine checks passed
(``remap: 9 passed, 0 failed``); sign-off did not:

.. code-block:: text

   SIGNOFF FAIL remap (not signed off): 27 passed; failed: placement, antenna; not applicable: lock, frozen, levels, faults, record
   figures: bench_block_cycles=513 synth_cells=49101 die_area_um2=7.3099e+06 core_area_um2=7.1886e+06 cell_area_um2=7.396e+05 wire_length_um=3.363e+06 power_mw=159.29 period_ns=12 setup_slack_ns=0.12167 hold_slack_ns=0.087059 timed_endpoints=52873 exceptions=9 excepted_endpoints=324 max_delays_ns=52

with these items:

.. code-block:: text

   taps 20.47 um (at most 15), from place31514 at (1009.7, 48.96) to a tap; 9 cells are too far
   nets 2 nets break an antenna rule: net31511 on met1 at place31511/A (ratio 562.80, at most 400.00), net36964 on met1 at antenna_buffer_1/A (ratio 555.22, at most 400.00)

The tap cells were locked from the floorplan through global routing, and
the post-route repair freed every locked cell after its first legalization,
not only those it had locked itself. The legalization around the macro pin
registers then moved taps: of A0's 60,073, 6 stand elsewhere in ``a0-17``
than in its global-route database, 3 of them in another row, such as
``TAP_TAPCELL_ROW_14_2091`` from (1,017.52, 48.96) to (1,017.52, 46.24) um,
beside ``place31514``. The same count on r15's databases gives 3 moved taps
in A0 (none to another row) and 7 in B0 (3 to another row), which
sign-off's distance check passed. Since ``5d39426`` the repair frees only
the cells that it locked.

OpenROAD's ``check_antennas`` on ``a0-17``'s final database also finds both
nets (``Found 2 net violations``). The routing stage had run all four
antenna rounds (diodes, diodes, buffers at three gates, diodes) and checked
nothing after the fourth. Since ``5d39426`` it may run buffers and diodes
once more and prints the count left after the last round.

With the new constraints, the timed endpoints (52,873), exceptions (9) and
excepted endpoints (324) differ from release 1.1's recorded figures as
expected (runs, Mended sources). ``--record`` wrote ``a0-17``'s figures into
the clone's ``runs/signoff.csv``; they were not committed, since A0 is to
be laid out again.

Run ``d18``
-----------

A clone of ``a32da7c`` beside r16's build: B0's routing stage from r16's
global-route database, 7 threads, from 02:15 to 04:31. The tree's guides
were given back after each incremental global route, and every detailed
route of the stage ran through:

.. code-block:: text

   tree guides, eco: clock_level3_100_4_0_output had 74 guides, 1 pins in no guide's gcell: {clock_arm_159/A (185 187)}
   eco routed: worst hold 0.037 ns, worst setup 0.280 ns, 205 slew violations
   eco repaired: worst hold 0.066 ns, worst setup 0.278 ns, 21 slew violations
   eco repaired again: worst hold 0.066 ns, worst setup 0.278 ns, 19 slew violations
   antennas: 3 repair rounds after detailed routing, which left 0 markers
   eco after the transition rounds: worst hold 0.064 ns, worst setup 0.284 ns, 12 slew violations
   transitions: 2 nets are left over the limit: slew_repeater_output33891 slew_repeater_output33892
   transitions: 0 markers after the last detailed route

The other three nets guided again had all their pins inside the
incremental guides' gcells, so a pin left out does not explain every stop.
The layout ``b0-12`` ends with 0 markers, setup +0.284 ns and hold +0.064 ns
on the stage's extraction, and 12 pins over the 0.5 ns transition limit
(up to 0.57 ns), on two nets. It was not finished or signed off: it still
has the tap step of ``a32da7c``, and the two nets would fail sign-off's
``electrical`` check.

Both nets are the last of a row of halfway repeaters. Their loads, a data
register at a bank's south pins, two placement buffers and their diodes,
stand in the strip between a bank and the core's edge, while the driving
net comes from the central channel:

.. code-block:: text

   slew_repeater33889 (buf_16) at (1,224.98, 486.88) um drives slew_repeater33891 (buf_8) at (1,227.74, 492.32) um
   slew_repeater33891 drives u_tile_cache.u_bank_5.write_data_south[30] at (1,209.80, 51.68), place26242, place26236 and three diodes, y 46.24 to 51.68
   bank 5: (913.10, 59.56) to (1,596.20, 476.10) um

The halfway point between a driver above bank 5 and loads below it lies on
the bank, and the repair moves such a point to the nearest place off the
macro and its 10 um margin: here the bank's north side (219.1 um away)
rather than its south side (219.4 um), beside the driver. Each round thus
put its repeater next to the last one. The second net does the same across
bank 1 to loads north of it. Since ``cfbef97`` such a point moves to the
nearer of the bank's two other sides, round which the wire runs. On
``b0-12``'s database, with the driver ``slew_repeater33889`` and the six
loads of the first net, the point now moves to (902.1, 269.7) um, in the
channel west of bank 5, which halves the path round the bank (546 and 541 um
by Manhattan distance); this has not been routed.

Run ``d19``
-----------

A clone of ``5d39426`` beside r16's build: A0's routing stage from r16's
global-route database, 7 threads, from 03:25 to 05:00, to see the locked
tap cells and the antenna rounds:

.. code-block:: text

   eco repaired: worst hold 0.088 ns, worst setup 0.150 ns, 0 slew violations
   antennas: antennas round 3: 0 macro pin registers turned back, 0 moved back, 7 cells legalized, 9 nets to route again
   antennas: antennas round 4: 0 macro pin registers turned back, 0 moved back, 0 cells legalized, 2 nets to route again
   antennas: 4 repair rounds after detailed routing, which left 0 markers
   eco after the antenna rounds (1): worst hold 0.087 ns, worst setup 0.152 ns, 0 slew violations
   transitions: 0 markers after the last detailed route

``check_antennas`` found no net over a rule after the fourth round, so no
fifth round ran. All 60,073 tap cells stand where they stood in the
global-route database. The layout was not finished or signed off. The
repeater rule of ``cfbef97`` came later; whether it changes A0's three
repeaters is not known.

Run ``d20``
-----------

A clone of ``e2b070f`` with a copy of d18's routed B0 database (``b0-12``),
4 threads, in a scratch OpenROAD session of its own: the project's Tcl
procedures loaded without their stage bodies, the tree's four guided nets
named as in d18, and then the transition rounds that end the routing stage
(``transitions_route.tcl``), to see the repeater rule of ``cfbef97`` on the
two nets that d18 left over the limit:

.. code-block:: text

   eco after the antenna rounds (1): worst hold 0.064 ns, worst setup 0.259 ns, 12 slew violations
   transitions: round 1 on 2 nets and setup 0.259 ns: slew_repeater_output33891 slew_repeater_output33892
   eco: the halfway point (1229.0241666666666, 272.4533333333333) lies on a macro between a driver and loads on its north and south sides
   eco: the halfway point (1237.3712500000001, 1646.28) lies on a macro between a driver and loads on its north and south sides
   eco: 2 repeaters on nets that the strongest driver leaves over the limit
   eco transitions repaired: worst hold 0.064 ns, worst setup 0.259 ns, 0 slew violations

With the new repeaters placed and their wires estimated, no pin was over
the limit; in d18 the same step had left 10. The detailed route that
followed stopped with DRT-1010 (a wire that is not orthogonal) on untouched
nets, first on ``m_axi_araddr[29]``, so the rule's routed result was not
seen here. Detailed routing on a routed database loaded in a session of its
own is an open item of the README; the cause of this stop was not looked
into. The setup figure differs from d18's last (+0.284 ns) because this
session read the global-route constraints and extracted the loaded wires
again. Nothing of this run is kept.

Run ``r17``
-----------

A clean clone of ``e2b070f`` under an empty home folder, with only ``PATH``,
``PDK_ROOT``, ``PYTHON_EXE`` and ``FLOW_HOME`` set, the same command as r16:

.. code-block:: text

   make signoff FLOW_CORES=7 "SIGNOFF_FLAGS=--release --record"

It started at 06:13. A0 was placed at 06:24 and had its global route at
06:40; B0 was placed at 06:35 and had its global route at 06:51. A0's
routing stage ended at 08:16 with the figures of d19; the three repeaters of
its first repair round stood on macros' other sides (``cfbef97``), with the
same slack and no pin over the limit:

.. code-block:: text

   eco routed: worst hold 0.080 ns, worst setup 0.042 ns, 53 slew violations
   eco repaired: worst hold 0.088 ns, worst setup 0.150 ns, 0 slew violations
   antennas: 4 repair rounds after detailed routing, which left 0 markers
   eco after the antenna rounds (1): worst hold 0.087 ns, worst setup 0.152 ns, 0 slew violations
   transitions: 0 markers after the last detailed route

B0's routing stage ran to its end at 08:33. Six of the first round's seven
halfway repeater points lay on a bank and moved to its other sides; the
second round put one more so. The four pins left over the limit after the
repair were under it once the antenna rounds had routed their nets again, so
no transition round ran:

.. code-block:: text

   eco routed: worst hold 0.037 ns, worst setup 0.280 ns, 205 slew violations
   eco repaired: worst hold 0.066 ns, worst setup 0.258 ns, 10 slew violations
   eco repaired again: worst hold 0.066 ns, worst setup 0.258 ns, 4 slew violations
   antennas: 3 repair rounds after detailed routing, which left 0 markers
   eco after the antenna rounds (1): worst hold 0.064 ns, worst setup 0.266 ns, 0 slew violations
   transitions: 0 markers after the last detailed route

The ECO's stage on B0's routed database wrote its final database at 08:42.
Every project step passed: ``remap: 9 passed``, ``remap_b0: 7 passed`` and
``remap_b0_eco: 7 passed`` ahead of the sign-off runs. Each of the three
sign-off runs then stopped at its start:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

and make ended at 09:01 with ``remap: 9 passed, 1 failed``, ``remap_b0: 7
passed, 1 failed`` and ``remap_b0_eco: 7 passed, 1 failed``. Sign-off's
figures are recorded with ``--record`` in a run without the release bars,
and the file is committed before a release run, which compares with it.

The layouts are ``a0-18``, ``b0-13`` and ``eco-4``.

Run ``rec17``
-------------

``signoff run signoff/remap.toml --record``, then the same for
``remap_b0.toml`` beside it and, once A0's had ended, for
``remap_b0_eco.toml``, in r17's clone and build folder, under the same empty
home folder; ``lock`` is not applicable in a clone outside the main
checkout. A0's took 51 minutes and B0's 46:

.. code-block:: text

   SIGNOFF PASS remap: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF FAIL remap_b0 (not signed off): 29 passed; failed: electrical; not applicable: lock, levels, faults, record
           fail port_buffers: 1 ports meet logic with no buffer or pad between: out_data[1]

The ECO's, started after A0's had ended, took 46 minutes and failed on the
same port, which the ECO takes from B0 unchanged; its goals (0 cells moved,
added or removed, 4 nets rerouted) and the seven ``frozen`` items passed:

.. code-block:: text

   SIGNOFF FAIL remap_b0_eco (not signed off): 29 passed; failed: electrical; not applicable: lock, levels, faults, record

In B0 the register of ``out_data[1]``, which ends chain 8, drove the port
and its chain's scan-out buffer with no port buffer between. B0's netlist
comes from A0's without A0's port buffers, and B0's placement holds the nets
around the stitching buffers while the placer buffers the ports, which
passes over a held net. In r15 the same register was that of
``out_data[0]``, and a buffer that the clock tree stage's repair put between
the register and the port covered it from then on; in r17 no repair did. ``990e64b``
buffers each such port after global placement (doc/physical.rst, B0).

Every other check of B0 passed. The figures that the A0 and B0 runs wrote
into ``runs/signoff.csv`` (``a0-18`` and ``b0-13``), against release 1.1's
``a0-13`` and ``b0-8``:

=====================  ==========  ==========  ==========  ==========
Figure                 ``a0-13``   ``a0-18``   ``b0-8``    ``b0-13``
=====================  ==========  ==========  ==========  ==========
synth_cells            49,531      49,101      49,531      49,101
cell_area_um2          742,506     739,601     734,613     734,740
wire_length_um         3.37507e6   3.36294e6   3.49744e6   3.49431e6
power_mw               159.7       159.298     158.228     159.286
setup_slack_ns         0.263602    0.124817    0.092794    0.256073
hold_slack_ns          0.072182    0.086966    0.053926    0.063617
timed_endpoints        55,202      52,873      55,209      52,907
exceptions             8           9           8           9
excepted_endpoints     4,926       324         4,980       324
=====================  ==========  ==========  ==========  ==========

The other recorded figures (block time 513, die and core area, period
12 ns, 52 ns of maximum delays) did not change. A0's worst setup path runs
from ``m_axi_rvalid`` to the AXI reader's clock gate, and B0's from
``cmd_valid`` to the command parser's. Other A0 figures of this run: IR drop
0.587% (10.6 mV), 67,770 placed cells, clock pin slew
122.3 ps, port skew 0.171 ns (core clock) and 0.131 ns (video clock) at
ss_100C_1v60, and the worst cell 13.8 um from a tap; B0's: IR drop 0.523%,
68,918 placed cells, clock pin slew 130.8 ps, port skew 0.211 and 0.163 ns.
The ECO's row (``eco-4``) holds B0's slack, endpoints and areas, with 49,290
cells in its reference netlist (49,353 in ``eco-1``), 159.45 mW and
3.49434e6 um of wire. The committed ``runs/signoff.csv`` is the file that
the three runs left in r17's clone.

Run ``d21``
-----------

A clone of ``990e64b`` with a copy of r17's build folder (without its
sign-off, hand-off and ECO results), ``make b0-finish FLOW_CORES=7``: B0
from its placement, to try the port buffer. Placement (09:38) gave
``out_data[1]`` its buffer and no other port one:

.. code-block:: text

   b0: 1730 nets around stitching buffers released after global placement
   b0: 1 output ports buffered after global placement: {out_data[1]}

From there B0 differs from ``b0-13``. Its global route (09:53) guided one
trunk or level net again (r17: four). The routing stage's first detailed
route left 0 markers, but the post-route repair went worse than in any
earlier B0: its changes, routed, left setup at -0.201 ns (three endpoints
at the AXI reader's clock gate) and 130 pins over the transition limit,
where r17 had +0.258 ns and 10. The second round's setup repair removed a
buffer and sized a cell (+0.118 ns on estimated wires), and OpenROAD then
stopped with signal 11 in the detailed router's pin access
(``drt::FlexPA::genInstRowPattern``), 55 minutes into the stage, with no
database written:

.. code-block:: text

   eco routed: worst hold 0.058 ns, worst setup 0.125 ns, 228 slew violations
   eco transitions repaired: worst hold 0.058 ns, worst setup 0.125 ns, 0 slew violations
   eco: 373 cells added or resized, 498 nets routed again
   eco repaired: worst hold 0.058 ns, worst setup -0.201 ns, 130 slew violations
   [INFO RSZ-0059] Removed 1 buffers.
   eco transitions repaired: worst hold 0.058 ns, worst setup -0.027 ns, 54 slew violations
   Signal 11 received

Which buffer the setup repair removed, why the first round's routed changes
came out so far from their estimate, and what the router met, were not
found: the stage writes no database when it stops. Buffer removal on a
routed database ran once before without a fault (A0 of r15). The same
stage was started again from d21's global route (run ``d22``) to see
whether it stops at the same place.

Runs ``d22`` and ``d23``
------------------------

Both from d21's global route, side by side, 7 threads each. d22, with the
same sources, stopped at the same place with signal 11, after the same
lines. d23 ran the post-route setup repair without buffer removal
(``repair_timing -skip_buffer_removal``) and routed the second round:

.. code-block:: text

   eco repaired: worst hold 0.058 ns, worst setup -0.201 ns, 130 slew violations
   eco transitions repaired: worst hold 0.058 ns, worst setup 0.120 ns, 0 slew violations
   eco: second round, 4 cells added or resized, 8 nets routed again
   eco repaired again: worst hold 0.058 ns, worst setup 0.060 ns, 34 slew violations

The post-route setup repair keeps every buffer since then. d23 was still in
its antenna rounds when this record was written, with 34 pins over the
transition limit for the transition rounds to repair, and it was not
finished; why the first round's routed changes came out at -0.201 ns and
130 pins, against 0 pins on their estimate, was not found.

Run ``r18``
-----------

A clean clone of ``180c3eb`` under an empty home folder, with only
``PATH``, ``PDK_ROOT``, ``PYTHON_EXE`` and ``FLOW_HOME`` set:

.. code-block:: text

   make signoff FLOW_CORES=7 SIGNOFF_FLAGS=--release

It started at 12:58. A0's routing stage ended at 15:06 with r17's lines,
from the first extraction (setup +0.042 ns, 53 pins over the transition
limit) to the antenna rounds (setup +0.152 ns, hold +0.087 ns, no pin over
the limit), so A0 built as ``a0-18`` again. B0's placed and clock tree
databases were the same files as d21's (equal checksums), and its routing
stage started with d21's lines. The run was stopped at 15:07, in B0's routing
stage, once run ``d24`` below had shown where that stage ends; no check or
sign-off had run.

Run ``d24``
-----------

B0's routing stage to its end, in a copy of d23's build folder, from d21's
global route with the flow of ``180c3eb`` (d23's, with comments changed),
beside r18, 7 threads. It repeated d23's lines to the end of the second
round (setup +0.060 ns, 34 pins over the transition limit). The antenna
rounds left the 34 pins over the limit, and the transition rounds found one
signal net among them, ``slew_repeater_output33811``: the output of the
first round's halfway repeater (a ``buf_16``) on the enable net of the AXI
reader's cloned clock gates, with 53 loads. The transition rounds then went:

.. code-block:: text

   eco after the antenna rounds (1): worst hold 0.058 ns, worst setup 0.058 ns, 34 slew violations
   transitions: round 1 on 1 nets and setup 0.058 ns: slew_repeater_output33811
   eco transitions round 1: worst hold 0.058 ns, worst setup 0.115 ns, 31 slew violations
   transitions: round 2 on 1 nets and setup 0.115 ns: slew_repeater_output33811
   eco: 1 repeaters on nets that the strongest driver leaves over the limit
   eco transitions repaired: worst hold 0.058 ns, worst setup -0.077 ns, 0 slew violations
   eco transitions round 2: worst hold 0.058 ns, worst setup -0.136 ns, 0 slew violations
   transitions: 0 markers after the last detailed route

The second round's setup repair runs before its repeaters, and no later
step repairs setup. The new repeater (``slew_repeater33816``, a ``buf_8``
130 um west of the first, which took 31 of the net's loads) lies on the
worst path. A timing run of the routed database (slow corner, the stage's
maximum-rule extraction, the flow's constraints read after it) gave -0.146
ns from ``m_axi_rvalid`` through the two repeaters (0.365 and 0.540 ns) and
a chain of eight ``buf_2`` to ``buf_6`` placement buffers (3.1 ns) to the
GATE pin of one of the cloned clock gates. B0 built this way would fail
sign-off's setup slack, and the ECO with it; sign-off was not run on it.

The port buffer at global placement had changed every later step of B0, and
the post-route repair went wrong from its first round on (d21). ``487f83f``
takes it out of B0's placement, which is then r17's again (``b0-13`` routed
to +0.266 ns with no pin over the limit), and adds the buffer in the routing
stage instead, after the last transition round: the port's nets alone are
placed and routed, every other cell locked, and antennas repaired after it
(doc/physical.rst, B0).

Run ``d25``
-----------

A clone of ``487f83f`` with a copy of r17's build folder (without its
sign-off, hand-off, ECO and four-state results), 7 threads: B0's routing
stage from r17's global route, which is ``b0-13``'s, since B0's placement is
r17's again; then fill, final report and GDS. The stage ran from 15:10 to
16:18, alone beside a CI run. It repeated r17's lines to the end of the
antenna rounds (setup +0.266 ns, hold +0.064 ns, no pin over the transition
limit, no transition round), and the new port round then buffered
``out_data[1]`` alone:

.. code-block:: text

   transitions: port buffers, 1 cells added, 4 nets routed again
   eco port buffers: worst hold 0.064 ns, worst setup 0.266 ns, 0 slew violations
   transitions: port buffers, 0 antenna rounds
   transitions: 1 output ports buffered after the repairs: {out_data[1]}
   transitions: 0 markers after the last detailed route

The buffer (``port_buffer33887``) stands at (3395.72, 870.40) um, by the
east edge. The legalization around the macro pin registers that every
post-route round runs moved two antenna diodes, by 0.92 and 2.72 um, so four
nets were routed again: the port's two and the diodes' two. No other cell
differs from r17's routed B0 in place or size (the two routed databases
compared cell by cell). The layout is ``b0-14``.
``make handoff-views`` for B0 with the results named on the command line
found the 239 pins as in ``handoff/remap_b0_pins.txt``, and ``signoff run
signoff/remap_b0.toml``, outside a release run, in d25's clone:

.. code-block:: text

   SIGNOFF PASS remap_b0: 31 passed; not applicable: lock, levels, faults

``electrical`` passed (no port without a buffer), and ``record`` passed
against ``b0-13``'s figures: setup +0.256 ns and hold +0.064 ns as there,
734,747 um2 of cells (734,740), 68,919 placed cells (68,918), 3.49432e6 um
of wire (3.49431e6) and 159.29 mW.

The ECO's stage on ``b0-14``'s database (``make b0-eco-finish`` with B0's
and A0's final databases taken as they stood, 4 threads), its reference
synthesis (``make eco-synth``) and its hand-off views with the results named
on the command line (239 pins as in ``handoff/remap_b0_pins.txt``) gave ``eco: no repair needed, no cell added, removed or
moved``, with 3.430 ns of setup through the changed nets and B0's 0.256 ns
in the block, and the same single li1 marker of B0's own beside the change
as in r17's ECO. The layout is ``eco-5``. ``signoff run
signoff/remap_b0_eco.toml``, outside a release run:

.. code-block:: text

   SIGNOFF PASS remap_b0_eco: 31 passed; not applicable: lock, levels, faults

with its goals (0 cells moved, added or removed) and ``record`` against
``eco-4`` passed, 159.45 mW and 3.49435e6 um of wire.

The project's other steps of both were then run by their scripts, with the
settings that ``flow/b0.mk`` and ``eco/layout.mk`` give them, not through
make: the floorplan and chain check of each final database passed (a first
call that named B0's results as the flow's read B0's netlist for the
utilization and failed on it, 49.13% against 48%; ``b0.mk`` names A0's), the
pin comparison with A0 passed (``east pins in A0's order from south to
north``), the scan shift simulation of each final netlist passed (``9255
flops in 9 chains``), and the clock report of each gave a core clock
insertion of 3.087, 1.764 and 1.193 ns and a skew of 0.533, 0.306 and
0.202 ns at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, with no failed
line.

Run ``r19``
-----------

The release run. A clean clone of ``99fa14a`` under an empty home folder,
with only ``PATH``, ``PDK_ROOT``, ``PYTHON_EXE`` and ``FLOW_HOME`` set:

.. code-block:: text

   make signoff FLOW_CORES=7 SIGNOFF_FLAGS=--release

It started at 17:57 and ended at 20:26 (149 minutes), with no other run of
the project beside it. A0 was placed at 18:02 and had its global route at
18:11, B0 at 18:08 and 18:15. A0's routing stage ended at 19:07 with r17's
lines (setup +0.152 ns, hold +0.087 ns and no pin over the transition limit
after the antenna rounds, no transition round, 0 markers), and B0's at 19:22
with d25's:

.. code-block:: text

   eco after the antenna rounds (1): worst hold 0.064 ns, worst setup 0.266 ns, 0 slew violations
   transitions: 0 rounds after the antenna rounds
   transitions: port buffers, 1 cells added, 4 nets routed again
   eco port buffers: worst hold 0.064 ns, worst setup 0.266 ns, 0 slew violations
   transitions: port buffers, 0 antenna rounds
   transitions: 1 output ports buffered after the repairs: {out_data[1]}

The ECO's stage on B0's database gave ``eco: no repair needed, no cell
added, removed or moved``, with 3.430 ns of setup through the changed nets.
The final DEF and netlist of each outline are byte for byte those of an
earlier run of the same sources: A0's those of r17's A0 (``a0-18``), B0's
and the ECO's those of d25 (``b0-14`` and ``eco-5``); the GDS files differ
only as files. The layouts are therefore ``a0-18``, ``b0-14`` and ``eco-5``.

Every project step passed: for A0 ``check-final``, ``scan-shift-final``,
``four-state``, ``clock-report``, ``clock-report-fault``, ``handoff`` and
the hand-off fault runs of pins, SDC and antenna figures; for B0
``b0-check-final``, ``b0-check-outline-fault``, ``b0-compare-pins`` and its
fault run, ``b0-scan-shift-final``, ``b0-clock-report`` and
``handoff-b0``; for the ECO ``eco-src``, ``eco-synth``,
``b0-eco-check-final``, ``b0-eco-compare-pins``,
``b0-eco-scan-shift-final``, ``b0-eco-clock-report`` and
``handoff-b0-eco``. Each scan shift simulation gave ``9255 flops in 9
chains``. The three sign-off runs, two at a time, ended:

.. code-block:: text

   SIGNOFF PASS remap: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS remap_b0: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS remap_b0_eco: 31 passed; not applicable: lock, levels, faults
   remap: 10 passed, 0 failed
   remap_b0: 8 passed, 0 failed
   remap_b0_eco: 8 passed, 0 failed

``lock`` is not applicable in a clone outside the main checkout. ``record``
passed in all three against ``runs/signoff.csv`` (``a0-18``, ``b0-13`` and
``eco-4``), which is unchanged. Sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (``a0-18``)
     - B0 (``b0-14``)
     - B0 ECO (``eco-5``)
   * - Setup slack (``func``, ss_100C_1v60)
     - +0.125 ns
     - +0.256 ns
     - +0.256 ns
   * - Hold slack (ff_n40C_1v95)
     - +0.087 ns
     - +0.064 ns
     - +0.064 ns
   * - Worst transition (ss_100C_1v60)
     - 0.306 ns
     - 0.320 ns
     - 0.320 ns
   * - Register clock pin slew (tt_025C_1v80)
     - 122 ps
     - 131 ps
     - 131 ps
   * - Port skew, core and video clock (``func``, ss_100C_1v60)
     - 0.171 and 0.131 ns
     - 0.211 and 0.163 ns
     - 0.211 and 0.163 ns
   * - IR drop, worst rail
     - 0.59% (10.6 mV)
     - 0.52% (9.4 mV)
     - 0.52% (9.4 mV)
   * - Power (workload, tt_025C_1v80)
     - 159.3 mW
     - 159.3 mW
     - 159.4 mW
   * - Cells after synthesis; placed
     - 49,101; 67,770
     - 49,101; 68,919
     - 49,290 (reference netlist); 68,919
   * - Cell area; wire length
     - 739,601 um2; 3.363 m
     - 734,747 um2; 3.494 m
     - 734,747 um2; 3.494 m
   * - Block time of the workload
     - 513
     - 513
     - 513
   * - Lines and branches covered; mutants caught
     - 99.0% and 98.4%; 90% and 100% in control
     - the same
     - the same (patched RTL)

Mutants 6, 18 and 28 survive in all three. The ECO's goals passed (0 cells
moved, added or removed; 4 nets rerouted), and ``equiv`` proved 112 of 112
outputs and 9,283 of 9,283 registers against the patched RTL's reference
netlist. The clock reports on the hand-off SPEF of each corner gave:

.. code-block:: text

   A0  insertion 3.128 / 1.788 / 1.204 ns, skew 0.520 / 0.309 / 0.192 ns
   B0  insertion 3.087 / 1.764 / 1.193 ns, skew 0.533 / 0.306 / 0.202 ns
       (ss_100C_1v60 / tt_025C_1v80 / ff_n40C_1v95; the ECO's equal B0's)

The floorplan checks gave 42.91% (A0) and 47.99% (B0) utilization and 206
address and select registers within 8.6 um of their macro pins, with no
delay cell, in each outline. The clock gates' clock inputs saw at most
0.429 ns (A0) and 0.498 ns (B0) at ss_100C_1v60, inside the 0.5 ns limit
of every pin.

The block time of four new tiles a block was run again at ``99fa14a``
(``make bench-four-new-tiles``, and the same script on the B0 ECO's patched
copy): 1,535 and 1,536 core clocks at worst and 1,017.4 on average, as
before the mend (runs, Four new tiles a block); it stays open in
``signoff/pending``.
