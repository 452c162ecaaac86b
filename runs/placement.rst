Placement
=========

Runs ``place-0`` and ``place-1`` took the full RTL through synthesis,
floorplan, power grid, global placement with timing, repair and detailed
placement at 8 threads. ``place-1`` ran from a clean checkout of commit
``53f5910`` through the CI script, which passed all seven of its steps.

Run ``place-0`` placed the RTL as it stood before the bank pin registers were
kept. Its floorplan check failed on one item::

    FAIL  every macro address and select pin driven straight from a register or tied
          {u_tile_cache.u_bank_1.u_sram/addr0[0]} ...

Flat synthesis had merged the identical pin registers of the eight banks, so
one register drove the write address and data pins of every bank, and the
even and odd banks shared their east address registers (307 pin connections
in all). The worst address pin transition was 0.489 ns. The bank wrapper now
marks each pin register's process with ``keep``, and ``place-1`` passes every
item of the check, with the worst address pin at 0.212 ns::

    pass  206 address and select registers within 10 um of their macro pins, farthest 9.4 um
    pass  320 read data capture registers within 50 um of the 10 macros' data pins, farthest 19.0 um
    pass  utilization 42.92% (synthesized cells and macros over the core), target 43%
    pass  core 3791.78 x 1895.84 um, twice as wide as tall
    note  B0 core ends at x = 3406.9 um, west, north and south pins stay within x = 3300.0 um

Placed timing of ``place-1``::

    clock              WNS (ns)     TNS (ns)  endpoints    failing
    core_clk              0.823        0.000      17722          0
    video_clk             2.251        0.000        436          0

The worst core path runs from the write side's copy of the FIFO read pointer
through the FIFO level, the issue credit and the walk enable into the
interpolator's step registers, about 30 levels with buffer trees across the
channel. It is the path to watch after the clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-0``
     - ``place-1``
   * - cells at synthesis
     - 49,140
     - 49,261
   * - core_clk WNS
     - +0.518 ns
     - +0.823 ns
   * - video_clk WNS
     - +2.138 ns
     - +2.251 ns
   * - worst SRAM address pin transition
     - 0.489 ns
     - 0.212 ns
   * - floorplan check
     - 1 failure
     - pass

``signoff run --early`` on the placed database of ``place-1`` passed
``constrained`` (19 items), ``exceptions`` (3), ``sdc`` (21) and ``placement``
(2). The scan flops are in (9,255 registers, all scan flops, and 67 clock
gates with their test enable), but the chains are not stitched yet, so the
early run did not judge scan inputs.

The floorplan check was run once on a copy of the placed database with bank 5
turned over (``tests/faults/flip_bank.tcl``). It failed on the bank's
orientation and on the distances of its address and capture registers
(424 um), as it should. CI repeats this run.

Run ``place-2`` repeated the CI script from a clean checkout of ``b491a6b``
with an empty home folder. All eight steps passed (lint, model tests, case
check, the slot unit bench, the bench with mutants, placement, the floorplan
check's fault run and the early sign-off run), and the placed figures equal
those of ``place-1`` to the picosecond.

Not run: clock tree synthesis, routing, extraction, and every sign-off check
that needs them.
