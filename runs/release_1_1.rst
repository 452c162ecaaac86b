Release 1.1
===========

Release 1.1 adds the B0 ECO (runs, B0 ECO) to the two outlines of release
1.0. It is commit ``9ba06f1``, tagged ``v1.1``: its release run, ``r15``,
built A0, B0 and the ECO from a clean clone and signed off all three under
the release bars. The first release run, ``r14``, had failed when the kernel
stopped the ECO's sign-off run for want of memory.

Run ``r15``
-----------

A clean clone of ``9ba06f1`` under an empty home folder, with only ``PATH``,
``PDK_ROOT``, ``PYTHON_EXE`` and ``FLOW_HOME`` set, on a machine that had
kept nothing of earlier builds:

.. code-block:: text

   make signoff FLOW_CORES=7 SIGNOFF_FLAGS=--release

It started at 17:27. A0 was placed by 17:35 and had its global route at
17:48; its routing stage ended at 19:13 and B0's at 19:55. A0's checks ended
at 19:45, B0's at 20:20 and the ECO's, with its patched copy, reference
synthesis and stage on B0's routed database, at 20:23. The sign-off runs
followed in the order that ``make signoff`` now gives them: A0's from 19:45
to 20:30, B0's from 20:23 to 21:06 and the ECO's from 20:30 to 21:13, so no
more than two ran at once. make ended at 21:13 without an error, 226 minutes
after the start. A CI run, benches of later work, a sign-off subset on
A0's routed database and, from 19:19, a layout run of later sources ran on
the machine beside it; the later layout run was held from sign-off until
r15 had ended.

.. code-block:: text

   SIGNOFF PASS remap: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS remap_b0: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS remap_b0_eco: 31 passed; not applicable: lock, levels, faults
   remap: 10 passed, 0 failed
   remap_b0: 8 passed, 0 failed
   remap_b0_eco: 8 passed, 0 failed

Each ``report.json`` gives ``"release": true``. Every figure of the three
reports that the README's targets table and ``runs/signoff.csv`` give equals
that of r13 (A0 and B0) and of ``eco-1`` (the ECO): setup slack +0.264 ns
(A0) and +0.093 ns (B0 and the ECO) in ``func`` at ss_100C_1v60, hold slack
+0.072 and +0.054 ns at ff_n40C_1v95, power 159.7, 158.2 and 158.4 mW, IR
drop 0.59%, 0.52% and 0.52%, 49,531 synthesized cells and 68,894 and 69,146
placed. The ECO's ``goals`` found 0 cells moved, added and removed and 4
nets rerouted, and its ``record`` every figure within its tolerance of
``eco-1``'s. The ECO's stage on ``b0-10`` found the same gate and rewired
the same two pins as ``eco-1`` and ``eco-2``:

.. code-block:: text

   eco: _50842_ (sky130_fd_sc_hd__nand3_1 at 868940 1009120) drives _13807_ = u_axi_reader.queue_count != 4, inputs A {1 0} B {0 0} C {2 1}
   eco: _50842_ now drives u_axi_reader.queue_count != 2, inputs A {1 1} B {0 0} C {2 0}
   eco routed: through the changed nets, setup 3.438 ns, hold 0.390 ns, transition slack 0.230 ns
   eco: no repair needed, no cell added, removed or moved

The run's layouts are ``a0-15``, ``b0-10`` and ``eco-3``. ``lock`` is not
applicable in a clone outside the main checkout; there ``signoff lock``
finds the project's copy of the limits equal to the lock. The stage logs
were not compared line by line with r14's, whose build was not kept.

Run ``r14``
-----------

A clean clone of ``314e8fc`` under an empty home folder, with only ``PATH``,
``PDK_ROOT``, ``PYTHON_EXE`` and ``FLOW_HOME`` set:

.. code-block:: text

   make signoff FLOW_CORES=7 SIGNOFF_FLAGS=--release

It started at 04:10. A0 was placed by 04:21 and had its global route at
04:39; its routing stage ended at 06:36 and B0's at 07:24. The project's
steps of the three then ran side by side, the ECO's beginning with its
patched copy, its reference synthesis and its stage on B0's routed database,
and each outline's sign-off run came last. make ended at 09:14 with an
error, 304 minutes after the start.

Against release 1.0's run ``r13``, which built the same outlines from
``5e1344e``: every stage log of A0 and of B0, from synthesis through the
final report, equals r13's once run times, memory figures and paths are
taken out, the post-route rounds of the routing stages included. The flow
files that changed since ``5e1344e`` (the delay cell step at macro pins, now
a file of its own that places a new cell beside its register) place no cell
when no delay cell is added, and no round of either outline added one
(``eco: 0 new cells at macro address and select pins set at their
registers``). So ``a0-14`` and ``b0-9`` are ``a0-13`` and ``b0-8`` built
again.

The ECO's stage on ``b0-9`` (``eco-2``) found the same gate, rewired the
same two pins and wrote the same wires as run ``eco-1`` on ``b0-8``, byte
for byte:

.. code-block:: text

   eco: _50842_ (sky130_fd_sc_hd__nand3_1 at 868940 1009120) drives _13807_ = u_axi_reader.queue_count != 4, inputs A {1 0} B {0 0} C {2 1}
   eco: _50842_/A from _13805_ to net29903 (bit 1, polarity 1)
   eco: _50842_/C from net29902 to eco_queue_count_2_n (bit 2, polarity 0, new net)
   eco: _50842_ now drives u_axi_reader.queue_count != 2, inputs A {1 1} B {0 0} C {2 0}
   eco: 0 design rule violations of the changed nets within 60 um of the change, 2 of other nets
   eco: no antenna violation on the changed nets
   eco routed: through the changed nets, setup 3.438 ns, hold 0.390 ns, transition slack 0.230 ns
   eco: no repair needed, no cell added, removed or moved

The ECO's other project steps passed: the floorplan and chain check, the pin
comparison with A0, the scan shift simulation (``passed, 9255 flops in 9
chains``), the clock report at three corners and ``make handoff-b0-eco``.

The sign-off runs
-----------------

A0's and B0's ran with ``--release`` (``report.json``: ``"release":
true``) and passed:

.. code-block:: text

   SIGNOFF PASS remap: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS remap_b0: 31 passed; not applicable: lock, levels, faults

``rebuilt``, not applicable in r13, now compares each outline's pin file
with the committed one, and passed. Every figure of both reports (86 for A0,
91 for B0) equals r13's but the run time of the RTL simulation. ``lock`` is
not applicable in a clone outside the main checkout, where ``signoff lock``
finds the project's copy of the limits equal to the lock.

The ECO's sign-off run had passed ``rebuilt``, ``design``, ``size``,
``bench``, ``structure``, ``coverage``, ``antenna`` and the other checks that
had ended when make reported ``b0-eco-signoff-all ... Killed``. By the
kernel's log it was stopped at 08:18, while B0's sign-off run (from 07:58)
and A0's (from 08:07) were running, for want of memory:

.. code-block:: text

   Out of memory: Killed process 10032 (python3) total-vm:16041076kB, anon-rss:10649116kB

make names the ECO's sign-off step as the one stopped; its sign-off command
held 10.6 GB. At that time the
three sign-off runs, A0's, B0's and the ECO's, each with its own tools, ran
side by side with the last project steps on the machine's 47 GB; in r13 two
had run side by side. No other run was on the machine then.

The run's result lines:

.. code-block:: text

   remap: 10 passed, 0 failed
   remap_b0: 8 passed, 0 failed
   remap_b0_eco: 7 passed, 1 failed

The ECO's sign-off run alone
----------------------------

Once A0's and B0's sign-off runs had ended (run ``r14e``), the ECO's was run
again in r14's clone and build folder, from the same environment, with
``make b0-eco-signoff-all SIGNOFF_FLAGS=--release``, from 09:07 to 10:10,
beside the end of A0's sign-off run and a CI run:

.. code-block:: text

   SIGNOFF PASS remap_b0_eco: 31 passed; not applicable: lock, levels, faults

``frozen`` (7 of 7), ``goals`` (0 cells moved, added and removed, 4 nets
rerouted), ``equiv``, ``rtl``, ``drc`` and ``record`` (16 of 16 figures
within their tolerance of ``eco-1``'s) passed among them; setup slack is
+0.093 ns and hold slack +0.054 ns, as ``eco-1``'s. This is not a release:
it is a second make in a build folder, not part of one clean-checkout run.

What changed after ``r14``
--------------------------

``make signoff`` now starts A0's checks as soon as A0 is routed, while B0 is
still being routed, and B0's and the ECO's once B0 is routed. Each outline's
sign-off run comes after its own checks; B0's also waits for the ECO's
checks, which hold the ECO's stage on B0's whole database, and the ECO's
waits for A0's sign-off run. So at most two sign-off runs go at once, or one
beside the other outlines' checks, as in r13, whose last hour had A0's and
B0's side by side. Every full sign-off run also goes through two slots
(``scripts/signoff_slot.sh``), which hold the same bound when such targets
are started by hand. The flow's commands and thread counts are unchanged.

On the built tree of the B0 ECO's runs, ``make signoff`` with stand-in steps
(``lint`` for A0, ``lint`` and ``model-test`` for B0, ``model-test`` and a
step that does not exist for the ECO) ran the outlines' checks, then their
sign-off parts in that order, and ended with

.. code-block:: text

   remap: 1 passed, 0 failed
   remap_b0: 2 passed, 0 failed
   remap_b0_eco: 1 passed, 1 failed

and an error, as it must. During ``r14``'s rerun of the ECO's sign-off run
alone (below), the sign-off command held about 10.7 GB throughout and its
tools up to 8 GB more.

By r14's times (each outline's checks about 40 minutes, each sign-off run
about 65), A0's sign-off run would take 07:18 to 08:25 and B0's 08:07 to
09:13, after the ECO's checks; the ECO's would start at 08:25 and end about
09:25, so that the whole run would take about five and a quarter hours.
Run ``r15`` took three and three quarter hours in this form.

Open
----

None for release 1.1. The sources on main have changed since ``9ba06f1``
(runs, Mended sources), so a later release lays the outlines out again.
