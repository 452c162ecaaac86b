Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Up to the ``cts`` rows, slack is setup slack at ss_100C_1v60 with
5% derates (10% on the SRAM macros), the setup uncertainty and ideal clocks,
from the flow's placed timing report, and hold is before any clock tree. The
``a0`` rows give sign-off's slack with extracted wires where sign-off ran,
global-route overflow and the detailed router's markers. Figures rest on the
SRAM macros' typical-only timing view and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - core_clk WNS / TNS (ns)
     - video_clk WNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells, cell area (um2)
     - Record
   * - ``synth-1``
     - ``dad2e24`` and earlier
     - synthesis at widths 2, 4 and 8
     - 
     - 
     - 
     - 
     - 
     - 47,946 to 50,070
     - First synthesis and decoder width
   * - ``place-0``
     - uncommitted RTL before ``8de508b``
     - placement
     - +0.518 / 0
     - +2.138
     - +0.314
     - 
     - 
     - 49,140, 421,310
     - Placement
   * - ``place-1``
     - ``53f5910``
     - placement, clean checkout, CI script
     - +0.823 / 0
     - +2.251
     - +0.311
     - 
     - 
     - 49,261, 427,974
     - Placement
   * - ``cts-0``
     - ``53f5910``
     - stock clock tree (exploratory)
     - 
     - 
     - 
     - 
     - 
     - 
     - Clock tree, first look
   * - ``place-2``
     - ``b491a6b``
     - placement, clean checkout, CI script with mutants and the fault run
     - +0.823 / 0
     - +2.251
     - +0.311
     - 
     - 
     - 49,261, 427,974
     - Placement
   * - ``route-0``
     - ``b491a6b`` with the routing hooks of ``3eebcef``
     - stock clock tree, global and detailed route, fill, GDS (exploratory)
     - 
     - 
     - 
     - 226 (macro top edges)
     - 0
     - 
     - Routing, first look
   * - ``place-3``
     - ``5fb443b``
     - placement with the scan chains stitched
     - +0.182 / 0
     - +0.407
     - +0.314
     - 
     - 
     - 49,531, 427,689
     - RTL freeze
   * - ``cts-1``
     - ``5fb443b`` (tree on ``place-2``)
     - first own clock tree, placement parasitics
     - 
     - 
     - 
     - 
     - 
     - 
     - Clock tree
   * - ``cts-2``
     - ``4f76457`` (tree on ``place-3``)
     - clock tree with inverting arms, placement parasitics
     - +0.026 (``func``)
     - +3.55 at ff
     - -0.096
     - 
     - 
     - 
     - Clock tree
   * - ``a0-1``
     - ``2360828``
     - clean checkout, ``make signoff``; stopped in detailed route
     - 
     - 
     - 
     - 
     - 184 at iteration 45
     - 
     - Clock tree; First full pass
   * - ``a0-2``
     - ``4f76457``
     - clean checkout, ``make signoff``, sign-off in three ``--only`` runs
     - +0.141 / 0 (sign-off, ``func``, ss)
     - 
     - +0.005 (ff)
     - 1,127
     - 104
     - 65,408 placed, 699,276
     - First full pass
   * - ``a0-3``
     - ``7fa440a``
     - clean checkout, ``make signoff``, sign-off in three ``--only`` runs
     - -0.404 / -0.672 (sign-off, ``func``, ss)
     - 
     - -0.920 (ss)
     - 0
     - 0
     - 66,603 placed, 707,082
     - Second full pass
   * - ``a0-4``
     - ``4d7a631``, from the tree stage ``560098f``
     - clean checkout to placement, the rest in the same build; stopped after the final report, no sign-off
     - 
     - 
     - 
     - 0
     - 0
     - 
     - Third full pass
   * - ``a0-5``
     - ``51b9b67``
     - clean checkout, ``make signoff``; stopped in antenna repair after global routing
     - 
     - 
     - 
     - 
     - 
     - 
     - Third full pass
   * - ``a0-6``
     - ``e5954e3``
     - clean checkout, ``make signoff``, and a second full sign-off with ``--record``
     - +0.186 / 0 (sign-off, ``func``, ss)
     - 
     - +0.027 (ff)
     - 0
     - 0
     - 68,361 placed, 735,689
     - Third full pass
   * - ``a0-7``
     - ``228d2c7``
     - clean checkout, ``make signoff``, and a full sign-off with ``--record`` beside it
     - +0.054 / 0 (sign-off, ``func``, ss)
     - 
     - +0.079 (ff)
     - 0
     - 0
     - 67,520 placed, 716,091
     - Fourth full pass
   * - ``a0-9``, ``b0-3`` (``r9``)
     - ``0727d71``
     - clean clone of ``5dc0ddf`` moved to ``0727d71`` before the post-route stage, ``make signoff`` (not ended when recorded); A0 to GDS, B0 through its post-route stage; full sign-off of A0 beside it (not ended when recorded)
     - setup and hold pass (sign-off ``slack``, 45 of 45 items)
     - 
     - B0: -0.038 on the flow's extraction
     - 0 (both)
     - 0 markers (both)
     - 
     - Fifth full pass
   * - ``a0-10``, ``b0-4`` (``r10``)
     - ``42c6ed5``
     - clean clone, ``make signoff`` at 6 flow threads; both outlines through their post-route stage and antenna rounds, then stopped at the flow's routed-design check (antenna buffers' nets unrouted), no routed database; continued in the same clone at ``46fb89c``
     - post-route stage: +0.146 (A0), +0.183 (B0), kit's maximum rules
     - 
     - +0.075 (A0), +0.042 (B0), kit's minimum rules
     - 0 (both)
     - 0 markers (both)
     - 
     - Sixth full pass
   * - ``a0-11``, ``b0-5`` (``r11``)
     - ``b75e99a``
     - clean clone of ``cc84a5e`` moved to ``2842793`` during its first detailed routing and to ``b75e99a`` before its sign-off runs (only routing-stage scripts, open items and documents changed), ``make signoff`` at 7 flow threads; both outlines to GDS with every step; a full sign-off of A0 with ``--record`` beside it
     - +0.071 (A0, sign-off, ``func``, ss)
     - 
     - +0.076 (A0, ff)
     - 0 (both)
     - 0 markers (both); sign-off: 1,807 met3 pieces under the minimum area (A0)
     - 68,788 placed, 741,990
     - Seventh full pass
   * - ``a0-12``, ``b0-6`` (``r12``)
     - ``89cd4f7``
     - clean clone of ``8313374`` moved to ``89cd4f7`` during A0's placement (routing-stage repair, B0 placement and floorplan check, none read yet) and later to commits with open items and ``runs/signoff.csv`` only, ``make signoff`` at 7 flow threads; both outlines to GDS; a full sign-off of A0 with ``--record`` beside it; the session ended during the project steps, and ``make signoff`` at 6 flow threads in the same clone rebuilt nothing and ran every step: ``SIGNOFF PASS remap``, ``remap: 9 passed, 0 failed``, ``remap_b0: 6 passed, 2 failed``
     - +0.097 (A0, sign-off, ``func``, ss); B0 -0.023 (sign-off ``slack``, open)
     - 
     - +0.072 (A0, ff)
     - 0 (A0)
     - 0 markers (both); sign-off of A0: 0
     - 68,895 placed, 742,510
     - Eighth full pass
   * - ``b0-7``
     - ``c7f7b8a``
     - B0 from ``b0-6``'s global routing database (same placement and tree) in a work folder of its own at 12 flow threads: routing stage with the tree's level nets guided on met3 and met4 and setup repair in every post-route round, fill and GDS; the project's B0 steps and ``signoff run signoff/remap_b0.toml --record`` in a clone of ``e742325`` on that folder: ``SIGNOFF PASS remap_b0``
     - +0.093 (sign-off, ``func``, ss)
     - 
     - +0.054 (ff)
     - 0
     - 0 markers; sign-off: 0
     - cell area 734,613 (sign-off)
     - Ninth pass
   * - ``a0-13``, ``b0-8`` (``r13``)
     - ``5e1344e`` (release 1.0, ``v1.0``)
     - clean clone, empty home folder, ``make signoff FLOW_CORES=7 SIGNOFF_FLAGS=--release``: both outlines from the sources to GDS, every project step (``remap: 9 passed, 0 failed``, ``remap_b0: 8 passed, 0 failed``) and both sign-off runs under the release bars: ``SIGNOFF PASS remap`` and ``SIGNOFF PASS remap_b0``; 339 minutes
     - +0.264 (A0), +0.093 (B0), sign-off, ``func``, ss
     - 
     - +0.072 (A0), +0.054 (B0), ff
     - 0 (both)
     - 0 markers (both); sign-off: 0 (both)
     - 68,894 placed, 742,506 (A0); 69,146, 734,613 (B0)
     - Release 1.0
   * - ``rec13``
     - ``5b01861``
     - ``signoff run --record`` of both outlines on r13's build folder (``a0-13``, ``b0-8``), each in a clone beside the main checkout: ``SIGNOFF PASS remap`` and ``SIGNOFF PASS remap_b0``, ``lock`` passed; ``runs/signoff.csv`` from this run
     - +0.264 (A0), +0.093 (B0), sign-off, ``func``, ss
     - 
     - +0.072 (A0), +0.054 (B0), ff
     - 
     - sign-off: 0 (both)
     - 742,506 (A0); 734,613 (B0)
     - After release 1.0
   * - ``eq``
     - ``ab869ec``
     - clean clone, empty home folder, ``make cts FLOW_CORES=7`` and the flow's global route stage: every stage log from synthesis through global routing equals r13's once paths and run times are taken out
     - 
     - 
     - 
     - as r13
     - 
     - as r13
     - After release 1.0
   * - ``eco-0``
     - ``7a43017``
     - B0 ECO on ``b0-8``'s routed database (r13's build): the changed nets routed in a scratch session, the ECO stage, final report and GDS; sign-off of the result stopped after ``routing`` failed with 1,488 met3 minimum-area violations (patches lost in a database written after extraction)
     - +0.167 (stage's extraction)
     - 
     - +0.054 (stage's extraction)
     - 
     - 0 markers (scratch route)
     - no cell added, removed or moved
     - B0 ECO
   * - ``eco-1``
     - ``de9771b``
     - as ``eco-0`` with the database written before extraction; the ECO's project steps and ``signoff run signoff/remap_b0_eco.toml --record``: ``SIGNOFF PASS remap_b0_eco: 31 passed``; goals met (0 cells moved, added or removed, 4 nets rerouted); project steps passed
     - +0.093 (sign-off, ``func``, ss)
     - 
     - +0.054 (ff)
     - 
     - 0 markers; sign-off: 0
     - 69,146 placed, 734,613; 4 nets rerouted
     - B0 ECO
   * - ``repair-1``
     - ``33edd91``
     - B0 ECO stage on ``b0-8``'s routed database with hold margin 0.45 ns and transition margin 0.30 ns (``make b0_eco_repair_test``): repair planned (two load buffers, two delay cells at scan inputs, 32 edits), 13 nets routed in the scratch session, ``eco: the repair meets the margins``; then ``make b0-eco-repair-test-signoff``: 9 sign-off checks passed (``placement``, ``routing``, ``antenna``, ``drc``, ``lvs``, ``equiv``, ``parasitics``, ``slack``, ``electrical``)
     - +0.093 (sign-off, ``func``, ss)
     - 
     - +0.054 (ff)
     - 
     - 0 markers; sign-off: 0
     - 69,150 placed (4 added)
     - B0 ECO
   * - ``repair-2``
     - ``33edd91``
     - as ``repair-1`` with setup margin 3.50 ns (``make b0_eco_repair_setup_test``): two buffers sized from ``buf_2`` to ``buf_4``, 3.438 to 3.534 ns through the changed nets after routing; ``eco: the repair meets the margins``
     - +0.167 (stage's extraction)
     - 
     - +0.054 (stage's extraction)
     - 
     - 0 markers (scratch route)
     - 2 cells resized
     - B0 ECO
   * - ``a0-14``, ``b0-9``, ``eco-2`` (``r14``)
     - ``314e8fc``
     - clean clone, empty home folder, ``make signoff FLOW_CORES=7 SIGNOFF_FLAGS=--release``: A0 and B0 from the sources to GDS, every stage log as r13's; the ECO's stage with the same wires as ``eco-1``; every project step passed (``remap: 10 passed``, ``remap_b0: 8 passed``, ``remap_b0_eco: 7 passed, 1 failed``); ``SIGNOFF PASS remap`` and ``SIGNOFF PASS remap_b0`` under the release bars, every figure as r13's; the ECO's sign-off run stopped by the kernel for want of memory with three sign-off runs side by side; 304 minutes; not a release
     - +0.264 (A0), +0.093 (B0), sign-off, ``func``, ss
     - 
     - +0.072 (A0), +0.054 (B0), ff
     - 0 (both)
     - 0 markers (both); sign-off: 0 (both)
     - as r13
     - Release 1.1
   * - ``r14e``
     - ``314e8fc``
     - in r14's clone and build folder, after A0's and B0's sign-off runs: ``make b0-eco-signoff-all SIGNOFF_FLAGS=--release``: ``SIGNOFF PASS remap_b0_eco: 31 passed``, ``record`` within tolerance of ``eco-1``; not a release
     - +0.093 (sign-off, ``func``, ss)
     - 
     - +0.054 (ff)
     - 
     - sign-off: 0
     - 4 nets rerouted, no cell added, removed or moved
     - Release 1.1
   * - ``a0-15``, ``b0-10``, ``eco-3`` (``r15``)
     - ``9ba06f1``
     - release run of release 1.1: clean clone, empty home folder, ``make signoff FLOW_CORES=7 SIGNOFF_FLAGS=--release``: A0, B0 and the ECO to GDS, every project step passed (``remap: 10 passed``, ``remap_b0: 8 passed``, ``remap_b0_eco: 8 passed``, 0 failed); ``SIGNOFF PASS remap``, ``remap_b0`` and ``remap_b0_eco`` under the release bars, every figure as r13's and ``eco-1``'s; 226 minutes
     - +0.264 (A0), +0.093 (B0, ECO), sign-off, ``func``, ss
     - 
     - +0.072 (A0), +0.054 (B0, ECO), ff
     - 
     - sign-off: 0 (all three)
     - as r13; the ECO 4 nets rerouted, no cell added, removed or moved
     - Release 1.1
   * - ``a0-16``, ``b0-11`` (``d16``)
     - ``dd34c0d``
     - the mended sources (runs, Mended sources), ``make signoff FLOW_CORES=7`` in a clone: A0 through its routing stage; B0's routing stage stopped at its transition repair (STA-0100 on the port ``scan_out[0]``, mended in ``d83965d``, not run again)
     - +0.150 (A0, routing stage's extraction)
     - 
     - +0.087 (A0, routing stage's extraction)
     - 0 (A0, B0)
     - 0 markers (A0)
     - 49,101 after synthesis
     - Mended sources
   * - ``a0-17`` (``r16``)
     - ``9db71fd``
     - first release run of release 1.2: clean clone, empty home folder, ``make signoff FLOW_CORES=7 "SIGNOFF_FLAGS=--release --record"``: A0 through its routing stage (as d16's); B0's routing stage stopped in the post-route repair's detailed route (DRT-0218 on two trunk and level nets that the tree's guides lead); no check or sign-off ran; not a release
     - +0.150 (A0, routing stage's extraction)
     - 
     - +0.087 (A0, routing stage's extraction)
     - 0 (A0, B0)
     - 0 markers (A0)
     - 49,101 after synthesis
     - Release 1.2
   * - ``d17``
     - ``e410b99``
     - B0's routing stage from r16's global route: stopped as in r16, on nets that the repair had not routed again; in the same clone, A0 (``a0-17``) finished, its nine checks passed, ``SIGNOFF FAIL remap``: ``placement`` (9 cells up to 20.47 um from a tap, after moved tap cells) and ``antenna`` (2 nets), 27 passed
     - +0.122 (A0, sign-off, ``func``, ss)
     - 
     - +0.087 (A0, ff)
     - 
     - sign-off: 0 (A0)
     - A0: 739,598
     - Release 1.2
   * - ``b0-12`` (``d18``)
     - ``a32da7c``
     - B0's routing stage from r16's global route, with the tree's guides given back after each incremental global route: ran to its end; 12 pins on two nets over the transition limit (up to 0.57 ns), whose halfway repeaters were each put beside the last; not finished or signed off
     - +0.284 (B0, routing stage's extraction)
     - 
     - +0.064 (B0, routing stage's extraction)
     - 
     - 0 markers
     - 
     - Release 1.2
   * - ``d19``
     - ``5d39426``
     - A0's routing stage from r16's global route, with the tap cells left locked and the antenna check after the last round: 4 antenna rounds, then no net over a rule; no tap cell moved; not finished or signed off
     - +0.152 (A0, routing stage's extraction)
     - 
     - +0.087 (A0, routing stage's extraction)
     - 
     - 0 markers
     - 
     - Release 1.2
   * - ``d20``
     - ``e2b070f``
     - B0's transition rounds on a copy of d18's routed database in a scratch session: the halfway points of both nets left by d18 lay on a bank and moved to its other sides, and the placed repeaters left no pin over the limit on estimated wires; the detailed route then stopped with DRT-1010 on untouched nets; nothing kept
     - +0.259 (B0, scratch session's extraction)
     - 
     - +0.064 (B0, scratch session's extraction)
     - 
     - not routed
     - 
     - Release 1.2
   * - ``a0-18``, ``b0-13``, ``eco-4`` (``r17``)
     - ``e2b070f``
     - clean clone, empty home folder, ``make signoff FLOW_CORES=7 "SIGNOFF_FLAGS=--release --record"``: A0, B0 and the ECO from the sources to GDS, every project step passed (``remap: 9 passed``, ``remap_b0: 7 passed``, ``remap_b0_eco: 7 passed``); each sign-off run stopped at its start, since sign-off does not take ``--record`` with ``--release``; 168 minutes
     - +0.152 (A0), +0.266 (B0), routing stage's extraction
     - 
     - +0.087 (A0), +0.064 (B0), routing stage's extraction
     - 
     - 0 markers (both)
     - 
     - Release 1.2
   * - ``rec17``
     - ``e2b070f``
     - ``signoff run --record`` of A0, B0 and the ECO on r17's build folder, in r17's clone: ``SIGNOFF PASS remap`` (29 passed); ``SIGNOFF FAIL remap_b0`` and ``SIGNOFF FAIL remap_b0_eco``, each on ``electrical`` alone (``port_buffers``: ``out_data[1]`` driven by its register with no buffer); the ECO's goals and ``frozen`` passed; ``runs/signoff.csv`` from this run
     - +0.125 (A0), +0.256 (B0 and ECO), sign-off, ``func``, ss
     - 
     - +0.087 (A0), +0.064 (B0 and ECO), ff
     - 
     - sign-off: 0 (all three)
     - 67,770 placed, 739,601 (A0); 68,918, 734,740 (B0); ECO: 0 cells moved, added or removed, 4 nets rerouted
     - Release 1.2
   * - ``d21``
     - ``990e64b``
     - B0 from its placement with the port buffer, in a copy of r17's build: ``out_data[1]`` buffered; routing stage: first detailed route 0 markers, the post-route repair's routed changes left setup -0.201 ns and 130 pins over the transition limit, and the second round stopped with signal 11 in the detailed router's pin access, no database written
     - +0.125 (B0, routed, before repair), -0.201 (after the first round)
     - 
     - +0.058 (B0, routing stage's extraction)
     - 
     - 0 markers after the first detailed route
     - 
     - Release 1.2
   * - ``d22``, ``d23``
     - ``990e64b`` (d22); ``e2a47d3`` with the setup repair's buffer removal left out (d23)
     - B0's routing stage from d21's global route: d22 stopped as d21 (signal 11); d23 routed the second round (setup +0.060 ns, 34 pins over the transition limit) and was not finished
     - +0.060 (d23, after the second round)
     - 
     - +0.058
     - 
     - 
     - 
     - Release 1.2
   * - ``r18``
     - ``180c3eb``
     - release run (``--release`` alone), clean clone: A0's routing stage as r17's (``a0-18``); stopped in B0's routing stage once d24 had shown its end; no check or sign-off ran
     - +0.152 (A0, routing stage's extraction)
     - 
     - +0.087 (A0)
     - 
     - 0 markers (A0)
     - 
     - Release 1.2
   * - ``d24``
     - ``180c3eb``
     - B0's routing stage to its end from d21's global route: d23's lines to the second round; the second transition round's repeater on the AXI reader's clock-gate enable net left setup at -0.136 ns; 0 markers, 0 pins over the transition limit
     - -0.136 (B0, routing stage's extraction)
     - 
     - +0.058
     - 
     - 0 markers
     - 
     - Release 1.2
   * - ``d25``
     - ``487f83f``
     - B0's routing stage from r17's global route with the port round, then fill and GDS (``b0-14``: ``b0-13`` with a ``buf_4`` at ``out_data[1]``); B0's hand-off views; ``signoff run signoff/remap_b0.toml`` outside a release run: ``SIGNOFF PASS remap_b0`` (31 passed); the ECO on it (``eco-5``, no cell moved, added or removed): ``SIGNOFF PASS remap_b0_eco`` (31 passed)
     - +0.256 (B0), sign-off, ``func``, ss
     - 
     - +0.064 (B0), ff
     - 
     - sign-off: 0
     - 68,919 placed, 734,747
     - Release 1.2
   * - ``r19``
     - ``99fa14a``
     - release 1.2: release run (``--release`` alone), clean clone, 149 minutes; A0 ``a0-18``, B0 ``b0-14`` and the ECO ``eco-5`` again (final DEF and netlist byte for byte r17's A0 and d25's B0 and ECO); every project step passed; ``SIGNOFF PASS`` for ``remap`` (30 passed), ``remap_b0`` (31) and ``remap_b0_eco`` (31); ``remap: 10 passed, 0 failed``, ``remap_b0: 8 passed, 0 failed``, ``remap_b0_eco: 8 passed, 0 failed``
     - +0.125 (A0), +0.256 (B0, ECO), sign-off, ``func``, ss
     - 
     - +0.087 (A0), +0.064 (B0, ECO), ff
     - 
     - sign-off: 0
     - A0 67,770 placed, 739,601; B0 68,919 placed, 734,747
     - Release 1.2
