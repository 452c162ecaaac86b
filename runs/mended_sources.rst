Mended sources
==============

After release 1.1 two faults were found in the released design, one in the
RTL and one in the constraints. A0, B0 and the B0 ECO of releases 1.0 and
1.1 carry both. Each outline was laid out again from the mended sources, and
the B0 ECO run again on the new B0 database; release 1.2's run ``r19``
signed off all three (runs, Release 1.2). The runs below came before it.

Lookahead 8 and the block queue
-------------------------------

The block queue builds the record under parse in its tail entry. It wrote
the entry's record base and cleared its tile map in every clock of the
parser's record phase, also while the parser waits there because
``blocks_open`` has reached ``cfg_lookahead``. At lookahead 8, with eight
parsed blocks in the eight entries, the tail has wrapped onto the head, so
the waiting parser overwrote the head block's map and base. That block left
the queue with an empty map and the next record's corners, and the plane
ended in ``cmd_error`` with no beat written. The entry is now written only in
the clock in which the parser leaves the record phase (``record_start``,
commit ``0b5406b``). The other writes at a queue's tail (the window origin
and tile map of the block queue, the AXI reader's burst queue and skid
buffer, the decoder's input FIFO and header queue, the output FIFO) happen
only in clocks in which the parser has left that phase or the queue has
room, and were left as they are.

The bench case ``residency`` has a third plane for it (commit ``4a7172f``):
lookahead 8, twelve blocks in one block row that all read one tile, fetched
by block 0 with 12 uses and listed with fetch 0 by the others. With
``signoff run signoff/remap.toml --only lock,design,bench``, before and
after the mend:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 14 s
           fail run/test=residency: BENCH FAIL cmd_error during clean plane 2 (entry 2) (at 506466.000 ns)

   PASS  bench        16 of 16 items passed, 16 s
   figures: bench_block_cycles=513

The other eleven runs give the same beats and core clocks as before. The
mend changes which mutants sign-off draws: 27 of 30 are caught (90%) and 20
of 20 in control, and the position walk mutant that survives is now number
28. Coverage is 98.99% of lines and 98.36% of branches.

Reset pins in shift
-------------------

The common constraints bounded both reset pins by one core period with the
clock latency ignored and took them out of hold checks, because the
synchronizers time the release. In ``shift`` the pins bypass the
synchronizers and reach every register, so that reason was false there. The
shift constraints now hold both pins at 1, the test rule that the
specification and the integration notes (Test mode) now state, and the two
exceptions stand in the ``func`` constraints and the flow's (commit
``e4c30f0``). With the pins constant in ``shift``, sign-off's ``crossings``
found nothing for the entry that listed the reset pins in that mode, which
was then removed (commit ``981120e``). On r15's routed A0 database with the
new constraints (``signoff run signoff/remap.toml --only
crossings,exceptions,constrained,sdc,slack,corners,parasitics``):

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 88 s
           fail other/core_rst_n: core_rst_n, video_rst_n: matches no crossing that an earlier entry has not taken
   PASS  slack        42 of 42 items passed, 352 s
   figures: period_ns=12 setup_slack_ns=0.2636 hold_slack_ns=0.072182

and, without the entry, ``PASS crossings 7 of 7 items passed``. ``exceptions``,
``constrained``, ``sdc``, ``corners`` and ``parasitics`` passed in the first
run.

B0 outline
----------

The mended netlist has 49,101 cells after synthesis (427,036 um2 of cells,
from 49,531 and 427,689 um2). B0's width had been derived from each netlist,
as the fewest sites at which the synthesized area takes at most 48% of the
core, and the mended one gave a site less, 7,370, and a die 0.46 um
narrower. The flow stopped there, because B0's power source points no
longer equalled the committed ones:

.. code-block:: text

   outline: cells 427036 um2, macros 2657733 um2 at synthesis, core 3390.20 x 1895.84 um (7370 sites) at 47.99%, a strip of 401.58 um
   build/flow/results/sky130hd/remap/b0/power_sources.toml signoff/remap_b0_power.toml differ: char 140, line 5

A delivered outline keeps its east edge and pins, so B0's width is now the
delivered 7,371 sites (commit ``dd34c0d``). A0's outline, derived from the
area in the same way, comes out as before.

Run ``d16``
-----------

A clone of ``a21f351`` with ``make signoff FLOW_CORES=7``, the release run's
thread count, started at 19:19 beside r15, with its sign-off runs held until
r15 had ended. It stopped at B0's outline (above), and was started again at
21:02 on ``dd34c0d``. The layouts are ``a0-16`` and ``b0-11``.

=====================================  ===================  ===================
Figure                                 r15 (``9ba06f1``)    d16 (``dd34c0d``)
=====================================  ===================  ===================
cells after synthesis                  49,531               49,101
A0 placed, core_clk WNS                +0.711 ns            +0.830 ns
A0 placed, video_clk WNS               +0.626 ns            +0.598 ns
A0 global route, overflow              0                    0
A0 global route, setup after repair    +0.003 ns            +0.005 ns
B0 placed, core_clk WNS                +1.801 ns            +0.672 ns
B0 placed, video_clk WNS               +1.978 ns            +2.158 ns
B0 global route, overflow              0                    0
B0 global route, setup after repair    +0.003 ns            +0.019 ns
B0 global route, hold after repair     -0.001 ns            +0.024 ns
A0 routing stage, markers              0                    0
A0 routing stage, setup / hold         +0.241 / +0.072 ns   +0.150 / +0.087 ns
A0 routing stage, slew violations      0                    0
=====================================  ===================  ===================

Placed slack is the flow's report at ss_100C_1v60 with ideal clocks, the
global-route figures are the flow's own repair at that stage, and the routing
stage's are its last line on its own extraction (``eco after the antenna
rounds``). A0's routing stage ended at 22:47.

B0's routing stage stopped at its transition repair, once the output port
``scan_out[0]`` was among the 205 pins over the limit:

.. code-block:: text

   eco setup repaired: worst hold 0.057 ns, worst setup 0.280 ns, 205 slew violations
   [ERROR STA-0100] unsupported object type Port.
   Error: detail_route.tcl, 73 STA-0100

The repair's list of violations asked the timer for the net of a port
object, which OpenSTA refuses; no earlier routed run had a port over the
limit. It now takes the net that carries the port's name (commit
``d83965d``). On r15's routed B0 database, with ``set_max_transition 0.02``
on ``scan_out[0]`` to put the port over the limit, the list held the port's
own net, and the sizing step took its buffer from ``buf_6`` to ``buf_8``.
A0 was not taken past its routing stage, since make stopped on B0's error.

Sizing alone could not have mended that port. In ``b0-11``'s global-route
database the port's buffer ``scan_out_buffer_0`` is already a ``buf_16``, at
(913.6, 484.2) um beside the chain's last register, while the pin stands at
(1,642.8, 0) um on the south edge: about 1,200 um of wire (r15's B0: a
``buf_6`` 476 um from the pin). The halfway repeater of the transition
repair took only input pins as loads, and now takes an output port over the
limit too (commit ``c6d9fbb``). On the same database and limit, the
repeater step alone placed a ``buf_8`` repeater at (1,638.3, 239.2) um,
halfway from the ``buf_6`` to the pin, with the port still on its own net
``scan_out[0]``, now driven by the repeater. Neither edit was routed, and
neither change had run in a routed stage before the next release run.
