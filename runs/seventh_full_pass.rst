Seventh full pass
=================

This pass records the sign-off of ``a0-10``, the A0 outline of run ``r10``
(Sixth full pass), finds why its transitions came back after the post-route
stage had repaired them, and runs ``r11``, ``make signoff`` with the video
tree of ``b3dce92``, the macro pin register sizing of ``aac33a6`` and the
transition rounds after the antenna rounds of ``197e10d``.

Sign-off of ``a0-10``
---------------------

``r10`` went on to A0's final database (fill, GDS and the final report) in
its clone (Sixth full pass). A full sign-off of that build ran in the clone,
``signoff run signoff/remap.toml --record -j 4`` (83 minutes, ``drc`` alone
79). The lock check is not applicable in a clone outside the project's
folder. Against ``a0-9`` (Fifth full pass), by class:

.. list-table::
   :header-rows: 1

   * - Class
     - ``a0-9``
     - ``a0-10``
   * - Signal transitions at ss_100C_1v60 (``electrical``)
     - 187 pins, worst 0.597 ns
     - 109 pins on 5 nets, worst 0.569 ns
   * - Antenna nets (``antenna``)
     - 2 on met1 (567.58 and 471.58 against 400)
     - 0 (the check failed only on its open row, under which nothing failed)
   * - Setup, ``func``, ss_100C_1v60
     - passed
     - +0.092 ns
   * - Hold, ff_n40C_1v95
     - passed
     - +0.075 ns
   * - DRC, LVS, routing, IR drop
     - not reached (DRC), passed
     - passed (0 markers; IR drop 0.59%)
   * - Floorplan and chain check on the final database (``make check-final``)
     - 
     - passed
   * - Core clock at ss_100C_1v60 (``make clock-report``, hand-off SPEF)
     - 
     - insertion 3.175 ns, skew 0.520 ns
   * - Clock pins at tt_025C_1v80
     - 
     - registers 0.117 ns, macros 0.068 ns, clock gates 0.295 ns

The verdict was SIGNOFF FAIL (26 passed; failed: ``antenna``, on its open
row; open: ``electrical``). ``runs/signoff.csv`` now holds this run's
figures. Every other check passed, among them the clocks, slack, corners,
crossings, equivalence, power (159.3 mW) and the macro checks.

Why the transitions came back
-----------------------------

The post-route stage of ``a0-10`` ended with 0 pins over the limit on its
own extraction with the kit's maximum rules. One OpenROAD session read the
final netlist of ``a0-10`` with the slow Liberty and the functional
constraints, and counted the pins over 0.5 ns with each set of wires:

.. list-table::
   :header-rows: 1

   * - Wires read on the final netlist
     - Pins over 0.5 ns
     - Pins over 0.45 ns
   * - the post-route stage's SPEF, extracted after its own routing, before the antenna rounds
     - 0
     - 264 (42 nets)
   * - sign-off's SPEF of ss_100C_1v60
     - 109 (5 nets)
     - 327 (43 nets)
   * - the final database, extracted in that session with the kit's maximum rules
     - 109
     - 
   * - the database before fill, extracted the same way
     - 109
     - 

Fill does not change the count, and the session's extraction agrees with
sign-off's. The five nets are placement buffer nets of 560 to 820 um driven
by ``buf_12`` cells, each with 20 to 34 antenna diodes from the repair on
the global routes, and one load. The antenna rounds after the post-route
stage added a diode to some of them and routed them again, and the new
routes were longer: at ``_62598_/A0`` the transition went from 0.432 to
0.568 ns. A margin in the post-route repair would not have covered a change
of this size, so ``197e10d`` runs the check again after the antenna rounds:
it extracts each corner with the kit's rules, and where a signal net is over
the limit it sizes, repeats, repairs hold, routes the changes and repeats
the antenna rounds (diodes, buffers at gates, diodes), at most twice.

A session that loaded ``a0-10``'s routed database from its file ran these
rounds as far as detailed routing: it found the same 5 nets, sized 5 drivers
and put repeaters on 2 nets, which left 0 pins over the limit before
routing. Its detailed routing then stopped with DRT-1010 (non-orthogonal
wires) on nets all over the block, untouched ones among them. The likely
cause, not confirmed, is that the global router of a session that loads a
routed database from its file has no routes of its own to start its
incremental run from. In the flow the rounds run in the same session as
detailed routing, as the post-route stage's own rounds do, so ``r11`` below
is their first full test.

Run ``r11``
-----------

``r11`` is ``make signoff`` from a clean clone of ``cc84a5e`` at 7 flow
threads. Its clone was moved forward to ``2842793`` at 12:05, while both
outlines were in their first detailed routing, and to ``b75e99a`` (the
open items) before its sign-off runs. These commits change only
``flow/antennas_route.tcl``, ``flow/transitions_route.tcl`` and
``flow/eco.tcl``, which the routing stage reads when its detailed routing
ends, the make prerequisites of that stage, ``tb/pending`` and documents,
so every file that each stage read is as in ``b75e99a``. Its A0 outline is
``a0-11`` and its B0 outline ``b0-5``.
