Sixth full pass
===============

Run ``r10`` takes on what runs ``a0-9`` and ``b0-3`` (Fifth full pass) left
open: signal transitions at ss_100C_1v60, the two antenna nets on met1, and
B0's hold after its post-route stage. It is ``make signoff`` from a clean
clone of ``42c6ed5`` at 6 flow threads. Its A0 outline is ``a0-10`` and its
B0 outline ``b0-4``.

Why the flow read fewer transition misses than sign-off
-------------------------------------------------------

On ``a0-9``'s final database the flow's post-route stage counted 65 pins over
0.5 ns at ss_100C_1v60, and sign-off 187. One OpenROAD session read that
database with the slow Liberty and the constraints of the final stage, and
counted the pins over the limit with three sets of wires:

.. list-table::
   :header-rows: 1

   * - Wires
     - Pins over 0.5 ns at ss_100C_1v60
   * - sign-off's SPEF of ss_100C_1v60
     - 187
   * - extracted with the kit's maximum rules (``rules.openrcx.sky130A.max.calibre``)
     - 187
   * - extracted with the flow's own pattern rules (``rcx_patterns.rules``)
     - 65

The post-route stage judged and repaired on the flow's pattern rules, which
read about a third of the misses. ``42c6ed5`` extracts each corner in the
post-route stage with the kit's rules for that corner: the maximum rules for
the slow corner and the minimum rules for the fast corner, each read with
``read_spef -corner``.

Repair of transitions on the extracted wires
--------------------------------------------

In the same session, on the maximum-rule wires, the sizing loop of the Fifth
full pass sized 14 of the 19 drivers of the nets over the limit one strength
up, and the count fell from 187 to 85; read again with sign-off's SPEF (the
nets are the same, only the drivers changed) it was 85 as well. The 9 nets
left are driven by ``buf_12`` and ``buf_16`` cells, the strongest of their
kind, over long wires with 2 to 35 loads: the wire's own resistance sets their
transition. ``42c6ed5`` adds a ``buf_8`` repeater halfway between such a
driver and its loads over the limit, moved off a macro where the halfway
point lies on one, and lets the hold repair put a delay cell between a macro
pin register and its pin (physical design description, Clock trees and
Placement).

Antenna nets left after the diode rounds
----------------------------------------

The two nets of ``a0-9`` (``net30804`` at ``_68823_/A``, 567.58, and
``net37003`` at a list buffer read capture register's ``SCD``, 471.58, both
on met1 against 400) had a diode from each of three rounds, and kept the
met1 piece at the gate that breaks the rule: the router joins the diode
above that piece. ``42c6ed5`` runs two rounds of diodes, then a ``buf_2``
beside each gate that still breaks a rule, which gives the gate a short net
of its own, and a last round of diodes.

Run ``r10``
-----------

Both outlines were placed, clocked and globally routed as in ``r9`` (the
first detailed-route iteration of A0 had the same 31,305 markers). Detailed
routing took 58 minutes for A0 and 64 for B0, and the post-route stage with
its antenna rounds 83 and 71 minutes. Figures of the post-route stage, on
its own extraction with the kit's rules (transitions at ss_100C_1v60):

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (``a0-10``)
     - B0 (``b0-4``)
   * - Pins over the transition limit, routed
     - 103
     - 190
   * - Drivers sized up, repeaters
     - 10, 7
     - 17, 6
   * - Pins over the transition limit after the stage's routing
     - 0
     - 53
   * - Worst hold after the stage (fast corner, minimum rules)
     - +0.075 ns
     - +0.042 ns (``b0-3``: -0.038 ns on the flow's rules)
   * - Worst setup after the stage (slow corner, maximum rules)
     - +0.146 ns
     - +0.183 ns
   * - Antenna rounds: nets with violations before each round
     - 69, 2, 2 (buffers at ``_68823_/A`` and the ``SCD`` pin), 1
     - 99, 5, 2 (buffers at the ``GATE`` pins of two tile cache clock gates)
   * - Nets over an antenna rule after the last round (flow's check)
     - 0
     - 0

Both outlines then stopped at the flow's own check after the stage, "Design
has unrouted nets", and neither wrote its routed database. The antenna
buffers and their output nets were made before the round's incremental
global route began, so the global router never saw the new nets and gave them
no routes, and the detailed router left them unrouted. ``46fb89c`` makes the
buffers inside the incremental global route, as the post-route stage does
with its own repeaters and hold buffers, and names any net left without
wires before the flow's check stops the stage. It also runs a second round
of transition repair in the post-route stage where the first leaves pins
over the limit, since the first round's repeaters are judged there on no
wires (B0: 11 pins left before routing, 53 after).

B0's first round read 190 pins over the limit before repair. Besides
antenna diodes and placement buffers, they include pins that the stage does
not repair: the video clock repeater's output and the four video taps it
drives (0.62 to 0.63 ns; clock nets are left to the tree), the ``addr1[7]``
pins of banks 1 and 6 (0.60 and 0.50 ns) and the list buffer low macro's
``csb1`` (0.53 ns), whose nets from their registers are held against
buffering. Whether these remain after the second round is not known until a
routed database exists; A0's first round had none of them.

The video repeater's net ran from the repeater, halfway up at the pin's x,
south to the reset synchronizer's tap and north to the taps beside the
output FIFO: in ``b0-3`` B0 places the reset synchronizer 490 um west of the
pin, and the net spanned 1,394 um. The tree now drives the groups within
250 um of the south edge from a buffer of their own, and the FIFO's two
read-side clock gates from the repeater, beside the taps, in place of a
buffer on the pin's net that ran 1,000 um north. Judged at the tree stage on
``r10``'s placed B0 database (placement estimates, ss_100C_1v60, another
session at 3 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - tree of ``42c6ed5``
     - tree with the southern buffer
   * - Repeater net, half perimeter
     - 1,394 um
     - 963 um
   * - Pin buffer net, half perimeter
     - 1,365 um
     - 947 um
   * - Worst video tree input transition
     - 0.52 ns
     - 0.39 ns
   * - Hold endpoints left by the second repair pass over its margin
     - 65
     - 65

On ``r10``'s placed A0 database, judged the same way, the repeater's net
went from 1,195 to 965 um, the pin buffer's from 1,240 to 497 um, and the
worst video tree input from 0.45 to 0.38 ns.

This change came after ``r10`` had built its trees, and is not in that run.

The project's clock report read the flow's final SPEF, which the flow's
pattern rules give. ``make clock-report`` and ``make b0-clock-report`` now
read the hand-off SPEF of each corner (the kit's maximum, nominal and minimum
rules), so that their insertion, skew and transition figures rest on the
same rules as sign-off's; the figures of the Fifth full pass came from the
pattern rules.

Both sign-off configurations now include ``signoff/remap_common.toml`` for
what they share, in place of two copies of it. ``signoff validate`` accepts
both, and ``signoff run --only lock,design -v`` gives the same items as
before the split.

The held nets' registers are sized now as well, since those nets get no
repeater. On B0 of ``r9`` (``b0-3``) the pin was 1 um from an ``sdfxtp_1``
that also drove a scan tap 70 um away (0.030 pF), and read 0.60 ns. A
register grows into its spare sites, and after the stage's legalization
every macro pin register is put back at its recorded place and orientation.
The stage's logic was run on ``b0-3``'s routed database in a separate
session with detailed routing left out (so its counts after "routing" are
not routed figures): it sized 19 drivers, among them macro pin registers,
added 4 repeaters, moved one register back and legalized 30 cells around it,
and left 11 pins over the limit before routing, which are the video tree's
clock pins and the repeaters' unrouted nets.

``r10`` was then continued in the same clone at ``46fb89c`` (the pull changes
only ``flow/eco.tcl``, ``flow/antennas_route.tcl`` and documents), so that
make redoes detailed routing and the later stages from the global routes
that ``r10`` had written. Before its post-route stages began, the clone was
moved to ``92f6e34`` (documents, sign-off configurations and the clock
report's SPEF) and its ``flow/eco.tcl`` taken from ``aac33a6``; the video
tree of ``b3dce92`` is not in it, since its trees were already built.

The full sign-off of ``a0-9`` that ran beside ``r9`` ended with that
session after its ``lvs`` check; its ``drc`` and ``record`` checks and its
verdict line never ran.

In the continued run A0's detailed routing ended clean, and its
post-route stage gave the same figures as before its stop (0 pins over the
transition limit on its own extraction with the kit's rules, hold +0.075 ns,
setup +0.146 ns, no second round). Its antenna rounds put buffers at the same
two gates; after the fourth round the flow's check found no net over a rule,
and A0's routed database (``5_2_route.odb``) was written, so the buffers'
nets were routed. B0 was still in detailed routing, and nothing after A0's
routing stage had run, when this record was written.

Not done in this pass
---------------------

- No final database of ``a0-10`` or ``b0-4``, so no sign-off, project check
  or hand-off view of either; the figures above are the flow's own.
- The second round of transition repair and the antenna buffers inside the
  incremental global route have not yet run to a routed database.
- ``runs/signoff.csv`` still holds the figures of run ``a0-7``.
