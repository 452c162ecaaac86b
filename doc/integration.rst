Integration notes
=================

``remap`` is delivered as one flat sky130_fd_sc_hd block with ten SRAM macros
inside, in two outlines. A0 is the first outline. B0 is the same netlist and
constraints with the east edge moved west, so that a full-height strip at the
east edge goes to the neighbouring block. Both have the same supplies, clocks,
resets and port budgets, and differ only in their east edge and east pins.
The B0 ECO is B0 with the AXI reader limited to two outstanding bursts,
made by rewiring one gate in metal; its pins, supplies, clocks and port
budgets are B0's.
Functions, formats and port behaviour are given in the specification and the
interface description. This page gives what the chip needs to place, supply,
clock and time the block.

Hand-off views
--------------

``make handoff`` writes the views of A0 into ``build/handoff/remap`` from the
flow's routed database, and ``make handoff-b0`` those of B0 into
``build/handoff/remap_b0`` from the B0 variant's. ``make handoff-b0-eco``
writes those of the B0 ECO into ``build/handoff/remap_b0_eco``, and its pin
file must equal B0's committed one. Each folder has its own
``README.txt`` with the files, their sizes and the results of their checks,
and a ``logs`` folder with the tools' logs.

=============================  ======================================================================
File                           Contents
=============================  ======================================================================
``NAME.gds``                   layout, with the SRAM macros' layout merged in
``NAME.lef``                   abstract: outline, pins, antenna figures, obstructions
``NAME.v``, ``NAME_pg.v``      netlist without and with the supply pins ``VDD`` and ``VSS``
``NAME_pins.txt``              pin file
``NAME_CORNER.spef``           parasitics at each corner
``NAME_MODE.sdc``              constraints of mode ``func`` or ``shift``, standing alone
``NAME_MODE_CORNER.lib``       timing model of each mode at each corner
=============================  ======================================================================

``NAME`` is ``remap`` for A0 and ``remap_b0`` for B0. The corners are
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. Both netlists also list the tap,
decap, fill and antenna diode cells.

The abstract comes from OpenROAD's ``write_abstract_lef``, which obstructs
every occupied layer, nwell to met5, over the whole outline. Three changes are
made to it by ``scripts/handoff.tcl``. The supply pins are cut down to the ends
of the met5 straps (see `Supply`_). The met5 obstruction is opened over the
west and east margins and the end pins, so that the chip's straps can reach
them. Each signal pin gets the antenna figures of its net inside the block
(see `Antenna figures`_), since the abstract states none.

Outlines and pins
-----------------

Every signal pin touches the die edge. West and east pins are 2.0 x 0.30 um
on met3 at a pitch of 2.72 um, north and south pins 0.28 x 2.0 um on met2.

=====  ===============================================================  =====
Edge   Pins                                                             Count
=====  ===============================================================  =====
west   ``m_axi_*``, centred on the core's mid-height                    111
north  ``cmd_*``, over the centre gap of the north bank row             36
east   ``out_*``, centred on the core's mid-height                      68
south  ``scan_in``, ``scan_en``, ``core_rst_n``, ``core_clk``,          22
       ``test_mode`` and ``scan_out``, at the centre gap
south  ``video_rst_n`` and ``video_clk``, east of the bank array        2
=====  ===============================================================  =====

The A0 die is 3,812.02 x 1,917.60 um with its origin at the lower left corner,
and the core is inset 10.12 um on the west and east and 10.88 um on the south
and north. B0 keeps A0's west, south and north edges, its height and its
margins. Its core width is the fewest whole sites at which the synthesized cell
and macro area fills 48% of the core, so its die is narrower. Every macro and
every west, north and south pin already lies within x = 3,300 um in A0 and
keeps its exact position in B0. The east pins keep their order and their
heights and move with the east edge.

The pin files are committed as ``handoff/remap_pins.txt`` (A0) and
``handoff/remap_b0_pins.txt`` (B0). Their first line names the generator and
their second line gives the die as x and y of its lower left and upper right
corners. Each further line is one signal pin, ordered by edge (west, north,
east, south) and along it from south to north or from west to east.

=======  ==============================================
Column   Contents
=======  ==============================================
1        port name, bus bits as ``name[bit]``
2        ``input`` or ``output``
3        edge: ``west``, ``north``, ``east`` or ``south``
4        layer
5, 6     centre x and y, um
7, 8     width and height, um
=======  ==============================================

``make handoff`` rebuilds each outline's pin file from its routed database and
fails when it differs from the committed file in any line or in the order of
the pins.

Antenna figures
---------------

The chip's antenna check sees only the chip's own wire up to a pin of the
abstract, unless the pin states what lies behind it. Every signal pin of
``NAME.lef`` therefore carries these statements of LEF 5.8, in um2:

====================================  ======================  ===========================================================
Statement                             Layers                  Value
====================================  ======================  ===========================================================
``ANTENNAPARTIALMETALAREA``           met1 to met4, each      top area of the pin's net on that layer, pin shape excluded
``ANTENNAPARTIALMETALSIDEAREA``       met1 to met4, each      side wall area of the same metal
``ANTENNAPARTIALCUTAREA``             mcon, via, via2, via3   area of the net's cuts on that layer
``ANTENNAGATEAREA``                   none                    gate area of the cell pins on the net
``ANTENNADIFFAREA``                   none                    diffusion area of the cell pins on the net
====================================  ======================  ===========================================================

Every layer is stated, with 0 where the net has no shape. The gate and
diffusion areas are left out where they are 0. ``m_axi_arlen[7:4]`` are
driven by tie cells, for which the kit gives neither, so they carry the
partial areas only.

``scripts/handoff.tcl`` finds each port's net in the routed database by its
port, and takes every wire segment and every via of that net, which runs from
the pin to the cell pins that it reaches. The shapes of one layer are merged,
so that overlaps at via enclosures and segment ends count once. The pin's
own shape is left out of the partial metal areas because the chip's check
adds a pin's geometry itself (LEF/DEF Language Reference, Calculating and
Fixing Process Antenna Violations). The side wall area is the outline length
of the merged metal times the layer's thickness in the kit's tech LEF
(0.35 um on met1 and met2, 0.8 um on met3 and met4). The li1 enclosures of
the mcon cuts lie within the cells' own pins and are not stated. The gate and
diffusion areas are the sums of the kit's ``ANTENNAGATEAREA`` and
``ANTENNADIFFAREA`` of every cell pin on the net. On an input this is the
gate of the one buffer or hold delay cell that the pin reaches and, where
routing placed one, the diffusion of an antenna diode. On an output it is the
diffusion of the driving buffer. Every cell pin on the net is counted
whatever its direction, because all of them share the chip's wire.

The kit's metal rules are side wall ratios (``ANTENNADIFFSIDEAREARATIO`` on
every metal layer) and its cut rules are area ratios. The chip's check of a
metal layer must therefore add the pin's ``ANTENNAPARTIALMETALSIDEAREA`` of
that layer to the side wall area of the chip's own wire there, and the check
of a cut layer must add ``ANTENNAPARTIALCUTAREA`` to the chip's cuts. It must
count the pin's ``ANTENNAGATEAREA`` with the gates and its ``ANTENNADIFFAREA``
with the diffusion of the chip's net. ``ANTENNAPARTIALMETALAREA`` is given
for a check with area rules. A check that reads only a pin's gate and
diffusion areas leaves the block's wire out and can pass a net that fails.
No chip-level antenna check has been run on the abstract here. Note also
that the OpenROAD in use gives a pin's partial areas to Tcl only as LEF text
(``odb::write_macro_lef``), so a check of the chip in OpenROAD should first be
shown to use them.

``make handoff``, ``make handoff-b0`` and ``make handoff-antenna`` read each
abstract alone into a fresh OpenROAD session with the tech LEF, write the
library back through OpenROAD's LEF writer and compare every pin's
statements with the figures of the routed database. They fail when a signal
pin lacks a statement, states one twice or differs by more than 0.0001 um2
(or 10 ppm, for the writer's six digits). ``make handoff-antenna-fault`` runs the same check on a copy of the
abstract without the antenna statements of ``m_axi_rdata[0]``, which must
fail.

Written by these scripts in the release run ``r19`` (runs, Release 1.2;
``a0-18`` and ``b0-14``, commit ``99fa14a``), the abstracts give these
largest partial metal areas over the layers:

=======================================  =========================================  =========================================
Pins                                     A0                                         B0
=======================================  =========================================  =========================================
outputs                                  96.01 um2 on met3 (``out_valid``)          258.30 um2 on met4 (``scan_out[8]``)
inputs with an antenna diode             32.54 um2 on met4 (``m_axi_rdata[34]``)    49.07 um2 on met3 (``m_axi_rdata[0]``)
inputs without                           14.31 um2 on met2 (``m_axi_rdata[59]``)    31.07 um2 on met2 (``m_axi_rdata[26]``)
=======================================  =========================================  =========================================

Their side wall areas on the same layer are 513.46 and 1,378.53 um2 for
the two outputs. Of the 118 inputs, 7 in A0 and 21 in B0 have an antenna
diode on their net. Every output apart from ``m_axi_arlen[7:4]`` is driven
by a buffer, whose diffusion (at least 0.891 um2 in both outlines) protects
the chip's wire as well.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, at the core voltage of the
standard cells. The grid of the block ends in horizontal met5 straps 1.60 um
wide that run the full core width at a pitch of 27.20 um for each net. In A0
there are 69 ``VDD`` straps, the first centred at y = 38.08 um, and 70 ``VSS``
straps, the first at y = 24.48 um. The chip's grid must continue every strap
at its height and join it at both of its ends, which lie on the core's west
and east edges, 10.12 um inside the die edge. The abstract has one 1.60 x
1.60 um pin at each end of every strap (138 for ``VDD`` and 140 for ``VSS``
in A0), and met5 is not obstructed between those pins and the die edge.

The static IR drop is shared between the levels of the chip, because the drops
add. The block's own share is 3% of the supply on each rail, measured from the
strap ends with 4 mW in each SRAM macro. With every strap fed at both ends,
the release run ``r19`` (runs, Release 1.2) gave 0.59% (10.6 mV) at
159.3 mW for A0 (``a0-18``) and 0.52% (9.4 mV) at 159.3 mW for B0
(``b0-14``). The drop of the chip's grid up to the strap ends comes on
top and is the chip's to budget. A strap fed at one end only is not covered by
these figures.

Clocks
------

=============  ===========  ==========  ===================================
Clock          Period       Mode        Use
=============  ===========  ==========  ===================================
``core_clk``   12.0 ns      ``func``    shared with the fabric switch
``video_clk``  13.47 ns     ``func``    asynchronous, output side only
both           40 ns        ``shift``   from their own pins
=============  ===========  ==========  ===================================

The fabric switch shares the core clock, and its AXI port registers face the
block's west pins. The AXI budgets of 4.8 ns hold only if the core clock
reaches the block's registers within 3.5 ns of its ``core_clk`` pin at
ss_100C_1v60, with at most 0.7 ns between the earliest and the latest
register, so that the chip's tree can match the switch's port registers to
them. The clock reports of the release run ``r19`` (runs, Release 1.2;
``a0-18`` and ``b0-14``, commit ``99fa14a``) read each outline's routed
database with the hand-off SPEF of each corner and a ``buf_2`` driving the
clock pin.

===============  ========================  ============  ==========  ========================  ============  ==========
Corner           A0 latest (no derate)     A0 earliest   A0 skew     B0 latest (no derate)     B0 earliest   B0 skew
===============  ========================  ============  ==========  ========================  ============  ==========
ss_100C_1v60     3.128 ns (2.979 ns)       2.608 ns      0.520 ns    3.087 ns (2.940 ns)       2.554 ns      0.533 ns
tt_025C_1v80     1.788 ns (1.703 ns)       1.480 ns      0.309 ns    1.764 ns (1.680 ns)       1.457 ns      0.306 ns
ff_n40C_1v95     1.204 ns (1.147 ns)       1.013 ns      0.192 ns    1.193 ns (1.136 ns)       0.990 ns      0.202 ns
===============  ========================  ============  ==========  ========================  ============  ==========

Latest and earliest include the constraints' 5% late derate, and the latest
is also given without it. In this run the register clock pins saw at most
0.122 ns (A0) and 0.129 ns (B0) at tt_025C_1v80, and the clock gates' inputs
at most 0.291 and 0.331 ns (0.429 and 0.498 ns at ss_100C_1v60, against the
0.5 ns limit of every pin). Sign-off's port skew check passes on both at
ss_100C_1v60: the core clock's port registers within 0.171 ns (A0) and
0.211 ns (B0), the video clock's within 0.131 ns (A0) and 0.163 ns (B0).

The timing models carry the block's own insertion delays as
``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin. In them
the clock pin is driven ideally, no derate applies and the parasitics are those
of the hand-off views, so their figures are lower than the clock report's.
From the hand-off views of the release run ``r19`` (runs, Release 1.2;
``a0-18`` and ``b0-14``, commit ``99fa14a``), the core clock's rising edge
reaches the registers between these times:

===============  ======================  ======================
Corner           A0                      B0
===============  ======================  ======================
ss_100C_1v60     2.378 to 2.873 ns       2.318 to 2.826 ns
tt_025C_1v80     1.351 to 1.645 ns       1.326 to 1.617 ns
ff_n40C_1v95     0.926 to 1.109 ns       0.902 to 1.095 ns
===============  ======================  ======================

Resets
------

``core_rst_n`` and ``video_rst_n`` are active low, assert asynchronously and
are released through a two-stage synchronizer in their own clock domain.
``core_rst_n`` must also be the reset of the switch's AXI port and of the
command link's source, since the specification relies on one reset serving
both ends of each link. ``video_rst_n`` is also the reset of the composer.

=================  =======  ====================================================
Reset              Minimum  Clears
=================  =======  ====================================================
``core_rst_n``     81 ns    core domain, switch AXI port, command source
``video_rst_n``    81 ns    video domain, composer
=================  =======  ====================================================

At power-up both resets are asserted together for at least 81 ns while both
clocks run. Either reset may later be asserted alone for at least 81 ns, again
with both clocks running. After the release of ``core_rst_n``,
``m_axi_rready`` is 1 from the third core clock edge and ``cmd_ready`` from
the fifth. After the release of ``video_rst_n``, ``out_valid`` can rise at the
fifth video clock edge at the earliest, with the first beat of a new plane.
The interface description (Resets) gives every port's value during a reset.

Output stream and line credits
------------------------------

The composer's line credits assume that a sample reaches the output FIFO at
most 10 core clocks after the register that holds its bank address is loaded.
The read pipeline takes exactly 9 (specification, Read pipeline), and the
address stage issues a position only when the FIFO has room for every beat in
flight, so no stage behind it stalls. A beat holds eight samples of one block
row. ``out_last`` marks the last beat of each block (64 beats, or 32 in the
last block row of a chroma plane), and ``out_first`` the first beat of each
plane. A plane cut short by an error or a reset is followed directly by the
next plane's ``out_first`` beat, and the composer must then discard the
unfinished plane.

Test mode
---------

In mode ``shift``, ``scan_en`` and ``test_mode`` are 1 and both clocks run at
25 MHz from their own pins. The clock gates are forced on, and the reset
synchronizers are bypassed so that the reset pins reach the registers
directly. The tester must hold ``core_rst_n`` and ``video_rst_n`` at 1
throughout mode ``shift``. The constraints of that mode hold both pins at 1,
so recovery and removal at the registers are not timed from them there.
Nine chains run from ``scan_in[k]`` to ``scan_out[k]``.

=====  ==============  ===========================================
Chain  Clock           Length in runs ``a0-18`` and ``b0-14``
=====  ==============  ===========================================
0-7    ``core_clk``    1,144 or 1,145 flops
8      ``video_clk``   101 flops
=====  ==============  ===========================================

The scan ports are budgeted at half the clock period outside the block, for
the wiring to the tester's pins across the chip. In mode ``func``,
``scan_en`` and ``test_mode`` must be held at 0, and ``scan_out`` carries no
meaning.

East edge
---------

The east edge is shared with the neighbouring block, at x = 3,812.02 um in A0
and at B0's die edge in B0. A neighbour must respect these keep-outs:

- The block's outline, including its 10.12 um margin east of the core, is
  obstructed on every layer from nwell to met4. Met5 is open only in that
  margin, where the chip's straps join the strap ends.
- At the height of every ``VDD`` and ``VSS`` strap, the chip's met5 strap must
  reach the block's strap end across the margin. A neighbour that abuts must
  continue the straps at the same heights or keep met5 free in front of them.
- The 68 ``out_*`` pins lie on met3 at the die edge between y = 867.87 and
  1,050.41 um in both outlines. Their nets leave the block eastwards, so a
  routing channel for 68 nets on met2 and met3 must stay free in front of this
  band, and no shape of the neighbour may come within the met3 spacing of
  0.3 um of a pin.

West, north and south pins stay clear of the B0 strip from A0 on, so that the
strip carries no net of the block in either outline.

Timing views and what they rest on
----------------------------------

The SRAM macros have only a typical view (1.8 V, 25 C), which serves at every
corner. Every timing figure of the block, the models and the sign-off
included, is therefore an estimate. Sign-off derates the macros' delays by 10%
for this, and the other cells by 5%.

The hand-off SDC of each mode is the project's constraints read on the routed
database with all three corners loaded and written back with every value
resolved. Each port delay counts from the clock pin of one register of the
block, the one nearest the mean clock arrival at all three corners, named by
``-reference_pin``. ``make handoff`` reads each SDC alone in a fresh session
and fails unless the worst slacks at every corner and every port equal those
of the project's constraints.

The parasitics are extracted by OpenRCX from the routed database with the
kit's three rule sets, one corner a session: max RC at ss_100C_1v60, nominal at
tt_025C_1v80 and min RC at ff_n40C_1v95. The flow's own final parasitics use
the platform's single rule set and are not handed off.

The timing models are written by ``write_timing_model``, one mode and corner a
session, from the hand-off SDC without its driving cells. The tool leaves the
SDC's derates out of the models, so the chip applies its own OCV to the
block's arcs. Setup and hold arcs are single values, independent of the input
transition, and clock-to-output arcs are tables over the output load.
``VDD`` and ``VSS`` are pg_pins at the corner's voltage, so the models fit
both netlists. ``scan_en`` and ``test_mode`` are constant in both modes and
have no arcs, nor have the tied outputs ``m_axi_arlen[7:4]``. In mode
``func`` the resets' one-period bound appears as a setup arc to their clock,
and in mode ``shift`` their setup to the registers that they reach directly.
The capacitance of an output pin is the load inside the block at that pin (up to
0.26 pF, on ``scan_out[7]``), not a load on the chip's net. The cell area is
the sum of the instances' areas, and the footprint is the abstract's.
