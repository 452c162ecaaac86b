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
