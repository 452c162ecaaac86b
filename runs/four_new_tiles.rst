Four new tiles a block
======================

The sustained workload brings in at most two new tiles a block, which is
``DECODE_SAMPLES`` at the design's width of 2, and runs at lookahead 4 with an
AXI first-beat latency of 30 core clocks. No case had blocks that bring in
four new tiles, the case of the design review's DR-2, so the block time of
such blocks at width 2 had not been measured. At width 2 a tile decodes in
256 clocks, so four new tiles need 1,024 decode clocks a block, about twice
the 528 of the specification.

The case ``four_new_tiles`` (commit ``bbcf81d``) is a 640x64 luma band
minified 2:1 in x from a 1280x800 camera, four block rows of 20 blocks. Each
block reads three tile columns and two tile rows, and the next block two
further columns. Its list fetches the tiles again in every block row, so
every block but a row's first (six new tiles) and last (two) brings in
exactly four, which the generator asserts. With the list tool's own cut,
some tiles of the tile row that two block rows share stay resident, and
blocks in rows 1 to 3 bring in two or three new tiles. The case sets
lookahead 4. The bench run of the same name (commit ``26d5ac1``) answers
with an AXI first-beat latency of 16, keeps ``out_ready`` at 1, leaves no
gaps and measures the block time as the workload run does. It is not a
sign-off run.

Run
---

At commit ``8348c66``:

.. code-block:: text

   make cases-check
   make bench-four-new-tiles

``make cases-check`` printed ``tests/cases is up to date``. The bench run
compared all 5,120 beats with the expected ones, and ``make`` failed on the
block time:

.. code-block:: text

   case four_new_tiles: 1 planes, 5120 beats, 44 command words
   plane 0 block_cycles: mean 1017.4, worst 1535, over 77 blocks
   FIGURE block_cycles 1535
   BENCH FAIL block_cycles 1535 above 528 (at 993882.000 ns)
   FAIL  block time 1535 core clocks, above 528

The decoder sets the pace. Blocks that bring in four new tiles follow each
other about 1,024 clocks apart, the last block of a row takes less, and a
row's first block, with six new tiles, gives the worst interval. From
lookahead 3 on, the lookahead changes neither figure (below). The miss is
listed as ``bench_four_new_tiles`` in ``signoff/pending``. A tile decodes in
512 / ``DECODE_SAMPLES`` clocks, so four new tiles a block need a width of 4
to decode within 512 clocks. No other width was run here.

The same script on the B0 ECO's patched copy (``make eco-src``, then
``tb/block_time/run.sh four_new_tiles`` from a folder holding that copy's
``rtl`` and ``tb``, ``design.json`` and ``tests/cases``) gave a mean of
1,017.4 and a worst block of 1,536 clocks.

Lookahead
---------

Copies of the two cases with the lookahead word of each plane changed
(``4000000N`` in ``commands.hex``, kept in the build folder and not
committed) were run with the bench of ``make bench-four-new-tiles``, under
``+test=workload`` (latency 30) and ``+test=four_new_tiles`` (latency 16),
each with ``+case=``. Every run compared its output exactly. The mean and
worst are over the blocks that the bench measures, from block 2's
``out_last`` on. For ``workload`` the mean is given for each of its two
planes.

.. list-table::
   :header-rows: 1

   * - Case
     - Lookahead
     - Latency 30: mean, worst
     - Latency 16: mean, worst
   * - ``workload``
     - 1
     - 873.1 and 1,149.5, 1,162
     - 861.8 and 1,135.5, 1,147
   * - ``workload``
     - 2 (reset value)
     - 529.3 and 577.1, 649
     - 526.7 and 570.7, 636
   * - ``workload``
     - 3
     - 512.0 and 511.9, 513
     - 512.0 and 512.1, 513
   * - ``workload``
     - 4 (the case's)
     - 512.0 and 511.9, 513
     - 512.0 and 512.1, 513
   * - ``workload``
     - 8
     - 512.0 and 511.9, 513
     - 512.0 and 512.1, 513
   * - ``four_new_tiles``
     - 1
     - 1,616.0, 2,134
     - 1,602.0, 2,120
   * - ``four_new_tiles``
     - 2
     - 1,020.6, 1,621
     - 1,020.1, 1,608
   * - ``four_new_tiles``
     - 3
     - 1,017.4, 1,537
     - 1,017.4, 1,535
   * - ``four_new_tiles``
     - 4 (the case's)
     - 1,017.4, 1,537
     - 1,017.4, 1,535
   * - ``four_new_tiles``
     - 8
     - 1,017.4, 1,537
     - 1,017.4, 1,535

Blocks that bring in two new tiles keep the bound from lookahead 3 at both
latencies. At the reset value of 2 the workload misses it.

Sign-off's bench
----------------

The bench's new run is set up after its main process, and every measured
plane now prints its mean and worst. ``signoff run signoff/remap.toml --only
lock,design,bench`` at ``8348c66`` gave the same figure as before the change,
and every run's beat and core clock count (``2560 beats checked in 26244
core clocks`` for ``workload``) was unchanged:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 15 s
   figures: bench_block_cycles=513

``make eco-src`` still applies the B0 ECO's patch without offset.

Not checked
-----------

The run builds the bench itself with Verilator and the kit's SRAM models, not
through sign-off, whose bench allows twelve runs and already has twelve. The
same build gives the workload run sign-off's figure (513) and core clock
count. No gate-level run was made. The blocks of ``four_new_tiles`` hold four
to six tiles, so their lists are shorter than those of DR-2's 16-tile block
with four new tiles, which no case builds. The lookahead copies ran at seed 1
only.
