Release 1.0
===========

Release 1.0 is commit ``5e1344e``, tagged ``v1.0``. This record is of run
``r13``, one ``make signoff`` from a clean clone of that commit, which built
A0 (``a0-13``) and B0 (``b0-8``) from the sources and judged both. The
commit's flow files are those of ``c7f7b8a`` (Ninth pass); ``5e1344e`` adds
only ``SIGNOFF_FLAGS``, which passes ``--release`` to the two sign-off runs.

Run ``r13``
-----------

A clean clone of ``5e1344e`` under an empty home folder, with only ``PATH``,
``PDK_ROOT``, ``PYTHON_EXE`` and ``FLOW_HOME`` set:

.. code-block:: text

   make signoff FLOW_CORES=7 SIGNOFF_FLAGS=--release

It started at 05:53. A0 reached placement at about 06:15, its global route
at 06:33 and the end of its routing stage at 08:38; B0's routing stage ended
at 09:22. The project's steps of both outlines ran side by side from about
09:30, and the sign-off runs came last.

A0's placement equals ``a0-12``'s: both detailed placements end at an HPWL of
2,362,099.2 um, and the tree stage's figures and the first extraction after
detailed routing are the same. B0's routing stage gave the same figures as
``b0-7``'s at every step (``b0-7`` ran the same routing stage from ``b0-6``'s
global routing database, which this run rebuilt from the same placement).

Routing stage
-------------

From each outline's routing stage log (the stage's own extraction):

.. list-table::
   :header-rows: 1

   * - Step
     - A0 ``a0-12`` (``89cd4f7``)
     - A0 ``a0-13``
     - B0 ``b0-8``
   * - tree guides
     - (not in that flow)
     - no net guided again: the global router kept every trunk and level
       net on met3 and met4
     - ``clock_level2_00_1_0_output`` guided again (119 gcells of met1)
   * - first extraction after detailed routing
     - hold +0.080, setup +0.270 ns, 111 slew pins
     - the same
     - hold +0.069, setup -0.207 ns, 208 slew pins
   * - post-route clock balance
     - latest 3.190 ns, 1,068 of 2,675 leaf trees padded
     - the same
     - latest 3.015 ns, 382 of 2,664 leaf trees padded
   * - first round
     - 384 cells added or resized, 543 nets routed again; setup +0.066 ns,
       17 slew pins
     - the same
     - 168 cells, 258 nets; setup +0.068 ns, 11 slew pins
   * - second round
     - 2 cells, 4 nets; setup +0.066 ns, 0 slew pins
     - 3 cells, 6 nets; setup +0.244 ns, 0 slew pins (sizing-only setup
       repair at the start of the round)
     - 7 cells, 13 nets; setup +0.136 ns, 0 slew pins
   * - antenna rounds
     - 3 (84, 5 and 4 nets, 1 buffer at a gate), 0 markers
     - the same
     - 3 (90, 7 and 7 nets, 3 buffers at gates), 0 markers
   * - transition rounds after them
     - 0
     - 0
     - 1 (one driver sized)
   * - end of the stage
     - hold +0.072, setup +0.063 ns
     - hold +0.072, setup +0.241 ns, 0 markers
     - hold +0.054, setup +0.140 ns, 0 markers

No round of either outline added a delay cell at a macro address or select
pin ("0 new cells at macro address and select pins set at their registers"),
so the placement of such cells at their registers was again not exercised
in a routed run.

Project steps
-------------

The project's steps passed on both outlines; the run ended with

.. code-block:: text

   remap: 9 passed, 0 failed
   remap_b0: 8 passed, 0 failed

and ``time`` gave 339 minutes of wall time.

- Floorplan and chain check on each routed database: 206 address and select
  registers within 8.6 um of their macro pins (limit 10 um), no delay cell
  at a macro pin, 320 read data capture registers within 16.8 um; nine
  chains traced, core chains of 1,144 or 1,145 flops, the video chain 101;
  utilization 42.92% (A0) and 48.00% (B0, 7,371 sites).
- Scan shift simulation on each final netlist: ``passed, 9255 flops in 9
  chains``.
- A0: the four-state bench, the clock report's fault run (a register
  clocked late: 9.614 ns insertion and 6.943 ns skew reported, and the step
  failed as it must), the hand-off views and their two fault runs.
- B0: the outline fault run (a core 3,791.78 um wide, rejected), the pin
  comparison with A0 (239 pins: 111 west, 36 north and 24 south in A0's
  exact layer, shape and position, 68 east on B0's edge in A0's order) and
  its fault run (``cmd_valid`` moved on the north edge, rejected), the
  hand-off views.

Clock report
------------

The clock reports of ``a0-13`` and ``b0-8`` equal those of ``a0-12`` and
``b0-7`` to the picosecond (routed database, hand-off SPEF of each corner,
a ``buf_2`` at the clock pin, the constraints' late derate):

.. list-table::
   :header-rows: 1

   * - Corner
     - A0 insertion, skew
     - B0 insertion, skew
     - Register clock pin slew (A0, B0)
     - Clock gate clock pin slew (A0, B0)
   * - ss_100C_1v60
     - 3.223 ns, 0.565 ns
     - 3.015 ns, 0.518 ns
     - 
     - 0.388, 0.393 ns
   * - tt_025C_1v80
     - 1.838 ns, 0.304 ns
     - 1.714 ns, 0.298 ns
     - 0.123, 0.125 ns (limit 0.150)
     - 0.249, 0.254 ns
   * - ff_n40C_1v95
     - 1.231 ns, 0.192 ns
     - 1.150 ns, 0.185 ns
     - 
     - 0.176, 0.178 ns

Sign-off
--------

Both sign-off runs ran with ``--release`` (``report.json``: ``"release":
true``):

.. code-block:: text

   SIGNOFF PASS remap: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS remap_b0: 30 passed; not applicable: lock, rebuilt, levels, faults

``lock`` is not applicable in a clone outside the main checkout, as in the
Eighth full pass; the clone's ``signoff/`` holds the same copy of the
limits as the main checkout, where ``signoff lock`` compares them. ``record``
passed on both: every recorded figure of ``runs/signoff.csv`` (``a0-12``
and ``b0-7``) was measured again and lies within its tolerance.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 ``a0-12``
     - A0 ``a0-13``
     - B0 ``b0-8``
   * - Setup slack (``func``, ss_100C_1v60)
     - +0.097 ns
     - +0.264 ns
     - +0.093 ns
   * - Hold slack (ff_n40C_1v95)
     - +0.072 ns
     - +0.072 ns
     - +0.054 ns
   * - Worst signal transition (ss_100C_1v60)
     - 
     - 0.319 ns (list buffer ``addr1[7]``)
     - 0.335 ns (bank 5 ``addr1[7]``)
   * - Register clock pin slew (tt_025C_1v80)
     - 123 ps
     - 123 ps
     - 125 ps
   * - Port skew at ss_100C_1v60, core and video clock
     - 
     - 0.196 and 0.141 ns
     - 0.239 and 0.149 ns
   * - Static IR drop
     - 0.59%
     - 0.59% (10.6 mV)
     - 0.52% (9.3 mV)
   * - Power (workload, tt_025C_1v80)
     - 159.7 mW
     - 159.7 mW
     - 158.2 mW
   * - Placed cells, cell area
     - 68,895, 742,510 um2
     - 68,894, 742,506 um2
     - 69,146, 734,613 um2
   * - Router and DRC markers
     - 0 and 0
     - 0 and 0
     - 0 and 0

A0's setup slack is 0.167 ns better than ``a0-12``'s, from the sizing-only
setup repair that ``cd9225d`` put at the start of the second post-route
round (+0.066 to +0.244 ns on the stage's own extraction). B0's figures
equal ``b0-7``'s.

Hand-off views
--------------

``make handoff`` and ``make handoff-b0`` ran inside the release run, and
each rebuilt pin file equalled the committed ``handoff/remap_pins.txt`` and
``handoff/remap_b0_pins.txt``. Their fault runs failed as they must: the
pin check on a moved pin (``out_data[0]``) and the SDC check on an SDC with
one value changed (1 of 247 slacks differ).

Each outline's LEF and its three functional Liberty views were then read
once as the chip team would, each outline in an OpenROAD session of its own
(the two LEFs both define the cell ``remap``), with the kit's technology LEF:

.. list-table::
   :header-rows: 1

   * - Read
     - A0 (``a0-13``)
     - B0 (``b0-8``)
   * - LEF size
     - 3,812.02 x 1,917.60 um
     - 3,410.90 x 1,917.60 um
   * - LEF pins
     - 239 signal pins; ``VDD`` and ``VSS`` with 278 shapes (one at each end
       of every met5 strap)
     - the same
   * - LEF obstructions
     - one rectangle on each of nwell, pwell, li1 and met1 to met5
     - the same
   * - Liberty, ss, tt and ff (``func``)
     - cell ``remap``, 247 pins (239 bits and the buses); 114 setup and 112
       hold arcs, 117 clock-to-output arcs, a minimum and maximum clock tree
       path on each clock pin
     - the same counts

From the arcs' text: the four inputs without a setup arc are the two clocks
and ``scan_en`` and ``test_mode``, which mode ``func`` holds at 0; the two
inputs with a setup but no hold arc are ``core_rst_n`` and ``video_rst_n``;
the four outputs without a clock-to-output arc are ``m_axi_arlen[7:4]``,
which are constant 0 in the design (a burst has at most 16 beats). The
Liberty ``area`` (3,690,655 um2 in A0,
3,684,891 um2 in B0) is the block's instance area, not its outline; the
outline is the LEF's size. The models' clock tree paths are given in the
integration notes (Clocks). The shift-mode views, the netlists, the SPEF and
the GDS were not read in this way.

Open
----

- Nothing of the specification is open on either outline.
- The clock gates' own clock inputs see 0.249 ns (A0) and 0.254 ns (B0) at
  tt_025C_1v80, inside the 0.5 ns pin limit but above the registers' 150 ps.
- No routed run has yet added a delay cell at a macro pin, so their
  placement at the register has run only on ``b0-6``'s saved database.
- The global router does not keep clock nets to the clock layer range; only
  the tree's trunk and level nets are guided again.
- ``runs/signoff.csv`` keeps ``a0-12``'s and ``b0-7``'s figures, which the
  release run matched; a ``--record`` run of ``a0-13`` was not made.
