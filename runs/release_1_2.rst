Release 1.2
===========

Release 1.2 is to lay out A0 and B0 again from the mended sources (runs,
Mended sources) and to run the B0 ECO again on the new B0, signed off in one
release run. It has not been made. Its first release run, ``r16``, stopped
in B0's routing stage; the flow was mended twice after it, and the runs below
show how far each outline has come since.

Run ``r16``
-----------

A clean clone of ``9db71fd`` under an empty home folder, with only ``PATH``,
``PDK_ROOT``, ``PYTHON_EXE`` and ``FLOW_HOME`` set:

.. code-block:: text

   make signoff FLOW_CORES=7 "SIGNOFF_FLAGS=--release --record"

``--record`` was given because sign-off's ``record`` check compares each
outline's main figures with ``runs/signoff.csv``, which holds release 1.1's,
and the mended constraints move three of them beyond its tolerance. On r15's
routed A0 database with the new constraints (runs, Mended sources, Reset
pins in shift) sign-off counted 52,901 timed endpoints, 9 exceptions and 324
excepted endpoints, against 55,202, 8 and 4,926 in the file, where ``record``
allows 1,104, 0.02 and 0.02. The run was to write each outline's figures
into its clone's copy of the file, to be committed with the release. Two
earlier starts of the same run, on ``196ae1f`` and ``c6d9fbb``, were stopped
in synthesis by hand: the first for the port repeater (runs, Mended
sources, Run d16), the second for the ``--record`` flag.

It started at 23:38. A0 was placed at 23:51 and had its global route at
00:08; B0 was placed at 00:03 and had its global route at 00:18. A0's
routing stage ended at 01:39 with every figure of d16's: 0 markers, and on
its own extraction setup +0.150 ns, hold +0.087 ns and no pin over the
transition limit:

.. code-block:: text

   eco routed: worst hold 0.080 ns, worst setup 0.042 ns, 53 slew violations
   eco repaired: worst hold 0.088 ns, worst setup 0.149 ns, 0 slew violations
   antennas: 4 repair rounds after detailed routing, which left 0 markers
   eco after the antenna rounds (1): worst hold 0.087 ns, worst setup 0.150 ns, 0 slew violations
   transitions: 0 markers after the last detailed route

B0's routing stage stopped at 01:08, in the detailed route of the post-route
repair's first round:

.. code-block:: text

   eco transitions repaired: worst hold 0.057 ns, worst setup 0.280 ns, 2 slew violations
   eco: 0 macro pin registers turned back, 0 moved back, 48 cells legalized around them
   [ERROR DRT-0218] Guide is not connected to design for net clock_level2_10_0_0_output
   [ERROR DRT-0229] genGuides_split split_indices is empty on met3.
   [ERROR DRT-0218] Guide is not connected to design for net clock_level3_100_4_0_output

make ended at 01:39 with an error, once A0's routing stage had ended, and no
outline reached its checks or sign-off. The port ``scan_out[0]`` got its
repeater (``eco: 7 repeaters on nets that the strongest driver leaves over
the limit``, of 205 pins over the limit on the routed wires), but the stage
stopped before that repair was routed.

Both nets are among the four trunk and level nets that the tree's guides
lead on met3 and met4 in B0 (``tree guides: 4 trunk and level nets guided
again``; doc/physical.rst, Clock trees); A0 has none, and B0 of r15 had one.

Run ``d17``
-----------

A clone of ``e410b99`` beside r16's build: B0's routing stage from r16's
global-route database, with the same thread count (7). ``e410b99`` gave the
tree's guides back to those of the four nets that the repair routed again.
It stopped as r16 had, at the same place and on the same two nets, and its
log shows why that did not help: the repair had routed neither of them
again.

.. code-block:: text

   eco: 0 trunk and level nets guided again on met3 and met4:
   [ERROR DRT-0218] Guide is not connected to design for net clock_level2_10_0_0_output

So the incremental global route writes its own guides for these nets
whether it routes them again or not. Since ``a32da7c`` every incremental
global route of the routing stage, in the repair and in the antenna rounds,
is followed by the tree's own guides for all of them, and the stage prints
the pins that the incremental guides left out of their gcells.

In the same clone, A0's routing stage was taken from r16's build, and
``make signoff-run-remap FLOW_CORES=7 SIGNOFF_FLAGS=--record`` finished A0
and ran its checks and sign-off. A0 has no net guided again, so the new
steps of ``e410b99`` and ``a32da7c`` leave its routing stage as r16 ran it.
