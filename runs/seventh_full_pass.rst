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
row; open: ``electrical``). Every other check passed, among them the clocks, slack, corners,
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

A0 reached its final database at 13:13, 2 hours 39 minutes after the start;
B0 followed at 14:30. Detailed routing took 55 minutes for A0 and 59 for B0.
Figures of the routing stage, on its own extraction with the kit's rules:

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (``a0-11``)
     - B0 (``b0-5``)
   * - Pins over the transition limit, routed
     - 79
     - 248
   * - Drivers sized up, repeaters (first round)
     - 10, 4
     - 21, 9
   * - Pins over the limit after the post-route repair's rounds
     - 0
     - 7 (after a second round)
   * - Antenna rounds
     - 3 (buffers at two gates in the third), then 0 nets
     - 
   * - Transition rounds after the antenna rounds
     - 0 (no signal net over the limit)
     - 1 (2 cells), 5 pins left
   * - Worst hold, worst setup after the stage
     - +0.076 ns, +0.126 ns
     - +0.051 ns, +0.181 ns

Sign-off, by class, against ``a0-10``:

.. list-table::
   :header-rows: 1

   * - Class
     - ``a0-10``
     - ``a0-11``
     - ``b0-5``
   * - ``electrical`` (transitions at ss_100C_1v60)
     - 109 pins, 0.569 ns
     - passed
     - 5 pins, 0.545 ns (bank 1 ``addr1[7]``)
   * - ``antenna``
     - 0 nets
     - passed
     - passed
   * - ``routing``
     - passed
     - 1,807 met3 pieces under the minimum area
     - 1,432 met3 pieces and one met1 notch
   * - ``drc``
     - passed
     - 1,807 (m3.6) and two met1 markers (m1.1, m1.2)
     - 1,432 (m3.6) and two m1.1 markers at the notch
   * - ``clocks``
     - passed
     - video clock port skew 0.608 ns at ss (limit 0.5)
     - 0.615 ns
   * - ``slack``
     - +0.092 / +0.075 ns
     - +0.071 / +0.076 ns
     - passed
   * - ``make check-final`` / ``b0-check-final``
     - passed
     - passed (registers within 8.6 um)
     - failed: a hold delay cell at two macro pins

``make signoff`` ended at 16:13 with "remap: 8 passed, 1 failed" (the
sign-off step: SIGNOFF FAIL, 26 passed; failed: routing, drc, clocks, as in
the ``--record`` run) and "remap_b0: 6 passed, 2 failed" (``b0-check-final``
and the sign-off step). The make's own ``signoff run`` of each outline ran
after the project's steps. B0's verdict was SIGNOFF FAIL (25 passed; failed: routing, drc,
clocks, electrical and record, the last because ``runs/signoff.csv`` has no
B0 row), with setup +0.097 ns, hold +0.051 ns, IR drop 0.53% and 160.0 mW.
Sign-off's own note on the routing check names the same cause as below: no
wire has a patch, since ``extract_parasitics`` drops them. the separate ``--record`` run of A0 gave the figures above and
``runs/signoff.csv``. B0's pins, as compared with A0's and with the
committed pin file, its scan shift simulation, its clock report (insertion
3.129 ns and skew 0.544 ns at ss_100C_1v60, register clock pins 0.125 ns at
tt_025C_1v80) and its hand-off views with their checks passed.

Minimum-area pieces
~~~~~~~~~~~~~~~~~~~

Both outlines ended their routing stage on the new check's extraction. In
one session, ``r10``'s routed A0 database held 5,315 patch rectangles in its
wires before ``extract_parasitics`` and none after it: extraction orders
each net's wires and drops the router's patches, which are what meets the
minimum area where a via stack lands on met3. In ``r10`` the post-route
repair's extraction was followed by the antenna rounds' detailed routes in
the same session, and its routing and DRC passed. ``f0edc4f`` ends the stage
with a detailed route after the last extraction, and stops if it leaves a
marker. A session that loaded ``a0-11``'s routed database from its file and
ran only ``detailed_route`` stopped with DRT-1010 (non-orthogonal wires, on
nets all over the block), as the session of the Transitions section did, so
this repair cannot be made on the saved database with the router alone; in
the flow the route runs in the session that extracted, as ``r10``'s antenna
rounds did.

Video clock port skew
~~~~~~~~~~~~~~~~~~~~~

Since ``b3dce92`` the southern video groups hang on a buffer of their own at
the pin buffer, one stage and about 500 um of wire shorter than the groups
beside the output FIFO. The reset synchronizer, whose reset comes from
``video_rst_n``, is a port register of the video clock, and at
ss_100C_1v60 its clock came 0.61 ns ahead of the port registers' mean (0.33
at tt, 0.22 at ff; only ss is over the limit). ``f0edc4f`` pads the video
taps and read-side gates with delay cells after the tree and after routing,
up to the latest video register less 0.3 ns, as the core leaf trees are
padded. Judged at the tree stage on ``a0-11``'s placed database (a separate
session at 4 threads, placement estimates, ss_100C_1v60):

.. list-table::
   :header-rows: 1

   * - Video clock arrivals, 101 registers
     - tree of ``a0-11``
     - with the padding
   * - Earliest, mean, latest
     - 1.373, 2.106, 2.255 ns
     - 1.819, 2.118, 2.255 ns
   * - Reset synchronizer, second stage
     - 1.373 ns
     - 1.957 ns
   * - Leaf trees padded
     - 
     - 4 of 6

Macro pins in B0
~~~~~~~~~~~~~~~~

B0's five pins over the transition limit lie on nets from macro pin
registers, which the post-route repair sizes but does not buffer, so that
the register stays the pin's driver. Its hold repair, which since
``42c6ed5`` may put a delay cell between such a register and its pin, did so
at ``u_list_buffer.u_sram_low/addr1[3]`` and bank 1's ``addr0[0]``, and the
floorplan check, which wants every macro address and select pin driven
straight from a register, fails on them. The plan (Remap engine architecture, Read pipeline) asks for each pin
group's own register and driver within about 10 um; whether a delay cell beside the register is allowed, or the hold
margin at these pins has to come from the clock instead, is not settled.

Not done in this pass
---------------------

- Neither fix of ``f0edc4f`` has been routed: both outlines need their
  trees (video padding) and routing again.
- B0's transitions at macro pin registers and the hold delay cells at two
  macro pins are open.
- Release 1.0 is not made.
