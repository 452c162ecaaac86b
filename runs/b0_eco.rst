B0 ECO: two outstanding read bursts
===================================

The memory fabric switch's read port tracks at most two outstanding read
bursts from the B0 ECO stepping on. The change is made as an ECO on B0's
routed database (``b0-8`` of release run ``r13``), not as a new build. The
frozen RTL, constraints and scripts are unchanged, so make still rebuilds A0
and B0 of release 1.0 with four bursts.

The change
----------

``eco/b0_two_bursts.patch`` changes one comparison in ``axi_reader``: a
burst may be committed while ``queue_count != 2``, where it was
``queue_count != 4``. Bursts are still counted from commit, so one that waits
on ``m_axi_arready`` counts. The patch also sets the bench's AXI slave to
fail a burst accepted with two already outstanding, makes each run print its
burst counts, and updates the specification, interface description and
testbench description. ``make eco-src`` applies it to a copy in
``build/eco/src`` and fails on any offset or fuzz; ``make eco-src-fault``
sees that check fail on a copy with one line moved.

The patched bench passes all 12 runs on the patched copy, and the sustained
workload still prints ``FIGURE block_cycles 513`` (limit 528). Every run
reaches the limit often:

.. code-block:: text

   workload:     318 accepted, 302 accepted with one other outstanding, 16152 core clocks with two outstanding
   backpressure: 318 accepted, 283 accepted with one other outstanding, 17493 core clocks with two outstanding
   malformed:    762 accepted, 736 accepted with one other outstanding, 49636 core clocks with two outstanding
   chroma:        58 accepted,  54 accepted with one other outstanding,  3600 core clocks with two outstanding

Run once on the released RTL (``make eco-bench-released``), the patched bench
fails all 12 runs on the outstanding count and on nothing else, for example:

.. code-block:: text

   BENCH FAIL burst at 00010040 accepted with 2 bursts outstanding (at 810.000 ns)

Coverage of the patched RTL is 99.0% of lines and 98.4% of branches, and the
mutant draw is the released one's (27 of 30 and 20 of 20 caught, survivors
6, 18 and 27 as documented in the testbench description).

The reference netlist (``make eco-synth``, the flow's synthesis settings on
the patched copy, variant ``b0_eco_ref``) has 49,353 cells against the
release's 49,531. It serves only as ``files.synth`` for equivalence; no layout
is built from it. ABC maps the flat design differently in every unit, so
equivalence is proved register by register, not by structure. In it the
limit is a ``nand3_1`` of ``!queue_count[0]``, ``!queue_count[2]`` and
``queue_count[1]``.

The cone and the cells changed
------------------------------

``eco/rewire.tcl`` finds the change by query. It takes the three registers
of ``u_axi_reader.queue_count`` by name and follows their Q and Q_N outputs
through buffers and inverters to every net that carries a bit or its
inverse. Among the gates whose inputs all come from such nets, it evaluates
each output's Liberty function over the eight counts and keeps the one that
gives ``count != 4``. In B0 there is exactly one:

.. list-table::
   :header-rows: 1

   * - Gate
     - Cell and place
     - Inputs before
     - Inputs after
   * - ``_50842_``
     - ``sky130_fd_sc_hd__nand3_1`` at 868.94, 1009.12 um
     - A ``_13805_`` (not ``queue_count[1]``), B ``_13806_`` (not
       ``queue_count[0]``), C ``net29902`` (``queue_count[2]``, buffered)
     - A ``net29903`` (``queue_count[1]``, buffered), B unchanged, C
       ``eco_queue_count_2_n`` (``queue_count[2]``'s own Q_N)

Of every way to feed the gate's three inputs with counter bits, the script
takes the one that gives ``count != 2`` with the fewest pins changed, and for
each literal the existing net whose driver is nearest the gate. No net
carried the inverse of ``queue_count[2]``, but its register is a
``sdfrbp_2`` with Q_N unconnected, so a new net on Q_N serves. The gate
then computes ``count != 2`` over all eight counts, which the script checks
before it goes on. No cell is added, removed, resized or moved: the ECO only
rewires, and ``[frozen]`` needs no ``except`` entry. Four nets change: the
three whose pins changed and the new one.

``make eco-rewire-test`` runs the same search on A0's placed database in CI,
where it finds the same gate; run again on its own result it must find none
(``eco-rewire-test-fault``).

Routing the changed nets
------------------------

Detailed routing cannot be run on B0's database as loaded. Each attempt
below was run on ``b0-8``'s database with the change applied, unless it says
otherwise.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - Incremental global route, the four nets' wires removed, detailed route
     - ``[ERROR DRT-1231] Pin u_coeff_table.g_phase\[22\].taps\[12\]$_DFF_PN0_/RESET_B
       does not have access point``, 2 markers so far, both at the change
   * - The same with every filler cell lifted for the route
     - the same error; the fillers were not the cause
   * - Guides made for the four nets by hand, no global route
     - the same error
   * - ``tests/reroute_routed_db.tcl`` with four arbitrary nets, on ``b0-8``'s
       ``5_2_route.odb`` and on its ``6_final.odb``, no change applied
     - the same error on both, with no marker at all. A0's ``a0-13`` passes
       the same test, so it is B0's database as loaded that the router
       cannot take
   * - The stored access points (``-no_pin_access``), with one made for the
       Q_N pin, which had none
     - the same error
   * - Each net named by the error freed and routed too, up to ten times
     - four reset nets freed over four attempts, then 16 markers that 30
       iterations did not clear: shorts between the freed reset nets and
       clock gate outputs, and at the change
   * - The pins of every other net taken off for the route
     - the router crashed reading the design
   * - The four nets routed in a session of their own
       (``eco/route_changes.tcl``), with every other net removed and its
       wires and vias within 40 um of the change standing as obstructions
       (15,238 shapes); the routed wires written into B0's database by the
       ECO stage
     - 0 markers; no other net touched

The adopted route leaves the four nets with 18, 62, 67 and 22 segments and
vias (``_13805_``, ``net29903``, ``net29902``, ``eco_queue_count_2_n``). In
B0's database the router's checker then finds no violation of a changed net
within 60 um of the change. It lists two on other nets, on li1 inside cells,
that B0 already had:

.. code-block:: text

   eco: B0's own: violation type : Metal Spacing srcs: net:net29921 bbox = (815.1850, 1064.6250) - (815.2650, 1064.6250) on Layer li1
   eco: B0's own: violation type : NS Metal srcs: net:net21765 bbox = (828.1450, 1064.6240) - (828.2650, 1064.6260) on Layer li1
   eco: 0 design rule violations of the changed nets within 60 um of the change, 2 of other nets
   eco: no antenna violation on the changed nets

Timing and repair
-----------------

The stage reads the project's constraints again and extracts each corner
with the kit's rules for it, as the routing stage does. On that extraction:

.. code-block:: text

   eco routed: through the changed nets, setup 3.438 ns, hold 0.390 ns, transition slack 0.230 ns
   eco routed: in the block, worst setup 0.167 ns, worst hold 0.054 ns, 0 transition violations
   eco: no repair needed, no cell added, removed or moved

So no repair was needed, and none was made. The stage has no repair path: a
change whose nets missed would stop it, because a repair on the loaded
database would need the router on other nets, which B0's database does not
allow. The stand-alone repair stage that release 1.0 lists as missing is
therefore still missing.

Sign-off, B0 against the ECO
----------------------------

{{SIGNOFF}}

What was not run
----------------

{{NOTRUN}}
