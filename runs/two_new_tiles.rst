Two new tiles a block
=====================

The specification (Planned size) says that at ``DECODE_SAMPLES`` 2 blocks
that bring in two new tiles keep the 528-clock bound from lookahead 3. That
was measured on the sustained workload at an AXI first-beat latency of 30
clocks with four outstanding bursts (runs, Four new tiles a block). The B0
ECO allows two outstanding bursts, and a block's two tiles then take longer
to arrive, so the bound holds up to a lower latency. The runs below measure
the latency up to which it holds with each burst count.

Case and run
------------

The case ``two_new_tiles`` (``model/make_cases.py``, commit ``9da70bb``) is one
block row of 40 blocks, 1280x16 from a 1280x800 luma camera at scale 1:
block ``i`` has its corners at source x ``32*i + 8`` and ``32*i + 40`` and at
y ``16*k + 8`` and ``16*k + 24``, so it reads tile columns ``i`` and ``i + 1``
of tile rows ``k`` and ``k + 1``. Each tile is fetched once, by the first
block that reads it, and is read by two blocks: block 0 brings in four new
tiles, blocks 1 to 38 two each and block 39 none, which the generator
asserts. There are two planes at each lookahead from 3 to 8: one at
``k`` = 0 over image tiles (22 to 46 beats), and one at ``k`` = 2 over
noise, where every tile takes 70 beats, the largest size, which the
generator also asserts. The largest tiles take the longest to fetch.

The bench run ``two_new_tiles`` keeps ``out_ready`` at 1, accepts every
burst at once, leaves no gaps in R, returns the first beat after the latency
given by ``+latency=<n>`` and compares every beat. Each plane's mean and
worst block time are taken over blocks 1 to 39, a block's time being the
core clocks from the previous block's ``out_last`` beat to its own.
``tb/block_time/latency_sweep.py`` builds the bench of a design description
and runs it at every second latency from 10 to 100 clocks; ``make
bench-two-new-tiles`` runs it on ``design.json`` (the released RTL, four
outstanding bursts) and on the B0 ECO's patched copy
(``build/eco/design_patched.json``, two). The sweep fails on a run that fails
for any reason other than the block time or whose output lacks a figure: on
a bench copy without the run it printed ``FAIL  ... BENCH FAIL unknown test
two_new_tiles`` and exited with 1.

Figures
-------

At commit ``9da70bb``, seed 1. Each cell gives the range, over lookaheads 3
to 8, of the worst block of each lookahead's two planes; every one of them
is a block of the noise plane. The image plane's worst block was at most
514 clocks at every latency up to 80 with four bursts, and 513 up to 32
with two.

.. list-table::
   :header-rows: 1

   * - AXI first-beat latency
     - Four bursts (A0, B0)
     - Two bursts (B0 ECO)
   * - 10 to 16
     - 513
     - 513
   * - 18
     - 513
     - 513 to 515
   * - 20
     - 513
     - 517 to 519
   * - 22
     - 513
     - 522
   * - 24
     - 513
     - 526 to 528
   * - 26
     - 513
     - 534 to 536
   * - 30
     - 513
     - 553 to 555 (noise plane mean 516.1)
   * - 40
     - 513
     - 640
   * - 50
     - 522 to 524
     - 749 to 751
   * - 54
     - 526 to 528
     - 793 to 795
   * - 56
     - 528 to 530
     - 815 to 816
   * - 60
     - 535 to 537
     - 859 to 861
   * - 80
     - 584 to 585 (noise plane mean 518.5)
     - 1,079 to 1,081
   * - 100
     - 651 to 652
     - 1,299 to 1,301

With four outstanding bursts every block is within 528 clocks at every
lookahead up to a latency of 54; at 56 lookaheads 4, 5, 6 and 8 take 529
or 530. With the ECO's two it holds up to 24 at every lookahead, and 26
misses at all of them. The lookahead changes the worst block by at most
2 clocks at any swept latency. The plane means stay within 1 clock of 512 up to
the latency at which the bound holds.

Seeds 2 and 3 gave the same plane figures as seed 1 at latencies 54 and 56
(four bursts) and 24 and 26 (two bursts): with a fixed latency, no gaps and
``out_ready`` at 1 the bench's random choices do not act. A first version of
the case, with image tiles in both planes, held the bound up to 78 with
four bursts and 34 with two, so the limits depend on the tiles' size, and
the figures above are those of the largest.

``make eco-src`` applies the B0 ECO's patch to the changed bench and
documents without an offset. ``signoff run signoff/remap.toml --only
lock,design,bench`` gave ``figures: bench_block_cycles=513``, as before.

Not checked
-----------

Latencies are swept in steps of 2, so the odd latencies next to each limit
(55 and 25) were not run. Only two tile contents were run. The limits are
those of this case, not bounds: the image tiles gave looser ones, and
tiles of other sizes, other 4 KB crossings or other camera bases were not
run, and may give tighter ones, with two bursts in particular, where each
burst waits on the latency. No gate-level run was made. ``DECODE_SAMPLES`` 4
and 8 were not run.
