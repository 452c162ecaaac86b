Ninth pass
==========

This pass takes up B0's three open items of ``b0-6`` (Eighth full pass) and
lays B0 out again from ``b0-6``'s global routing database, as ``b0-7``. A0
is not rebuilt: ``a0-12`` is its signed-off layout.

Setup after the post-route rounds
---------------------------------

In ``b0-6`` the first post-route round repaired setup by sizing to +0.126 ns
on the stage's extraction, then repaired transitions and hold and routed 872
nets again, which left -0.022 ns. The later rounds (a second transition
round, the antenna rounds and the transition rounds after them) repaired no
setup, and the stage ended at -0.023 ns, which sign-off read too.
``cd9225d`` starts every transition round with the same sizing-only setup
repair (to 0.1 ns, nets from the macro pin registers held), and runs a
second round, and the rounds after the antenna rounds, when setup is under
zero as well as when a signal pin is over the transition limit.

Delay cells at macro pins
-------------------------

The hold repair places a new delay cell by its own estimate. In ``b0-6``
one stood 24.0 um from ``u_list_buffer.u_sram_low/addr1[0]``. In
``cd9225d`` the post-route stage sets every new cell between a macro
address or select pin and its register at the register's place before
legalization, so that it lands beside the register. The procedure was run
on ``b0-6``'s final database with the two hold cells taken as new: it found
both and moved ``hold34259`` from (741.98, 1175.04) to its register's place
(716.68, 1161.44).

The core tree's level-two wire on met1
--------------------------------------

The three inputs at 0.595 ns (``clock_level3_000_0_0``, ``_000_2_0``,
``_001_0_0``) are the three loads of one level-two net,
``clock_level2_00_1_0_output``. One OpenROAD session on ``b0-6``'s final
database with the routing stage's slow SPEF read its loads at 0.595 ns and
the other seven level-two nets' loads at 0.238 to 0.371 ns. The final DEF
has 819 um of that net on met1, and the global router's guides already put
856 um of it on met1 although the flow gives clock nets met3 and met4
(``set_routing_layers -clock met3-met4``). A session that ran only pin
access and ``global_route`` on ``b0-6``'s tree database gave the same
(879 um on met1), so the route comes from the first global route and not
from a repair. The gcell grid of that route has met3 on the net's rows at 1
to 5 of 10 tracks used between x = 1,100 and 1,690 um, and up to 10 of 10
near x = 900 to 1,000 um, where the net ends at its level-three inverters
beside the gap between the two list buffer macros. met1 there is at 13 to 20
of 20. The router treats the clock layer range as a preference.

First attempt, at the tree stage: each quadrant's horizontal wires in its
band on their own gcell row (6.9 um apart), so that the level-two and
level-three wires do not share met3 gcells. The tree stage of ``b0-6``'s
placement with that change (4 threads) and its global route left the same
net on met1 (856 um in the guides), and put two more level-two nets on met1
for 152 and 248 um. The change was not kept.

Second attempt, ``c7f7b8a``: before detailed routing,
``flow/tree_guides.tcl`` gives each trunk and level net whose guides run a
met1 or met2 wire over 69 um new guides on met3 and met4 (a met3 run along
the driver's gcell row, a met4 run at each pin's column, a via stack at each
pin, each run three gcells wide). On ``b0-6``'s global routing database it
selects only ``clock_level2_00_1_0_output`` (119 gcells of met1).

Run ``b0-7``
------------

B0 from ``b0-6``'s global routing database (``5_1_grt.odb``, same tree and
placement), with the routing stage and the stages after it from commit
``c7f7b8a``, at 12 flow threads, in a work folder of its own. A run from the
same database with ``cd9225d`` only (9 threads) and a first start of
``b0-7`` at 5 threads were stopped in their first detailed route, to give
``b0-7`` the cores.

The routing stage took 2 h 18 min. Its log:

.. list-table::
   :header-rows: 1

   * - Step
     - ``b0-6``
     - ``b0-7``
   * - tree guides
     - none
     - ``clock_level2_00_1_0_output`` guided again (119 gcells of met1)
   * - first extraction after detailed routing
     - hold -0.028, setup -0.248 ns, 209 slew pins
     - hold +0.069, setup -0.207 ns, 208 slew pins
   * - post-route clock balance
     - latest 3.184 ns, 1,224 of 2,664 leaf trees padded
     - latest 3.015 ns, 382 of 2,664 leaf trees padded
   * - first round, routed and extracted
     - 664 cells added or resized, 872 nets routed again; setup -0.022 ns
     - 168 cells added or resized, 258 nets routed again; setup +0.068 ns,
       11 slew pins
   * - second round
     - setup -0.023 ns, 11 slew pins (no setup repair)
     - setup +0.136 ns, 0 slew pins
   * - antenna rounds
     - 3 (112, 4 and 2 nets), 0 markers
     - 3 (90, 7 and 7 nets, 3 buffers at gates), 0 markers
   * - transition rounds after them
     - 2; 3 pins left over the limit
     - 1 (one driver sized); 0 pins over the limit
   * - end of the stage
     - hold +0.051, setup -0.023 ns
     - hold +0.054, setup +0.140 ns, 0 markers after the last detailed route

With the level-two wire on met3, the quadrant's clock arrives earlier, the
balance padded about a third as many leaf trees, and the hold repair added
no delay cell at any macro pin ("0 new cells at macro address and select
pins set at their registers" in every round). The placement of such cells
at their registers was therefore not exercised by this run; it was run only
on ``b0-6``'s final database, as above.

The project's B0 steps ran in a clone of ``e742325`` whose result folders
are ``a0-12``'s (A0) and ``b0-7``'s (B0), with every source file dated
before them, so that make rebuilt nothing. All passed: the floorplan and
chain check on the routed database (206 address and select registers within
8.6 um of their pins, no delay cell; 320 data capture registers within 16.8
um), the outline fault run, the pin comparison with A0 and its fault run,
the scan shift simulation on the final netlist and the clock report at three
corners:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (late derate)
     - Skew
     - Register clock pin slew
     - Clock gate clock pin slew
   * - ss_100C_1v60
     - 3.015 ns (``b0-6``: 3.136)
     - 0.518 ns
     - 
     - 0.393 ns
   * - tt_025C_1v80
     - 1.714 ns
     - 0.298 ns
     - 0.125 ns (limit 0.150)
     - 0.254 ns
   * - ff_n40C_1v95
     - 1.150 ns
     - 0.185 ns
     - 
     - 0.178 ns

Sign-off of ``b0-7``
--------------------

``signoff run signoff/remap_b0.toml --record -j 8`` in the same clone, with
no open items (``e742325``), 61 minutes:

.. code-block:: text

   SIGNOFF PASS remap_b0: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``record`` is not applicable because the run wrote the figures that later
runs are compared with; they are in ``runs/signoff.csv``. ``lock`` is not
applicable in the clone for the reason given in the Eighth full pass.

.. list-table::
   :header-rows: 1

   * - Class
     - ``b0-6``
     - ``b0-7``
   * - ``slack``
     - setup -0.023 ns (output FIFO clock gate enable), open
     - setup +0.093 ns (``func``, ss_100C_1v60, ``cmd_valid`` to the command
       parser's clock gate), hold +0.054 ns (ff_n40C_1v95, a list buffer
       address pin)
   * - ``electrical``
     - 13 pins over 0.5 ns, worst 0.595 ns (core tree level three), open
     - no pin over; worst 0.335 ns (bank 5 ``addr1[7]``, ss_100C_1v60)
   * - ``clocks``
     - not reached (the run was ended)
     - register clock pin slew 125 ps at tt_025C_1v80; port skew 0.239 ns
       (core clock) and 0.149 ns (video clock) at ss_100C_1v60
   * - ``ir``
     - passed
     - 0.52% on VDD and on VSS
   * - ``power``
     - passed
     - 158.2 mW
   * - ``routing``, ``lvs``, ``drc``
     - not reached
     - passed; 0 router and 0 DRC markers, LVS 11 of 11
   * - Floorplan and chain check on the routed database
     - 24.0 um (a delay cell), failed
     - 8.6 um, no delay cell, passed

Each of the three items was closed by its own change. The two passes come
from different flow files: ``a0-12`` was routed with those of ``89cd4f7``,
``b0-7`` with those of ``c7f7b8a``.

Next
----

- ``make signoff`` from a clean checkout of one commit, so that both
  outlines pass in the same run with the same flow files; A0 has not been
  routed with ``c7f7b8a``'s routing stage. Then ``--release`` for both
  configurations, the run record, and the tag ``v1.0``.
- The placement of new delay cells at their registers has run only on
  ``b0-6``'s final database: no routed run has added such a cell since.
