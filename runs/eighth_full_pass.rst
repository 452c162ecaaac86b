Eighth full pass
================

This pass finds the causes of B0's open items of ``r11`` (Seventh full
pass), changes the flow and the floorplan check for them, and runs ``r12``,
``make signoff`` from a clean checkout, which also routes the two fixes of
``f0edc4f`` for the first time: the last detailed route of the routing stage
and the video tree's padding.

B0's transitions
----------------

One OpenROAD session read ``b0-5``'s final database with the slow Liberty,
the functional constraints and sign-off's own SPEF at ss_100C_1v60. It
counted the same five pins over 0.5 ns as sign-off, on three nets:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins over the limit
     - Driver
   * - ``u_tile_cache.u_bank_1.read_address_south[0]``
     - bank 1 ``addr1[7]``, 0.545 ns
     - ``sdfxtp_1`` 1 um from the pin, also driving its scan tap 70 um away
   * - ``u_tile_cache.u_bank_6.read_address_south[0]``
     - bank 6 ``addr1[7]``, 0.504 ns
     - ``sdfxtp_1`` at its pin, scan tap 76 um away
   * - ``tile_request_address[25]``
     - the driver's ``Q`` and both loads, 0.531 ns
     - ``sedfxbp_1``, two loads about 65 um away

The post-route stage had these three nets over the limit on its own
extraction too ("5 slew violations" after each round) and changed none of
them. Its list of nets over the limit looked each net up in the database by
the timer's name, and its sizing looked each driver up the same way. The
database keeps a bus bit escaped (``tile_request_address\[25\]``), so the
look-up by the timer's name (``tile_request_address[25]``) found nothing and
the net or driver was skipped. Every net and every driver named with a bus
bit was left out of the post-route transition repair and of the transition
rounds after the antenna rounds, in both outlines and in earlier runs.
``89cd4f7`` finds them through the timer's own objects. In the same session,
the stage's sizing procedure with that change sized the three drivers up,
and the count of pins over the limit on sign-off's SPEF went from 5 to 0
(sizing keeps each net's wires).

The two address nets are long because of their scan taps. A register at a
macro pin passes its scan data on through a buffer of its own, which A0's
chain stitching places on the register. B0 reads A0's stitched netlist, and
its global placement pulls each tap towards the next flop of its chain. On
``b0-5``'s final database, 28 of the 516 taps were more than 20 um from
their registers, up to 154 um (A0 of ``r11``: 2, up to 24.7 um). ``89cd4f7``
sets every tap back on its register after B0's global placement. A B0
placement with that change (a separate session at 4 threads, from
``b0-5``'s floorplan database) has no tap more than 20 um from its register;
the farthest is 17.4 um.

B0's hold delay cells at macro pins
-----------------------------------

The hold repair of ``b0-5``'s routing stage put a ``dlygate4sd3_1`` between
the register and the pin at ``u_list_buffer.u_sram_low/addr1[3]`` and bank
1's ``addr0[0]``. On sign-off's SPEF at ff_n40C_1v95 their hold slack is
+0.395 ns with the delay cells, which add 0.364 and 0.372 ns, so without
them it would have been about +0.03 and +0.02 ns. The repair added them
only because it repairs to a 0.05 ns margin. The macro clock pins come
about 0.18 ns after their address registers' clock pins at that corner.

``89cd4f7`` makes two changes:

- The post-route hold repair first repairs every endpoint to 0.05 ns with the
  nets from macro pin registers held, and then frees them and repairs to
  0.02 ns. A delay cell then goes on such a net only where the pin's hold is
  within 0.02 ns of a miss. On ``b0-5``'s tree database with placement
  estimates (a separate session), the pins had a real miss of -0.005 ns:
  the first step added nothing at them, the second added 2 delay cells,
  where one 0.05 ns step added 3.
- The plan gives each pin group "its own register and driver within about
  10 um" (Remap engine architecture, Read pipeline). The floorplan check now
  accepts one delay cell that serves only macro pins and whose input comes
  straight from a register, and holds both the register and the delay cell
  within the 10 um reach of the pin. On ``b0-5``'s final database it reads
  12.9 and 13.1 um for the two pins, so that database still fails the
  check, on reach. Its fault run puts a delay cell 40 um from bank 5's
  ``addr1[0]`` on A0's placed database of ``r11``, and fails with 37.6 um.

Run ``r12``
-----------

``make signoff FLOW_CORES=7`` from a clean clone of ``8313374`` with an
empty home, started at 17:13. The clone was moved forward to ``89cd4f7`` at
17:25, while A0 was in global placement. That commit changes the routing
stage's repair (read first at 18:58), B0's placement step (not yet started)
and the floorplan check (not yet run), so every file that a stage read is as
in ``89cd4f7``. Later pulls before the project's steps brought only the open
items (``2de276c``, ``6ab7ca6``) and ``runs/signoff.csv`` (``3901731``).
A0 is ``a0-12``, B0 is ``b0-6``. ``.ci/run`` on a clean clone of
``89cd4f7`` with an empty home, beside the run at 4 flow threads: 16
passed, 0 failed (55 min).

A0 reached its final database at 20:44. A full sign-off of it ran in the
clone, ``signoff run signoff/remap.toml --record -j 4`` (91 minutes), with
the open items of ``89cd4f7``, which still held ``a0-11``'s rows:

.. list-table::
   :header-rows: 1

   * - Class
     - ``a0-11``
     - ``a0-12``
   * - ``routing`` and ``drc``
     - 1,807 met3 pieces under the minimum area, two met1 markers
     - passed (0 router and 0 DRC markers); failed only on their open rows
   * - ``clocks``
     - video clock port skew 0.608 ns at ss_100C_1v60
     - passed (port skew 0.196 ns, core clock skew 0.538 ns); failed only
       on its open row
   * - ``electrical``
     - passed
     - passed
   * - ``slack``
     - +0.071 / +0.076 ns
     - +0.097 ns (``func``, ss_100C_1v60) / +0.072 ns (ff_n40C_1v95)
   * - ``ir``, ``power``
     - 0.59%, 159.4 mW
     - 0.59%, 159.7 mW
   * - antennas, LVS, equivalence, crossings, coverage, mutants
     - passed
     - passed
   * - Floorplan and chain check on the final database
     - passed (8.6 um)
     - passed (8.6 um, no delay cell at a macro pin)

The verdict was SIGNOFF FAIL (25 passed; failed: ``routing``, ``drc``,
``clocks``), and every failure was "nothing fails under the pending row":
no check of ``a0-12`` failed on the design. ``2de276c`` removes the three
rows. The flow's log of the routing stage: "transitions: 0 rounds after the
antenna rounds" (no pin over the limit on the stage's extraction) and
"transitions: 0 markers after the last detailed route". The post-route
repair of the first round took setup on the stage's extraction from
+0.128 ns before its hold repair and rerouting to +0.066 ns after them.

``b0-6`` reached its final database at about 22:20. The routing stage's own
log and one OpenROAD session on the final database (slow Liberty, functional
constraints, the stage's last SPEF at ss_100C_1v60) give:

- Setup -0.023 ns at ``u_output_fifo.g_entry[12].u_gate.u_cell_1388/GATE``.
  The path runs from the output packer's ``beat_valid`` through a string of
  15 ``buf_1`` and ``buf_2`` wire buffers (about 0.4 ns each) to the output
  FIFO at the east edge. The post-route setup repair left +0.126 ns; the
  hold repair and the rerouting of 872 nets after it gave -0.022 ns, and no
  setup repair follows them.
- Transitions: the inputs of ``clock_level3_000_0_0``, ``_000_2_0`` and
  ``_001_0_0`` at 0.593 to 0.595 ns (clock pins are left to the tree, and
  these were there from the first extraction), and 10 pins at 0.500 to
  0.505 ns on two nets with placement buffers and antenna diodes that two
  transition rounds left over the limit.
- The floorplan check on the final database: two pins driven through a hold
  delay cell, ``u_list_buffer.u_sram_low/addr1[0]`` (24.0 um from the pin)
  and bank 5's ``addr0[8]`` (3.8 um). The first fails the 10 um reach. The
  two-step hold repair still added them, so these pins had real near-misses
  on the stage's extraction.
- B0's scan taps stayed at their registers, and its last detailed route left
  0 markers.

The project's steps of both outlines started at 22:25. The session that ran
the make ended during A0's scan shift simulation and B0's pin comparison,
and every process ended with it. ``make signoff FLOW_CORES=6`` was then run
again in the same clone, unchanged, with an empty home (170 minutes). Make
found every stage up to date and rebuilt nothing. It ran both step lists
from their start, each step again, and ended with:

.. code-block:: text

   SIGNOFF PASS remap: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   remap: 9 passed, 0 failed
   remap_b0: 6 passed, 2 failed

``lock`` is not applicable in the clone, since the locked limits are copied
into ``signoff/`` and the clone has no source to compare them with; the
main checkout's copy equals the lock. A0's sign-off figures equal those of
the ``--record`` run: setup +0.097 ns, hold +0.072 ns, 159.7 mW. A0's
project steps all passed: the floorplan and chain check on the routed
database, the scan shift simulation on the final netlist (9,255 flops in 9
chains), the four-state bench, the clock report at three corners and its
fault run, the hand-off views with their two fault runs. The clock report of
``a0-12``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (late derate)
     - Skew
     - Register clock pin slew
     - Clock gate clock pin slew
   * - ss_100C_1v60
     - 3.223 ns
     - 0.565 ns
     - 0.214 ns
     - 0.388 ns
   * - tt_025C_1v80
     - 1.838 ns
     - 0.304 ns
     - 0.123 ns (limit 0.150)
     - 0.249 ns
   * - ff_n40C_1v95
     - 1.231 ns
     - 0.192 ns
     - 0.082 ns
     - 0.176 ns

B0's failed steps are ``b0-check-final`` (the delay cell 24.0 um from its
pin, as above) and ``b0-signoff-all``. The kernel's out-of-memory killer
ended B0's sign-off run after 49 minutes: two B0 routing runs of the next
pass and A0's sign-off ran beside it on the 47 GB machine. Of the checks it
had finished, ``electrical`` and ``slack`` were open on their listed rows
(13 pins over 0.5 ns with the three tree inputs at 0.595 ns, and setup
-0.023 ns, both as the flow had them), and design, frozen, size, bench,
coverage, structure, grid, crossings, gatesim, equivalence, antenna,
parasitics, macros, corners, mutants, power and placement passed; routing,
LVS and DRC had not ended. B0's clock report of ``b0-6``: insertion 3.136
ns at ss_100C_1v60, skew 0.496 ns, register clock pin slew 0.124 ns at
tt_025C_1v80; its scan shift, pin comparison with its fault run, outline
fault run and hand-off views passed.

Next
----

- ``a0-12`` is A0's signed-off layout. The items below are taken up in the
  next pass (Ninth pass).
- B0 setup: a sizing-only setup repair after the post-route rerouting, and
  stronger repeaters on the output FIFO's gate enables, whose wire buffers
  the placer's repair strings in ``buf_1``.
- B0 clock transitions: the third level of the core tree runs longer wires
  in the narrower outline; its repeater spacing comes from A0's geometry.
- Macro pin hold in B0: the macro clock pins come about 0.18 ns after their
  address registers' at ff_n40C_1v95. Either the leaf trees of a macro and
  its address registers are balanced together, or a delay cell is placed on
  its register's row beside it.
