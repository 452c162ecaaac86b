After release 1.0
=================

Release 1.0 is ``5e1344e``, and its run is recorded in Release 1.0. The
commits after it build no new layout. They record the release run's figures,
change how make decides that a flow stage is out of date, run one post-route
step in CI, add a test that reroutes a routed database in a session of its
own, and list the pin files under sign-off's rebuilt check. No flow step's
behaviour changes: ``d57c506`` moves one procedure of the post-route stage
into a file of its own, unchanged, and every other change is to the make
files, a new script that keeps the flow's input copy, tests, the sign-off
configurations and documents.

Figures recorded from the release run
-------------------------------------

Release run r13 left ``runs/signoff.csv`` with the figures of ``a0-12`` and
``b0-7``, which its ``record`` check matched. Run ``rec13`` recorded
``a0-13`` and ``b0-8`` themselves: ``signoff run signoff/remap.toml --record``
and ``signoff run signoff/remap_b0.toml --record``, side by side, each in its
own clone of ``5b01861`` whose build folder was r13's, with an empty home
folder. The clones stood beside the main checkout, so ``lock`` ran and
passed in both (in r13's clone it was not applicable). They took 86 (A0) and
80 (B0) minutes. The verdicts:

::

  SIGNOFF PASS remap_b0: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS remap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the figures. B0's 14
figures were written unchanged: ``b0-8`` equals ``b0-7``. Four of A0's
changed:

==================  ===========  ===========
Figure              ``a0-12``    ``a0-13``
==================  ===========  ===========
setup_slack_ns      0.096956     0.263602
cell_area_um2       742,510      742,506
power_mw            159.697      159.7
wire_length_um      3.37511e+06  3.37507e+06
==================  ===========  ===========

A0's hold slack (0.072182 ns), B0's setup and hold slack (0.092794 and
0.053926 ns) and every other figure are as before.

Stages rerun by content
-----------------------

Before ``109adeb``, make compared the dates of the committed flow scripts,
constraints and RTL with the dates of the stage results. A fresh checkout
gives every file a new date, so a build folder kept from an earlier
checkout was rebuilt from synthesis although no input had changed. Since
``109adeb``, ``flow/mirror.py`` keeps a copy of ``rtl/``, ``constraints/``,
``flow/`` and ``scripts/`` in ``build/src`` and writes a file there only
where its content differs from the checkout's. make brings the copy up to
date each time it reads the Makefile, and the flow and the stage rules read
the copy. A file's date in the copy is thus the time its content last
changed.

What was run, each at 4 flow threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Build folder
     - Result
   * - ``make floorplan`` in a clone of ``5b01861`` with the changes of
       ``109adeb`` applied, before they were committed
     - empty
     - views, synthesis and floorplan, 7 minutes
   * - every tracked file touched, ``make floorplan``
     - the one above
     - the flow did nothing for ``synth`` and ``floorplan``; 6 s, the
       synthesis report and the grid file comparison only
   * - the same touched files with the Makefile of ``5b01861``, the flow's
       ``floorplan`` target with ``make -n``
     - the one above
     - the dry run lists ``clock_period.txt`` from the SDC, then
       ``do-yosys-canonicalize``, ``do-yosys``, ``do-1_synth`` and every
       floorplan step: the earlier make rebuilt from synthesis
   * - a comment line added to ``flow/pins.tcl``, ``make floorplan``
     - the one above
     - the four floorplan steps ran again (93 s), synthesis did not
   * - ``make b0-floorplan`` in the clean clone of ``109adeb`` in which
       ``.ci/run`` had passed (18 passed, 0 failed)
     - that CI run's, with A0 placed
     - B0's netlist, synthesis step and floorplan; A0 was not rebuilt
   * - every tracked file touched, ``make b0-floorplan place``
     - the one above
     - the flow did nothing for A0's ``synth``, ``floorplan`` and ``place``,
       and no B0 step ran; 102 s, the placement checks only
   * - the clone moved to ``d57c506`` (new content in ``flow/eco.tcl``,
       ``flow/config.mk`` and ``flow/b0.mk``, all read from the routing
       stage on), ``make check-floorplan-delay-cell``
     - the one above
     - nothing up to placement ran again; the new step ran on the placed
       database (below)

``make ci`` runs ``tests/mirror_test.py`` on ``flow/mirror.py`` (a source
that only gets a new date keeps its copy's date; a changed source is copied
with a new date; a copy whose source is gone is removed; the counts that the
script prints). Its fault run gives it a copy of the script that writes
every file, and the test must fail; it fails on the dates and the counts.

Run ``eq``, ``make cts FLOW_CORES=7`` in a clean clone of ``ab869ec``
(the copy, and the moved post-route procedure) with an empty home folder,
gave stage logs from synthesis through the clock tree that equal release
run r13's at the same thread count once paths and run times are taken out:
the same global placement (HPWL 2,222,688,155 at iteration 388), the same
detailed placement (2,363,095.0 to 2,362,099.2 um) and the same clock tree
(65 gates, 2,559 clones, 51 taps, 354 arms, 19 arm repeaters). The global route stage that followed in the same clone
(the flow's ``do-5_1_grt`` on the copy's configuration, 7 threads) gave a
log equal to r13's in the same way. The
databases' checksums differ, since a database holds its source files'
paths, which now lie in the copy; r12's and r13's synthesis databases,
from the same RTL in clones in different folders, differ in the same way. Detailed routing and the later stages were not run
from ``ab869ec``; its CI run (``.ci/run`` in a clean clone, empty home
folder) gave 19 passed, 0 failed.

The first make in a build folder without the copy writes every file of it,
so a build folder from before ``109adeb`` is rebuilt once. The results of
the stages are still compared by date among themselves, and the tools and
the kit are not part of the copy: a new tool or kit version does not rerun
a stage.

Delay cells at macro pins, on the placed database
-------------------------------------------------

No routed run has added a hold delay cell at a macro address or select
pin, so the post-route step that sets such a cell at its register's place
had run only on ``b0-6``'s saved database (Ninth pass). ``d57c506`` moves
the step, unchanged, into ``flow/macro_pin_delay_cells.tcl``, and
``make check-floorplan-delay-cell`` runs it in CI: on the placed database,
the floorplan check's fault run puts ``fault_delay_cell``
(``dlygate4sd3_1``) 40 um from bank 5's ``addr1[0]``, between the pin and
its register; the step, with every other cell counted as old, sets it at
the register, the cells are legalized with the old ones locked, and the
floorplan check must pass with that pin driven through the delay cell.

On the placed database of run r13's A0, and on that of the CI run above,
the cell moved from (1,511.50, 435.04) to (1,502.36, 484.16) um, and the
floorplan check passed with the pin 9.99 um from the farther of register and
cell, inside the 10 um reach by 0.01 um. The register's row is the first
above the pin; its three spare sites on each side are too narrow for the
cell's eight, so legalization put the cell two rows higher. A delay cell at
a register with less free room near it could end out of reach, and the
floorplan check on the routed database would then fail. This stays listed
as a weakness.

Rerouting a routed database loaded from its file
------------------------------------------------

Sessions that loaded ``a0-10``'s and ``a0-11``'s routed databases from
their files stopped in detailed routing with DRT-1010 (non-orthogonal
wires, on nets all over the block; Seventh full pass), so every post-route
repair has run in the routing stage's own session. Those databases were
written after an extraction. Since ``f0edc4f`` the stage ends with a
detailed route after its last extraction. Sessions of 4 threads on the
routing stage's databases:

.. list-table::
   :header-rows: 1

   * - Database
     - Session
     - Result
   * - ``a0-11`` (r11), written after an extraction
     - ``detailed_route`` only
     - DRT-1010 on ``m_axi_arlen[3]``, a clock pad net, a clock arm net and
       others; stopped
   * - ``a0-13`` (r13), written after a detailed route
     - ``detailed_route`` only
     - 0 violations after the first iteration (2 min 44 s), wire length
       3,375,066 um as before
   * - ``a0-13``
     - ``tests/reroute_routed_db.tcl``: incremental global route, the wires
       of 20 signal nets removed, detailed route
     - ``reroute: 20 nets rerouted, 0 markers`` (47, 13, 27, then 0
       violations over four iterations; 15 minutes in all)
   * - ``a0-13``, extracted with the kit's maximum rules and written again
       (``tests/faults/extract_routed_db.tcl``)
     - the same test
     - 127 DRT-1010 errors; the test fails, as it must

So it is the extraction written into the database that detailed routing
cannot read back, and the routing stage's database, as the flow now writes
it, can be repaired and rerouted in a session of its own.
``make reroute-test`` and ``make reroute-test-fault`` run the last two rows
on the built routed database; they are not in CI, which builds no routed
database. Both were run on r13's routed database (``make -o route``, with
the flow's results folder set to r13's, 4 threads): ``reroute-test`` printed
``reroute: 20 nets rerouted, 0 markers``, and ``reroute-test-fault`` passed,
its test having stopped with DRT-1010. The post-route repair still runs in the routing stage's
session; no stand-alone repair stage has been written.

Pin files under sign-off's rebuilt check
----------------------------------------

``make handoff`` and ``make handoff-b0`` fail when a rebuilt pin file
differs from the committed one, but sign-off's own ``rebuilt`` check had
nothing to compare and was not applicable in r13. Both configurations now
list the committed pin file of their outline under ``[[rebuilt]]``, against
the one that the hand-off step builds, which ``make signoff`` runs before
each sign-off run. ``signoff run signoff/remap.toml --only lock,rebuilt``
and the same for ``remap_b0``, in a clone beside the main checkout on r13's
build folder, passed (``rebuilt 1 of 1 items passed`` each), and
``signoff run signoff/remap.toml --early`` on r13's placed database still
passed its five checks. No full sign-off has run with the new entries.

Antenna figures in the hand-off LEF
-----------------------------------

The hand-off LEFs gave no partial metal area on their signal pins, so the
chip's antenna check would not see the block's wire between a pin and the
cells it reaches. ``scripts/pin_antenna.tcl``, run by the LEF step, now gives
each signal pin its net's metal, side wall and cut areas inside the block per
layer (met1 to met4, mcon to via3), beside its gate and diffusion areas
(integration notes, Antenna figures). ``make handoff-antenna`` reads the LEF
back in a fresh OpenROAD session and compares every pin with the routed
database; ``make handoff-antenna-fault`` removes the antenna lines of
``m_axi_rdata[0]`` from a copy and sees the check fail:

.. code-block:: text

   FAIL  m_axi_rdata[0]: no ANTENNAPARTIALMETALAREA met1, no ANTENNAPARTIALMETALAREA met2, ...

Run on r13's routed databases (``a0-13``, ``b0-8``; the LEF step and the two
targets only, 4 threads), both outlines pass:

.. code-block:: text

   PASS  remap.lef reads in a fresh session: macro remap, 241 pins
   PASS  antenna figures only on signal pins of the database (0 other pins)
   PASS  antenna figures of 239 signal pins as read back agree with the routed database (0 differ)
   largest partial metal area: 178.4148 um2 on met4 of cmd_done

In B0 the largest is 256.1388 um2 on met4 of ``scan_out[8]``. Read back
through OpenROAD's LEF reader, A0's ``m_axi_rdata[0]`` (an input) gives
partial metal areas of 1.202, 7.1476, 0.6019 and 4.4028 um2 on met1 to met4,
cut areas of 0.0289, 0.0225, 0.12 and 0.08 um2 on mcon to via3, and a gate
area of 0.126 um2; ``out_data[0]`` (an output) gives 1.5114, 0.3051, 4.4964
and 0 um2 of metal and a diffusion area of 0.891 um2. Apart from the antenna
lines, both LEFs equal r13's. The check computes its figures with the same
procedure as the LEF step, so it shows that the LEF matches the database,
not that the computation is right; that was checked by hand for
``m_axi_rdata[0]`` on met3 and met4 only. The pin's own shape is left out of
the partial areas, as the LEF reference has the chip's check add it. No chip
level antenna check has been run on the abstract.

Delay cells beside their registers
----------------------------------

A new hold delay cell at a macro address or select pin was started at its
register's place, and the legalizer then put it where it found room: in CI,
two rows above its register and 9.99 um from bank 5's ``addr1[0]``, 0.01 um
inside the 10 um reach. From ``ef6f1d4`` the step gives the cell the free run
of sites nearest the pin in its register's row or the rows beside it (up to
three rows away where those leave less than 2 um of the reach), so the
legalizer need not move it. ``tests/macro_pin_delay_cell.tcl`` now requires
the cell in its register's row or the next, within 5 um of it, with 2 um of
the reach left; ``make check-floorplan-delay-cell-fault`` runs it with the
old placement and must fail. On r13's A0 placed database (4 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``669e444``)
     - After (``9709489``)
   * - cell output to pin
     - 9.99 um
     - 6.75 um
   * - cell to register outline
     - 2.72 um
     - 2.76 um
   * - rows apart
     - 2
     - 0
   * - pins out of reach, a delay cell at each of the 206 pins in turn
     - 68
     - 5
   * - pins beyond 8 um, same sweep
     - 133
     - 17

With no delay cell added, the procedure moved nothing on r13's A0 placed and
A0 and B0 routed databases, so the routing stage's results do not change;
this was shown on the procedure alone, not by a routed run. The five pins
still out of reach in the sweep have their registers in a column along a
macro's side edge with no free run of eight sites near them, the farthest
11.83 um from ``u_list_buffer.u_sram_high/addr0[7]``.

Open
----

- The clock gates' own clock inputs see 0.249 ns (A0) and 0.254 ns (B0) at
  tt_025C_1v80, above the registers' 150 ps.
- No routed run has added a delay cell at a macro pin. Placed beside its
  register, such a cell still ends out of reach at 5 of the 206 pins of A0's
  placed database when tried one at a time.
- The global router does not keep clock nets to the clock layer range; only
  the tree's trunk and level nets are guided again.
- The SRAMs have typical-only timing views.
- The post-route repair runs only inside the routing stage's session; a
  stand-alone repair stage on the saved database has not been written. A0's
  routed database can be rerouted in a session of its own, B0's cannot
  (B0 ECO, Routing the changed nets).
