Fourth full pass
================

Run ``a0-7`` takes on the classes that run ``a0-6`` (Third full pass) left
open: the core clock tree's insertion delay and clock pin transitions, the
signal transitions at ss_100C_1v60, the read select registers that global
routing moved away from their ``csb1`` pins, and the congestion that every
global route was allowed to keep.

Core clock tree
---------------

In ``a0-6`` the latest register was clocked at 3.559 ns at ss_100C_1v60 with
the late derate. Its clock path ran through the pin buffer (0.59 ns, 29 trunk
loads, 0.265 pF), a trunk buffer driving about 1,000 um of wire to two arms
(0.61 ns, 0.221 pF), an arm and a repeater (0.39 and 0.26 ns), the clock gate
(0.37 ns) and two levels of the tree builder's ``clkbuf_16`` below it
(0.58 ns). The 59 parallel trunk wires through the centre gap were pushed
onto met2, 739 um of met2 guide on one of them, and at 0.89 ohm/um those
wires gave the 62 clock pins over 0.5 ns.

The tree is now a buffered H-tree (physical design description, Clock
trees). The variants were judged at the tree stage on the placed database of
``a0-6``, with placement parasitics, by the latest register clock arrival at
ss_100C_1v60 with the late derate:

.. list-table::
   :header-rows: 1

   * - Variant
     - Latest (ns)
     - What set it
   * - eight nodes, inverter arms to ``clkinv_8`` spreaders, leaf groups of 14 within 150 um driven by their gates
     - 3.747
     - a node driving 9 to 13 arms (0.43 pF, 0.45 ns), a far group behind an arm and two repeaters
   * - sixteen nodes, inverter arms straight to the gates, six arms a node
     - 3.730
     - far groups in the strips outside the bank rows, two buffer stages on their arms
   * - ``clkbuf_16`` arms, a three-stage trunk
     - 3.586
     - the same far arms (0.44 and 0.48 ns)
   * - eight nodes, parallel level-3 wires
     - 3.462
     - a far arm with a buffer, level-2 transition 0.415 ns
   * - far arms as two inverters, parallel level-2 wires (the flow's tree)
     - 3.196
     - a near arm of 0.28 pF and the clock gate
   * - the same with an arm limit of 0.22 pF
     - 3.207
     - 373 arms instead of 274, heavier level-3 wires

The kept tree has 65 gates and 1,599 clones, 51 taps, one trunk inverter,
274 arms and 16 far-arm repeaters; its earliest register is at 2.707 ns, so
only 69 of 1,715 gates and taps needed delay cells. Hold repair after the tree
inserted 461 buffers, against 1,440 in ``a0-6``, because the skew it sees is
smaller. After global routing, the tree's own nets have 171 mm of met3 and
107 mm of met4 guide and 34 mm of met2, the met2 in short stubs of at most
250 um where the level-3 wires and the arms reach their cells.

Signal transitions
------------------

In ``a0-6`` 159 pins were over the 0.5 ns transition limit at ss_100C_1v60:
``scan_out[7]`` and ``scan_out[8]`` (0.830 ns), 62 clock pins, 53 antenna
diodes and 42 other signal pins. The scan output buffers stood at the last
flop of their chains, so the port nets of the far chains ran over 1,000 um,
and repair does not buffer a port's net. They now stand at their pins
(``flow/scan_chains.tcl``), and repair buffers the long inner net. The clock
pins are covered by the new tree.

The repair after the tree now keeps 30% of the slew limit in hand instead of
20%. Three other ways were tried on the way and dropped:

- A 40% margin in the repair after global routing ran for over 30 minutes at
  about 6,000 of 70,000 nets before it was stopped, because each repeater
  reroutes its net for the parasitics; at 20% the same repair takes 90 s.
- A 40% margin after the tree stopped ``repair_design`` with a crash (signal
  11) at about 6,000 nets; 30% runs in 22 s.
- A second ``repair_design`` after antenna repair, with the diodes as loads,
  stopped at once with EST-0104 (inconsistent parasitics state) after
  ``estimate_parasitics -global_routing``, with or without an incremental
  global route around it.

Repair on the routed database in the ECO stage was not tried again, since
it stopped with GRT-0029 on a repair buffer in an earlier experiment on the
tree of ``a0-6``.

Congestion
----------

Every ``global_route`` call ran with ``-allow_congestion`` through a
wrapper, because the gcells at the macros' top edges had counted as blocked.
With the top edges on the gcell grid, the wrapper and the flag are removed
from every call: the first global route, the antenna repair after it and the
incremental routes of the ECO and the antenna rounds after detailed routing.
A call that ends with overflow now stops the run. In ``a0-7`` global routing
ended with no overflow on any layer, and every incremental call passed.

Macro pin registers
-------------------

Four read select registers ended 15.7 um from their ``csb1`` pins in
``a0-6``. ``a0-7`` locks the places of all 206 address and select registers
after the tree and during the repair after global routing (a register that
cannot be touched stops ``repair_design`` with RSZ-3006 when it buffers a net
that the register loads, as a dev run showed). The check still fails in
``a0-7``, at 15.9 um, and the cause is not the place but the orientation.
``flow/macro_registers.tcl`` turns these registers R180 so that their
outputs face the pins. The placed and tree databases pass at 8.6 um; after
global routing the registers stand at the same place turned MX, the row's
own orientation, which puts the output 11.9 um further along the row. A dev
run from ``a0-7``'s tree database with the registers kept locked through
antenna repair kept most of them at R180, but antenna repair set four of them
placed again and turned them (banks 2, 4 and 5 and one list buffer
register). The registers' orientation must therefore be restored after each
legalization, before their nets are routed, or the diodes kept away from
them; that is not yet done.

Run ``a0-7``
------------

A clean checkout of ``228d2c7``, ``make signoff`` at 8 flow threads: the flow
took 93 minutes to GDS (detailed routing with the ECO and three antenna
rounds 62 minutes), and a full ``signoff run --record -j 6`` ran beside the
project's checks on the same build, in 39 minutes. Every step of
``make signoff`` calls the flow's ``finish`` target, which merges the GDS
again, so the GDS was rewritten while that second run read it; its DRC and
LVS passed, and the sign-off run of ``make signoff`` itself read the GDS
after the last merge. The tree stage placed the latest
register at 3.189 ns, 74 of 1,727 gates and taps got delay cells, and hold
repair inserted 425 buffers after the tree and 22 after global routing
(``a0-6``: 1,440 and 119). The ECO on the extracted wires added 392 delay cells for the leaf balance
(427 in all in the final database) and no hold buffer, and rerouted 516 nets.

.. list-table::
   :header-rows: 1

   * - Class
     - ``a0-6`` (``e5954e3``)
     - ``a0-7`` (``228d2c7``)
   * - Core insertion at ss, late derate
     - 3.559 ns (fail)
     - 3.044 ns (2.899 ns without the derate)
   * - Core skew at ss / tt / ff
     - 0.502 / 0.329 / 0.270 ns
     - 0.525 / 0.328 / 0.232 ns
   * - Register clock pin slew at tt (limit 150 ps)
     - 144 ps
     - 214 ps, 1,070 of 9,255 pins over (fail)
   * - Pins over 0.5 ns at ss
     - 159 (2 ports, 62 clock, 53 diodes, 42 signal)
     - 108 (58 diodes, 50 signal, no clock pin or port), worst 0.611 ns
   * - Pins over 0.5 ns at tt
     - 2
     - 0
   * - Hold buffers
     - 1,440 + 119 + 1
     - 425 + 22
   * - Global-route overflow
     - 0, with congestion allowed
     - 0, without
   * - Address and select registers, farthest from its pin
     - 15.7 um (fail)
     - 15.9 um (fail)
   * - Antenna check
     - pass
     - 2 nets on met1 over the ratio (fail)

The clock gates now drive their registers directly, and a ``sdlclkp_4``
with 14 registers on 0.07 pF gives 0.216 ns at tt_025C_1v80, against the
0.14 ns that its table gives for a sharp input. The leaf groups are too large
for a gate's output stage: they need about half the load, or a buffer behind
the gate, which the 0.456 ns of insertion margin allows. The gates' own clock
pins see up to 0.244 ns at tt (0.358 ns at ss) from arms of up to 0.23 pF.
The two antenna nets were left after the third and last repair round after
detailed routing.

Sign-off of the record run ends in SIGNOFF FAIL: 25 checks pass, antenna and
clocks fail and electrical is open. Setup slack is +0.054 ns (``func``,
ss_100C_1v60, from ``m_axi_rvalid`` to the enable of a cloned clock gate of
the AXI reader: the enable now fans out to more clones), hold +0.079 ns
(ff_n40C_1v95), power 149.7 mW and the static drop 0.526% on VDD. The setup
margin fell from +0.186 ns in ``a0-6``. The project's own checks: scan shift
on the final netlist, the four-state bench and the hand-off checks with both
fault runs pass; the floorplan and chain check and the clock report fail as
above.

Not done in this pass: the post-route repair of signal transitions on the
routed database, the restore of the macro pin registers' orientation, smaller
leaf groups behind the clock gates, and the B0 outline from this commit.
