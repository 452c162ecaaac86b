Floorplan, power grid and clock trees
=====================================

``remap`` is a single flat sky130_fd_sc_hd block, twice as wide as tall.
Eight tile cache banks stand in two rows along the south and north core
edges with their read ports facing a central channel. The list buffer sits
in the west of the channel, and the logic fills the channel and the strips
between the banks and the core edges. The AXI pins are on the west edge, the
command link on the north, the output stream on the east, and clocks,
resets and test pins on the south. The scripts in ``flow/`` compute every
size from the synthesized netlist. Clocks, resets and modes are given in the
specification, sections Clocks and resets and Test mode.

Outline
-------

The core area is the area of every standard cell and macro in the
synthesized netlist over the utilization of 43%. The core height is the
square root of half that area, rounded up to whole rows of the ``unithd``
site (0.46 x 2.72 um), and the width is twice the height, rounded up to
whole sites. The die adds 10.12 um (22 sites) on the west and east and
10.88 um (four rows) on the south and north.

=================================  ================================================
Item (run ``place-3``)             Value
=================================  ================================================
cell and macro area at synthesis   427,689 um2 and 2,657,733 um2
core                               3,791.78 x 1,895.84 um, 697 rows of 8,243 sites
utilization                        42.92%
die                                3,812.02 x 1,917.60 um
=================================  ================================================

For the B0 stepping the core narrows from the east, as given in B0 outline
below. The bank array ends at x = 3,122.48 um and every west, north and south
pin lies within x = 3,300 um (``b0_limit_x``), where it stays in both
outlines, and the floorplan check holds the A0 database to these bounds.

Macros
------

=============  =================================  ===============  ===========  ====================================
Instances      Master                             Size (um)        Orientation  Lower left corners (um)
=============  =================================  ===============  ===========  ====================================
banks 0 to 3   sky130_sram_2kbyte_1rw1r_32x512_8  683.10 x 416.54  MX           x = 149.96 + 763.14 c, y = 1,439.56
banks 4 to 7   sky130_sram_2kbyte_1rw1r_32x512_8  683.10 x 416.54  R0           x = 149.96 + 763.14 c, y = 59.56
list buffer    sky130_sram_1kbyte_1rw1r_32x256_8  479.78 x 397.50  R0           (329.82, 761.70), (929.66, 761.70)
=============  =================================  ===============  ===========  ====================================

The corners are those that ``flow/macros.tcl`` computes for the outline of
run ``place-3``. Bank column ``c`` (0 to 3) is placed at x = 150 + 763.1 c um
on the site grid, 80 um from its neighbour. The north row holds bank rows 0
and 1, the south row bank rows 2 and 3. A bank in R0 has its write data on
its bottom edge and its read data on its top edge. The south row in R0 and
the mirrored north row in MX therefore both face the channel with their read
ports. Each row is inset 50 um from its core edge for the write-side
registers and then moved to put its top edge on a multiple of 6.9 um, the
global router's gcell pitch, because an edge inside a gcell blocks that
whole gcell row and every pin along it would overflow.

The list buffer macros stand side by side at the vertical middle of the
channel, the low half from x = 330 um and the high half 120 um east of it,
leaving a gap for the nets between the decoder and the north banks. Their
write ports face the AXI reader and list walker to the west, and their read
ports face the prefetcher to the east.

The channel runs from y = 476.10 to 1,439.56 um. Its centre gap, between
bank columns 1 and 2 at x = 1,636.2 um, holds the south test pins, the north
command pins and the core clock trunk. Every macro is fixed and keeps a 2 um
keep-out on each side, in which the tap cell step cuts the rows and no cell
may stand. Tap cells stand every 14 um.

Pins
----

Each edge holds one interface, placed by ``flow/pins.tcl`` as a row centred on
a point, from south to north or from west to east in the order below, bus bits
ascending and names in alphabetical order within a group. West and east pins
are 2.0 x 0.30 um on met3, north and south pins 0.28 x 2.0 um on met2, each on
a routing track. ``core_clk`` stands next to the middle of its row, where the
core tree starts. The step stops on any signal pin that it did not place.

=====  ================================================  =====  =====================================  =======
Edge   Ports, in order                                   Layer  Centre                                 Pitch
=====  ================================================  =====  =====================================  =======
west   ``m_axi_ar*`` then ``m_axi_r*``, 111 pins         met3   core mid-height, y = 958.8 um          2.72 um
north  ``cmd_*``, 36 pins                                met2   centre gap, x = 1,636.2 um             1.84 um
south  ``scan_in[8:0]``, ``scan_en``, ``core_rst_n``,    met2   centre gap                             2.76 um
       ``core_clk``, ``test_mode``, ``scan_out[8:0]``
south  ``video_rst_n``, ``video_clk``                    met2   midway from the array to x = 3,300 um  2.76 um
east   ``out_*``, 68 pins                                met3   core mid-height                        2.72 um
=====  ================================================  =====  =====================================  =======

Power grid
----------

=====  ==========  =======  ========  ========  =================================
Layer  Direction   Width    Pitch     Offset    Use
=====  ==========  =======  ========  ========  =================================
met1   horizontal  0.48 um  row       rails     standard-cell rails
met4   vertical    1.60 um  27.14 um  13.57 um  straps, vias to met1 and met5
met5   horizontal  1.60 um  27.20 um  13.60 um  straps over the full core width
=====  ==========  =======  ========  ========  =================================

In the grid of ``flow/pdn.tcl`` the met5 straps cross the macros, and a macro
grid with the 2 um keep-out joins them to the met4 sides of each macro's
``vccd1`` and ``vssd1`` ring. Supply enters at both ends of every met5 strap,
where the chip's grid continues. ``flow/power_sources.tcl`` writes a feed
point half a strap width in from each end into a ``[power]`` table
(``sources.VDD``, ``sources.VSS``) for the static IR-drop check. The committed
copy, ``signoff/remap_power.toml``, holds 138 ``VDD`` and 140 ``VSS`` points,
and ``make floorplan`` fails when the generated table differs from it. The
static drop must stay within 3% per rail with 4 mW in each macro. Run ``a0-6``
gave 0.678% (12.2 mV) at 165.5 mW.

``flow/decap.tcl`` places ``decap_12`` to ``decap_3`` cells where the ``VDD``
drop is largest, up to 1,000 pF. It runs before detailed routing, because a
cell placed later could break spacing to the wires.

Registers at macro pins
-----------------------

Every register that drives or captures a macro pin directly is placed and
fixed next to its pins by ``flow/macro_registers.tcl`` before global
placement.

===================  ==============================  =====  =============================
Group                Macro pins                      Reach  After the clock tree
===================  ==============================  =====  =============================
address and select   ``addr* csb* web* wmask*``      10 um  net held from repair
data                 ``din* dout*``                  50 um  may be resized by repair
===================  ==============================  =====  =============================

The address and select group goes first. A register takes the free row
position, within eight rows and 40 sites of its pins, at which its own pin
lies nearest to the farthest macro pin that it serves. It keeps three spare
sites on each side, which a neighbour may also use, so that repair can resize
it in place, and fewer where three keep it out of reach. The step stops on any
register still out of reach. ``wmask0`` is tied high. ``flow/legalize.tcl``
releases a pin register that repair grew into a tap cell, another fixed
register or past the end of its row, so that legalization moves it the least.
After the clock tree, ``flow/post_cts.tcl`` marks every net from an address or
select register to its macro pin as not to be touched, because repair would
put a buffer before the pin. The nets are released for antenna repair, since a
diode cannot join them, and held again around the post-route setup and
transition repair, which may still size the register up into its spare
sites; the stage then puts every such register back at its place and
orientation and legalizes the other cells around it. The post-route hold
repair works in two steps. It repairs every other endpoint to a 0.05 ns margin
with these nets held, and then frees them and repairs to 0.02 ns, so that a
delay cell goes on such a net, beside its register, only where the pin's hold
is nearly missed. The register stays locked at its pin. The leaf trees are
padded again on the extracted wires, and a macro's clock can then come later
than its address registers' (B0 in run r9: -0.001 ns at ``addr1[2]`` of the
list buffer's low macro at ff_n40C_1v95). With one 0.05 ns margin for all
pins, B0 of run r11 got delay cells at two pins whose hold without them was
about 0.02 and 0.03 ns on sign-off's fast extraction. The plan gives each pin
group "its own register and driver within about 10 um" (Remap engine
architecture, Read pipeline). The floorplan check therefore accepts a pin
driven by its register or by one delay cell that serves only macro pins and
whose input comes straight from a register. It holds both the register and the
delay cell within the group's reach of the pin, and lists the pins driven
through a delay cell. Its fault run puts a delay cell 40 um from a bank's
``addr1[0]`` and must fail.

A delay cell that the hold repair adds at such a pin is placed beside its
register by ``flow/macro_pin_delay_cells.tcl`` before the repair's
legalization. The cell takes the free run of sites, in the register's row or
the row above or below and at most the reach beyond either end of the
register, at which its output lies nearest the macro pin, and of equal runs
the one nearest the register's output. Where those rows leave the output
less than 2 um inside the reach, rows up to three away are searched as well.
The cell takes the row's orientation, because the legalizer turns every
cell back to it. The register and the other cells keep their places, and
the legalizer need not move the cell. Only where no such run is free does
the cell start at the register's place, for the legalizer to find it room.
Where the pin registers stand in a column along a macro's side edge, with
three spare sites each, no free run of eight sites may lie within the reach,
and the cell can then end out of reach. The floorplan check on the routed
database holds it to the reach. No routed run has added such a cell since
this step was written.

``make check-floorplan-delay-cell``, a CI step, runs the step on the placed
database with the fault run's delay cell and legalizes as the repair does.
The cell, at a pin with room beside its register, must end in the register's
row or the next, within 5 um of the register, with its output within 8 um of
the pin. The 2 um left of the reach let a later legalization, such as the
one that puts the pin registers back after repair, shift the cell by a few
sites and keep it in reach. The floorplan check must then pass. On the
placed database of run r13's A0 the cell ends in the register's row, on the
pin's side and past the tap cell beside the register, 6.75 um from bank 5's
``addr1[0]`` and 2.76 um from the register, and the legalizer does not move
it. Started at the register's place instead, the cell was put two rows
higher by the legalizer, 9.99 um from the pin.
``make check-floorplan-delay-cell-fault`` runs the test that way, and it
must fail.

Scan chains
-----------

``flow/scan.tcl`` replaces every flop by its scan flop after the floorplan.
``flow/scan_chains.tcl`` stitches the chains by location right after global
placement, ahead of the repair that then buffers the chain nets. Chains 0 to 7
take the ``core_clk`` flops in eight strips of equal count from west to east,
and chain 8 takes every ``video_clk`` flop. A chain starts at the end of its
strip nearer the test pins, sweeps the registers under the south bank row,
crosses the channel in bands or in a loop, and sweeps those over the north
bank row, so that it passes each bank row only about twice. Of band widths
from 8 to 192 um, the order with the shortest path from and back to the test
pins is taken. Falling-edge flops go to the head of their chain, where they
shift half a cycle ahead without a lockup latch. A chain never ends on a
synchronizer's first stage.

Each ``scan_in`` pin and ``scan_en`` get a ``buf_4`` at the pin unless the
pin's only load is already a buffer. A register that drives a macro pin passes
scan data on through a ``buf_1`` of its own, to keep the chain off the macro
pin's net. The RTL's tie cells on ``scan_out`` are removed, and each chain's
last flop drives its ``scan_out`` through a ``buf_2`` beside it. ``scan_en``
reaches the flops through a ``buf_8`` tree split four ways by location down
to 40 pins, because repair would string the buffers of a single net in one
line about 11 ns long. Run ``a0-6`` has eight core chains of 1,144 or 1,145
flops and a video chain of 101.

Clock trees
-----------

``flow/clock_tree.tcl`` builds the core tree before the flow's tree builder,
and ``flow/post_cts.tcl`` finishes it. The tree is a buffered H-tree from the
``core_clk`` pin at the south centre. A trunk runs north through the centre
gap of the south bank row to the middle of the channel and along the channel
to the core's middle, the root. From there one level runs north and one south
to the middle of the channel's two bands beside the list buffer, and two
levels run east and west along each band to eight nodes, each serving a
quarter of the core's width in one half of its height. Every path from the
root to a node has the same length and the same stages.

=============  ==================  ==================================  ==================================================
Stage          Cell                Placed                              Drives
=============  ==================  ==================================  ==================================================
pin buffer     clkbuf_16           at the pin, 3 um into the core      the trunk's first 608 um
trunk          clkinv_16           half way up the trunk               the rest of the trunk to the root
level 1        clkinv_16           two at the root                     340 um north or south to a band
level 2        clkinv_16           at each band's middle               948 um east or west, one to three wires
level 3        clkinv_16           at the level-2 ends                 474 um to a node, one to three wires
arms           clkbuf_16           at the node                         a group of loads up to 0.28 pF
far arms       clkinv_16 pair      at the node and half way            a group more than 1,100 um away
gates, taps    sdlclkp_4, clkbuf   centre of a register group          at most 14 registers within 150 um
=============  ==================  ==================================  ==================================================

Repeater spacing comes from the clock wire's resistance and capacitance at
ss_100C_1v60. The flow's layer values give met3 and met4 0.157 ohm/um, with
0.215 fF/um on met3 and 0.148 fF/um on met4, and met2 0.893 ohm/um. A
``clkinv_16`` has 0.041 pF of input and, at ss_100C_1v60, an output
transition of about 1.0 ns/pF. A stage that drives at most 0.29 pF therefore
keeps its transition near 0.3 ns, 40% under the 0.5 ns limit, which leaves
room for coupling on the extracted wires. With two ``clkinv_16`` inputs at
the far end, 0.21 pF is left for wire, which is 950 um of met3. Over 950 um
of met3 the wire's own resistance is 149 ohm, so its Elmore delay (0.5 RC)
is 15 ps, about 5% of the stage. Wider wire would save little of that and
add capacitance, so the tree uses the default width and spacing. On met2 the
same wire has 848 ohm, a 55 ps Elmore delay and a far-end transition about
0.12 ns slower, so the tree's nets are routed on met3 and met4 only
(``set_routing_layers -clock``). The trunk (1,216 um) thus takes two stages,
level 2 (948 um) one, and the other levels one.

The global router treats that layer range as a preference and not as a bar.
In B0 of run r12 it guided one level-2 net over 856 um of met1, although met3
on the same gcell rows was at 20 to 50% of its capacity, and the three
level-3 inputs on that net read 0.595 ns at ss_100C_1v60, while the other
level-2 nets, on met3, read 0.24 to 0.37 ns. Before detailed routing,
``flow/tree_guides.tcl`` therefore gives each trunk and level net whose guides
run a met1 or met2 wire over 69 um new guides: a met3 run three gcells wide
along the driver's row, a met4 run three gcells wide along each pin's column
to that row, and the via stack at each pin. Spreading a quadrant's wires over
their own gcell rows in the band was tried first and left the same net on
met1. Each later incremental global route in the routing stage, of the
post-route repair or of an antenna round, writes guides of its own for these
nets too, routed again or not, and detailed routing can then stop on them
(DRT-0218, guide not connected to design); the same guides are therefore
given back to them after each one.

A level-3 wire drives at most 0.19 pF of arm inputs, and a level-2 wire at
most three level-3 drivers, so a node with many loads gets parallel wires
from the level above, each with its share of the arms. The arms are buffers,
with a fifth of an inverter's input load, so that the levels above stay
light. The pin buffer and the inverters make the clock at the arms true, and
``flow/clock_tree.tcl`` stops if a node would see it inverted.

Each load goes to the node of its half with the shortest way to it: along
the band, through the bank gap nearest the load and along the bank row. The
loads of a node are split at the median until each group's estimated load
(0.215 fF/um over the box from the node to its loads, 25 um of wire and 5 fF
of input for each load) is within 0.28 pF and reaches no macro. A group more
than 1,100 um along its way from the node gets two inverters, one at the node
and one half way, because two buffer stages would be slower.

A gate's registers are split at the median into groups of at most 14 within
150 um of half perimeter, none reaching more than 2 um into a macro both
ways, and each group's estimated load (0.215 fF/um over the half perimeter of
its box and 12 um for each register, and 1.8 fF for each register's clock
pin) within 0.040 pF. The gate, a ``sdlclkp_4``, serves the first group and a
clone with the same enables each further one, and drives its group directly.
Its output resistance is about three times a ``clkbuf_16``'s: run ``a0-7``,
with groups of up to 14 registers and 0.07 pF, gave register clock pins up to
0.217 ns at tt_025C_1v80, and with 0.040 pF run ``a0-9`` gave at most 0.121 ns. Ungated
registers are grouped behind ``clkbuf_16`` taps in groups of at most 14 within
150 um, without the load bound. Each macro clock pin is a group of its own,
and its gate stands at the pin.

The pin buffer joins ``core_clk`` only in ``flow/post_cts.tcl``, because the
flow's inverter repair before the tree builder would clone every inverter
that the clock reaches once for each load. With the clock propagated, each
gate or tap whose earliest register is more than 0.30 ns ahead of the latest
register at ss gets delay cells at its input (``clkdlybuf4s50_1``,
``clkdlybuf4s25_1``, ``clkdlybuf4s15_1`` and ``clkbuf_2``, 0.80 to 0.19 ns),
never past the latest, in two passes. The constraints are then read again, so
that the port budgets count from the mean clock arrival, and timing is
repaired, hold included.

The estimates before detailed routing miss single long clock nets by up to
0.4 ns (runs, Third full pass), so ``flow/eco.tcl`` balances the leaf trees
once more on the extracted wires after detailed routing, to the same 0.30 ns,
repairs setup to 0.1 ns by sizing only, repairs transitions, and repairs hold
with a 0.05 ns margin. It extracts each corner with the kit's rules for that
corner, the maximum rules for ss_100C_1v60 and the minimum rules for
ff_n40C_1v95: on run r9's routed database the flow's own pattern rules read
65 pins over the 0.5 ns transition limit at ss, the kit's maximum rules 187
(runs, Sixth full pass). Transitions are repaired in two steps. First the
driver of each net over the limit is sized up one strength a pass, which
keeps the net and its extracted wires. Where the strongest cell of its kind
still misses, the wire's own resistance sets the transition, and a
``buf_8`` repeater halfway between the driver and the loads over the limit
takes those loads, an output port over the limit counting as a load, moved
off a macro where the halfway point lies on one: to the nearest side, or,
where the driver and the loads stand on opposite sides of the macro, to the
nearer of its other two sides, round which the wire runs; a
new buffer's nets have no extracted wires until they are routed, so the
resizer's own transition repair is not used here (it sized by wire load
models and put ``clkbuf_1`` buffers on nets of 350 um and more, runs, Fifth
full pass). Only the new and resized cells move, and only the nets whose pins
changed are routed again. The tap cells stay locked throughout, as from the
floorplan on.

The video tree stays at the east end. A ``clkbuf_16`` at the ``video_clk`` pin
drives a buffer for the groups of ungated video registers within 250 um of
the south edge (the reset synchronizer, which B0 places 490 um west of the
pin) and a repeater halfway to the farther groups, which feeds a tap for each
of them and the output FIFO's two read-side clock gates beside them, so that
gated and ungated video registers sit at the same depth. With the reset synchronizer's
tap on the repeater as well, the repeater's net spanned 1,394 um in B0 and
read 0.62 ns at ss_100C_1v60 on the kit's maximum rules (runs, Sixth full
pass). The southern groups then reach their registers about 0.6 ns ahead of
the others (run r11: the reset synchronizer 0.61 ns ahead of the mean of the
video clock's port registers, against 0.5 ns), so after the tree and again
after routing the video taps and read-side gates are padded with delay cells
as the core clock's leaf trees are, up to the latest video register less
0.3 ns (runs, Seventh full pass). The
tree builder builds the leaf trees below these gates and taps from
``clkbuf_8`` and ``clkbuf_16``, in sink clusters of up to 40 within 150 um.

The core clock's insertion delay must stay within 3.5 ns and its skew within
0.7 ns at ss_100C_1v60, every register and macro clock pin's transition
within 150 ps at tt_025C_1v80, and every clock pin's transition, the clock
gates' inputs included, within the 0.5 ns limit of every pin. ``make
clock-report`` reads insertion, skew and these transitions on the routed
database at all three corners, each with the hand-off SPEF of that corner,
which the kit's extraction rules for the corner give (maximum, nominal and
minimum); the flow's final SPEF comes from its own pattern rules, which read
long wires short (runs, Sixth full pass). The gates' inputs
are driven by the arms, which carry up to 0.28 pF over up to 1,100 um, so
they see about 0.27 ns at tt_025C_1v80; holding them to 150 ps as well would
take a further level of the H-tree, which the insertion delay does not allow
with the present stage length.

Routing
-------

Signals route on met1 to met4 and clock nets on met3 and met4, and met5
carries only the grid. The global router reduces the capacity of met1 by
45%, met2 by 35%, and met3 and met4 by 10% each, and runs up to 30
congestion iterations. No global route call allows congestion: with the
macros' top edges on the gcell grid, the first global route, the antenna
repair after it and the incremental routes of the post-route repair and the
antenna rounds end without overflow, and a call that ends with overflow stops
the run.

Because the kit's SRAM views state no antenna gate area, the flow's run-time
copies give each macro input pin 0.06 um2, and ``flow/antennas.tcl`` stops
on a view without it. Antennas are repaired on the global routes in up to
five iterations with a 30% ratio margin. Detailed routing stops after 30
iterations with any markers listed. After a clean detailed route,
``flow/antennas_route.tcl`` runs the post-route repair and then up to six
rounds of antenna repair, each followed by detailed routing: two rounds of
diodes with a 10% margin, then a ``buf_2`` beside each gate that still breaks
a rule, so that the gate gets a short net of its own, and a round of diodes,
then buffers and diodes once more while a net still breaks a rule; the
stage prints the count left after the last round. After detailed routing a diode on a long net may be joined above the
metal piece that breaks the rule: in run r9 two nets kept a met1 piece at
their gate (567.58 and 471.58 against 400) through three rounds of diodes. Every antenna repair legalizes its diodes, which moves registers at
macro address and select pins aside and turns them back to their rows' own
orientation, while ``flow/macro_registers.tcl`` turns many of them R180 so
that their outputs face the pins. Their places and orientations are recorded
before each repair and restored after it, the other cells are legalized
around them, and the nets of every cell that moved are routed again.

The antenna rounds route their nets again, and a long net can come back
with a longer detour: in run r10 five placement buffer nets went over the
transition limit this way after the post-route repair had left none.
``flow/transitions_route.tcl`` therefore extracts each corner again after
the antenna rounds and, while a signal net is over the limit, runs up to two
more rounds of sizing, repeaters and hold repair, each routed and followed by
antenna rounds (diodes, buffers at gates, diodes). Extraction orders each
net's wires and drops the detailed router's patches (the minimum-area pieces
of met1 to met4), so the stage ends with one more detailed route, and stops
if that route leaves any marker (runs, Seventh full pass).

B0 outline
----------

For the B0 stepping a full-height strip at the east edge goes to the
neighbouring block. The B0 core keeps the A0 core's west edge, height and die
margins, and only its east edge moves. Its width is 7,371 sites, the
smallest whole number of sites at which the synthesized cell and macro area
of release 1.0, the measure that gives A0 its 42.92%, took at most 48% of the
core (``b0_utilization``). A later netlist keeps this width, so that the
delivered outline and its east pins stay where they are, and the floorplan
check holds its utilization within half a point of 48%.
``remap::b0_core_width`` in ``flow/setup.tcl`` gives the width to both
``flow/floorplan_b0.tcl`` and the floorplan check.

===========================================  ======================================================
Item (synthesized area of run ``place-3``)   Value
===========================================  ======================================================
core                                         3,390.66 x 1,895.84 um, 697 rows of 7,371 sites
core corners                                 (10.12, 10.88) and (3,400.78, 1,906.72)
utilization                                  48.00%
die                                          3,410.90 x 1,917.60 um
strip given to the neighbour                 401.12 um
===========================================  ======================================================

The RTL, the netlist and the constraints stay frozen, so B0 is not
synthesized again. ``flow/netlist_b0.tcl`` reads A0's database after global
placement and chain stitching (``3_3_place_gp.odb``) and undoes what that
placement chose. Every cell returns to its size in A0's floorplan database,
and the port buffers and the buffers of timing-driven placement are removed.
The buffers that ``flow/scan_chains.tcl`` added stay (the ``scan_en`` tree,
the taps after macro pin registers and the ``scan_out`` buffers, 865 in run
``a0-6``), and so do the chains and their order. The flow reads the result as
its synthesized netlist (``SYNTH_NETLIST_FILES``) and skips scan replacement
and stitching. The placer removes every buffer before it starts, so
``flow/floorplan_b0.tcl`` marks the nets around the stitching buffers as not
to be touched, and ``flow/global_place_b0.tcl`` releases them after global
placement. Marking the buffers themselves would stop the placer's
timing-driven repair (RSZ-3006). Global placement then pulls each tap after a
macro pin register towards the next flop of its chain: in B0 of run r11, 28
of the 516 taps ended more than 20 um from their registers (A0: 2), up to
154 um, and the nets from the registers at ``addr1[7]`` of banks 1 and 6
missed the transition limit at ss_100C_1v60 (0.545 and 0.504 ns). So
``flow/global_place_b0.tcl`` also sets every tap back on its register before
legalization, where A0's stitching puts it. The placer's port buffering
passes over a net that is marked, and the register that ends a chain drives
its ``scan_out`` buffer on such a net; where that register also drives an
output port, as ``out_data[1]`` in B0 of run r17, the port had no buffer of
its own, which sign-off's electrical check requires. So B0's routing stage
(``flow/transitions_route.tcl``, ``REMAP_ROUTE_PORT_BUFFERS``), after its
last transition round, gives each output port that is left without a buffer
(a tie cell aside, as in A0) a ``buf_4`` at its pin, places and routes the
port's nets alone with the other cells locked, repairs antennas, and stops if
a port is still without one. Added at global placement, the same buffer
changed every later step, and the post-route repair then left setup at
-0.136 ns (runs, Release 1.2). Placement, repair, hold buffers and clock
trees are B0's own, so B0's cells differ from A0's only in sizes, buffers and
cloned clock gates.

``flow/pins.tcl`` places the pins as for A0. The west, north and south rows are
centred on the core's mid-height and on the bank gaps, which B0 keeps, so
these pins keep A0's exact shape, layer and position. The east pins follow
the new die edge at A0's heights and in A0's order.
``scripts/compare_pins.tcl`` compares the two databases pin by pin.

The grid is A0's, with its met5 straps ending at the B0 core edge, where the
supply enters at both ends of every strap. The committed feed points,
``signoff/remap_b0_power.toml``, hold 138 ``VDD`` and 140 ``VSS`` points, and
``make b0-floorplan`` fails when the generated table differs from it. The
macros, the registers at macro pins, the clock trees, routing and the
post-route repair come from A0's scripts, and the limits of Clock trees and
Power grid apply to B0 as well.

``flow/config_b0.mk`` is the flow variant ``b0``, whose results lie in
``build/flow/results/sky130hd/remap/b0`` beside A0's, from which it starts.

================================  ====================================================================
Target                            Run
================================  ====================================================================
``make b0-floorplan``             B0 netlist and floorplan, feed points against the committed table,
                                  pins against A0's floorplan
``make b0-place``                 placement, the placed timing report and the flow's placement check
``make b0-cts``                   clock trees
``make b0-route``                 routing
``make b0-finish``                fill, final report and GDS
``make b0-check-final``           floorplan and chain check of the routed database, held to the B0
                                  outline (``CHECK_OUTLINE=b0``)
``make b0-compare-pins``          pins of the routed database against A0's
``make b0-compare-pins-fault``    the comparison on a B0 floorplan with ``cmd_valid`` one track east,
                                  which must fail
``make b0-scan-shift-final``      scan shift through every chain of the final netlist
``make b0-clock-report``          core clock insertion delay and skew at the three corners, extracted
``make b0-signoff-all``           ``signoff run signoff/remap_b0.toml``
================================  ====================================================================

``signoff/remap_b0.toml`` includes the locked limits, B0's feed points and
``signoff/remap_common.toml``, which holds the modes, macros, timing
budgets, crossings and allowances that both outlines share. Its
synthesized netlist is A0's, and its ``[frozen]`` table starts from A0's
routed database and keeps the ports, the logic and the pin order. Its goals
bound the die area to 6,540,742 um2 and the die width to 3,410.90 um.

B0 ECO
------

From the B0 ECO stepping on, the AXI reader commits at most two bursts (the
patch's specification, AXI read master). The change is an ECO on B0's routed
database, and the frozen RTL, constraints and flow are not touched, so make
still builds A0 and B0 as released. ``eco/b0_two_bursts.patch`` holds the
RTL, testbench and document change, and ``make eco-src`` applies it to a copy
in ``build/eco/src``. ``make eco-synth`` synthesizes that copy with the
flow's settings as the reference netlist for equivalence (variant
``b0_eco_ref``); no layout is built from it.

In the netlist the limit is one gate that compares
``u_axi_reader.queue_count`` with 4. ``eco/rewire.tcl`` finds it from the
counter's registers and the Liberty function of each gate that reads only
counter bits, and rewires the fewest of its inputs for a compare with 2,
taking each bit or its inverse from the nearest net that carries it, or from
a free Q_N output of the register. The ECO adds, removes, resizes and moves
no cell, and it leaves the clock tree and the pins as B0's. Only the nets
whose pins changed, and the new one, get new wires.

Detailed routing cannot run on B0's routed database as loaded in a session
of its own: it stops on RESET_B pins of untouched reset nets that it finds
without an access point (DRT-1231), even when it has only four arbitrary
nets to route (runs, B0 ECO). So ``eco/route_changes.tcl`` routes the changed
nets in a scratch session, in which every other net is removed and its wires
and vias within 40 um of the change stand as obstructions.
``eco/b0_two_bursts.tcl`` then writes those wires into B0's database and
checks the result: the router's design rule check within 60 um of the change
(no violation may name a changed net), antennas on the changed nets, and
setup, hold and transition slack through the changed nets on each corner's
extraction with the kit's rules. It writes the variant ``b0_eco``, whose
final report and GDS come from the flow's own steps.

Where the changed nets miss, the stage repairs only what the change needs
(``eco/repair.tcl``): a stronger driver, or a buffer before the farther
loads, for a changed net's transition; stronger cells along the worst path
through the change for setup; a delay cell at an endpoint of such a path for
hold. Each step is tried on the session's extraction and kept only where it
serves. New and larger cells take only sites that fillers hold, which are
filled again around them, and no other cell moves. The session writes the
kept steps as edits and no database; the scratch route then replays them and
routes the changed nets, the nets whose pins the edits changed and the nets
whose li1 or met1 wires lie over a new or larger cell, and the ECO's session
replays them, takes the wires, checks and extracts again, and stops on any
miss that is left. The margins are 0 unless ``ECO_SETUP_MARGIN``,
``ECO_HOLD_MARGIN`` or ``ECO_TRANSITION_MARGIN`` set them; the repair tests
set them above what the change has (runs, B0 ECO, Repair where the change
needs it).

=====================================  ====================================================================
Target                                 Run
=====================================  ====================================================================
``make eco-src``                       the patched copy and its design descriptions
``make eco-synth``                     reference synthesis of the patched copy
``make eco-bench``                     the ECO configuration's ``lock``, ``design`` and ``bench``
``make eco-bench-released``            the patched bench on the released RTL, which must fail on the
                                       outstanding count alone
``make eco-rewire-test``               the search and rewiring on A0's placed database, and on its own
                                       result, where it must find no gate (``-fault``)
``make b0-eco``                        the changed nets routed, then the ECO on B0's routed database,
                                       with a repair where the change misses
``make b0-eco-repair-test``            the stage with margins that the change does not have, hold and
                                       transitions in one run, setup in another: each must plan a
                                       repair, route it and meet the margins
``make b0-eco-repair-test-signoff``    the hold and transition test's layout to GDS, and the sign-off
                                       checks that a repair touches
``make b0-eco-finish``                 final report and GDS of the variant ``b0_eco``
``make b0-eco-check-final``            floorplan and chain check, held to the B0 outline
``make b0-eco-compare-pins``           pins against A0's routed database
``make b0-eco-scan-shift-final``       scan shift through every chain of the final netlist
``make b0-eco-clock-report``           core clock insertion delay and skew at the three corners
``make handoff-b0-eco``                hand-off views; the pin file must equal B0's
``make b0-eco-signoff-all``            ``signoff run signoff/remap_b0_eco.toml``
=====================================  ====================================================================

``signoff/remap_b0_eco.toml`` includes the locked limits, B0's feed points
and the common table. Its synthesized netlist is the patched copy's, and its
design description names the patched RTL and bench. Its ``[frozen]`` table
starts from B0's routed database and keeps the ports, pins, pin order,
outline, clock tree, placement and base layers, with no exception. Its goals,
fixed from the plan above before its first run, allow no cell moved, added or
removed, at most four nets rerouted, and B0's die area and width.
