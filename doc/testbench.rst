Testbench
=========

The top-level testbench ``remap_tb`` checks ``remap`` at its ports against the
reference model's test cases. It was written from the specification and the
case file format, not from the RTL. One instance of ``remap`` stands as
``dut`` with its default parameters. The bench builds with Verilator 5
(``--binary --timing``) and runs from the repository root, so it reads a case
from ``tests/cases/<case>/`` with ``$readmemh``.

The core clock runs at the period given by ``+period_ns`` (12.0 ns when it is
missing) and the video clock at 13.47 ns. At power-up both resets are held for
101.3 ns with both clocks running, and no output is judged before that
reset has acted. The bench drives every input of the design 1 ns after the
clock edge that computes it, so a gated or buffered clock inside the design
never samples a new value at that same edge.

Models
------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Model
     - Reset
     - Behaviour and checks
   * - command source
     - ``core_rst_n``
     - Sends every plane's command words in order and holds ``cmd_valid`` and ``cmd_data`` until a word is taken. It checks that ``cmd_ready`` is 0 in the cycle after a descriptor's last word and stays 0 until the plane's last beat is written, and that ``cmd_done``, ``cmd_error`` and ``cmd_ready`` agree with how each plane ends.
   * - AXI read slave
     - ``core_rst_n``
     - Answers over the case's 8 MiB memory image. It accepts up to 8 bursts, returns R beats in order after a first-beat latency and with random gaps, and answers SLVERR on the beat that reads the case's error word. It checks that ``m_axi_arlen`` is at most 15, that a burst is 8-byte aligned, stays inside 4 KB and inside the image, that at most 4 bursts are outstanding, and that the AR signals hold while ``m_axi_arvalid`` waits for ``m_axi_arready``. It takes each plane's list address and length from the case's descriptors and fails a burst that starts inside a list and ends past it, or that starts in the 256 bytes after a list, which the generator leaves unused.
   * - composer sink
     - ``video_rst_n``
     - Drives ``out_ready`` always 1, at random, or with stalls of 100 to 600 video clocks. It checks that ``out_valid``, ``out_data``, ``out_last`` and ``out_first`` hold while a beat waits, and compares every beat with the expected beats.

A plane that the case flags as an error plane, or that a reset of the bench
cuts short, may end after any prefix of its expected beats. The next beat
must then carry ``out_first`` and start a later plane, and a plane that is
not allowed to end early must deliver every beat. When the first beat of a
run could belong to more than one plane, the sink keeps every plane that
still matches until the beats tell them apart.

A case can mark a plane as preceded by command errors. Its words then hold
one bad packet between the lookahead packet and the descriptor, and only the
plane's last packet starts it. The command source holds that descriptor back
until ``cmd_error`` has risen and fails the run when it has not risen within
64 core clocks. Until the descriptor is taken, ``m_axi_arvalid`` must stay 0,
because an invalid descriptor starts nothing, and ``cmd_done`` may fall (an
invalid descriptor clears it) but must not rise. The plane's expected beats
come from the settings before the bad packet, so an exact plane shows that the
packet changed nothing.

The ports of a unit in reset are checked at every edge: ``cmd_ready``,
``m_axi_arvalid`` and ``m_axi_rready`` are 0 while ``core_rst_n`` is asserted,
``out_valid`` is 0 while ``video_rst_n`` is asserted, and ``cmd_ready`` is 0
while the core side sees a video reset. After each core release, with edge 1
the first core edge after ``core_rst_n`` rises, ``cmd_ready`` must stay 0
until edge 5 and ``m_axi_rready`` until edge 3, because the release passes the
two-stage synchronizer before any unit leaves reset. After each reset the
bench offers a command word and ``m_axi_arready`` (core) or ``out_ready``
(video) in the first cycle after release. No beat may reach the sink after a
reset before a new descriptor has been taken, except the one beat that the
video side already offered when a core reset alone reached it.

The ``defaults`` case holds no configuration packet, so its plane is only correct after a core
reset. The ``core_reset`` run applies one with no plane running before it sends that case. Its
coefficients are then all 0 and every sample is 0. Its map steps 33/32 of a sample per
position, so every phase ``p`` meets ``px = py = p``, and a phase that kept its taps through the
reset gives a sample above 0.

A watchdog ends a run with ``BENCH FAIL`` when no command word, AXI transfer
or output beat passes for 100,000 core clocks, and a run is limited to
3,000,000 core clocks.

Runs
----

A run is selected with ``+test=<run>``. ``+case=<case>`` replaces the run's
case and ``+seed=<n>`` changes the random choices of the models. Sign-off runs
every run in the table but ``four_new_tiles`` and ``two_new_tiles``. ``make
bench-four-new-tiles`` builds the first and runs it alone
(``tb/block_time/run.sh``); that target prints the run's block time and fails
when the run fails or the figure is above 528. ``make bench-two-new-tiles``
runs the second at AXI first-beat latencies of 10 to 100 clocks, on the
released RTL and on the B0 ECO's patched copy
(``tb/block_time/latency_sweep.py``), and prints each lookahead's worst block
and the largest latency up to which it is within 528.

.. list-table::
   :header-rows: 1
   :widths: 14 12 40 34

   * - Run
     - Case
     - Conditions
     - Checks
   * - ``workload``
     - ``workload``
     - ``out_ready`` always 1, AXI first-beat latency 30 core clocks, no gaps; after block 0 and a block 1 with no new tiles, at most two new tiles a block
     - exact output; prints ``FIGURE block_cycles``, the largest number of core clocks between the ``out_last`` beats of consecutive blocks from block 2 on, and fails above 528; prints the mean and worst of each plane
   * - ``four_new_tiles``
     - ``four_new_tiles``
     - as ``workload``, but with AXI first-beat latency 16; four new tiles in every block but a row's first and last, at lookahead 4
     - as ``workload``; not a sign-off run, and at ``DECODE_SAMPLES`` 2 it fails (listed as open)
   * - ``two_new_tiles``
     - ``two_new_tiles``
     - as ``workload``, but with the AXI first-beat latency of ``+latency=<n>`` (30 without it); one block row of 40 blocks, block 0 with four new tiles, blocks 1 to 38 with two and block 39 with none, two planes at each lookahead from 3 to 8
     - as ``workload``, and each plane's mean and worst are taken from block 1 on; not a sign-off run
   * - ``edges``
     - ``edges``
     - random ``out_ready``, latency 8 to 60, the next plane's words offered only after the plane ends
     - exact output with taps on tile and plane edges
   * - ``chroma``
     - ``chroma``
     - random ``out_ready``, latency 20 to 40
     - exact beat count and every ``out_last`` of 8-row blocks
   * - ``residency``
     - ``residency``
     - as ``workload``
     - tiles fetched again within a plane; new coefficients for the second plane. The third plane runs at lookahead 8 with twelve blocks that read only the tile fetched by block 0, so eight parsed blocks fill the block queue while that tile decodes, and it must be exact and end with ``cmd_done``
   * - ``backpressure``
     - ``workload``
     - long ``out_ready`` stalls, latency 5 to 120, 25% R gaps, ``m_axi_arready`` at random
     - exact output and stable output signals under stalls
   * - ``malformed``
     - ``malformed``
     - random ``out_ready`` and AXI timing; in the last plane the sink stalls for 600 core clocks and then holds ``out_ready`` at 1
     - every malformed list ends in ``cmd_error`` without a hang, and the clean plane after it is exact; the seventh pair runs at lookahead 8, so blocks wait in the queue while later records are parsed; the last error plane fails on its first tap, so the faulty position is issued with nothing in flight, and after the stall of the plane that follows, the 16 FIFO words and the offered beat leave at 17 consecutive video edges
   * - ``axi_error``
     - ``axi_error``
     - SLVERR on one tile beat
     - ``cmd_error``, drain, and an exact plane after it
   * - ``slots``
     - ``slots32``, then ``slots33``
     - as ``workload``
     - exactly 32 live residencies run without error, 33 end in ``cmd_error`` without a hang
   * - ``config``
     - ``config``, then ``commands``
     - coefficient and base packets offered during the first plane; then a bad packet before each plane's descriptor (header types 0 and 5, lookahead 0 and 9, an unaligned camera base, and seven invalid descriptors that each break one field rule)
     - ``cmd_ready`` stays 0, the first plane uses the old settings and the second the new; ``cmd_error`` rises after each bad packet and the plane after it is exact
   * - ``core_reset``
     - ``workload``, then ``defaults``
     - ``core_rst_n`` alone for 81 ns in mid-plane, with AXI bursts outstanding and the sink stalled for 60 to 140 core clocks, so a beat is held and the FIFO is not empty; the command source and the AXI slave are reset with it. After the last plane, a second core reset with no plane running, then a plane sent with its descriptor alone
     - the held beat completes, no further beat of the lost plane appears, and the resent plane is exact from ``out_first``; the plane after the second reset uses the settings after reset and is all 0
   * - ``video_reset``
     - ``edges``
     - ``video_rst_n`` alone for 81 ns in mid-plane, after the sink has stalled for 60 to 200 core clocks, then once more with no plane running while a command word is offered
     - ``out_valid`` is 0 and no command word is taken during each reset, ``cmd_error`` rises and ``cmd_ready`` returns, and each resent plane is exact
   * - ``both_resets``
     - ``chroma``
     - both resets together for 81 ns, eight times, at a random point of the plane, after a sink stall of up to 160 core clocks (0 to 16 beats in the FIFO), and at eight phases 1.68 ns apart across one video period
     - no beat of a cut plane after the resets, and the final plane is exact

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Finding
     - Coverage in the testbench
   * - DR-1
     - ``slots``: 32 live residencies give an exact plane without error, 33 give ``cmd_error`` without a hang. The ``slots32`` plane is not flagged as a throughput workload, since each of its blocks brings in up to 16 new tiles, so the bench does not measure its block time.
   * - DR-2
     - ``workload`` with blocks of up to 16 tiles, 30-clock AXI latency and two new tiles in every block of its window plane from block 2 on, prints ``FIGURE block_cycles``.
   * - DR-3
     - Not visible at the ports. An assertion in the RTL checks the 9-clock path and is active in every run.
   * - DR-4
     - ``chroma`` compares the exact beat count and each ``out_last``.
   * - DR-5
     - ``edges`` puts footprints with ``ix - 1`` a multiple of 4 on tile edges. The bank enable itself is checked by an assertion in the RTL.
   * - DR-6
     - ``core_reset`` resets the AXI slave and the command source with the core and offers a transfer in the first cycle after release.
   * - DR-7
     - ``core_reset``, ``video_reset`` and ``both_resets``, each at the minimum length, from a non-empty FIFO, with the last at eight phases across a pointer transfer.
   * - DR-8
     - ``malformed`` has lists with a use count one too low and one too high, each followed by a clean plane.
   * - DR-9
     - ``config``, and the ``cmd_ready`` check of every run. Command errors between planes are covered by the same run's ``commands`` case.
   * - DR-10, DR-11
     - Timing and floorplan checks, not the testbench.
   * - DR-12
     - ``workload`` brings in at most ``DECODE_SAMPLES`` (2) new tiles a block after block 0, the bound under which one sample per clock is promised.

Surviving mutants
-----------------

The sign-off mutation check, with its default draw, leaves three mutants
alive. Two change nothing at the ports under any input that the
specification allows, but the check's proof cannot show it, because it cuts
the SRAM macros out and lets a reset last any time. The third changes the
output, but no run reaches the condition that shows it.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Outcome
   * - 6
     - ``write_busy`` in ``tile_cache`` is never set, so the cache clock can stop one edge after a word's select register is loaded.
     - No effect. The word waits in the bank's pin registers and is written at the next gated edge, which comes no later than the edge that takes the tile's next word into the write lanes. A tile's last word travels with ``cache_write_done``, whose three-stage pipeline keeps the clock running until the macro has taken it, so every word of a tile is in its bank before the tile is reported complete. A slot is read only after its completion and written again only after the release of its last reader, so no read meets a delayed word. A core reset can drop a delayed word, but it also clears the slot table, and every slot is written in full before it is read again.
   * - 18
     - The write side's synchronizer of the read pointer has no reset.
     - No effect with resets of the specified length. Its output is used only once ``write_run`` is 1, from edge 5 after the core release, and it then holds the read pointer sampled at edges 2 to 4. The read side clears its pointer within three video clocks of the core reset and keeps it at 0 until it sees the core side running again, after edge 3, so a core reset of at least 81 ns leaves the same zeros in all three stages as the reset does. A video reset clears the pointer at once. Only a core reset shorter than three video clocks could leave an old pointer in the stages.
   * - 28
     - ``start_emit`` in ``coord_interp`` ignores ``walk_advance``.
     - Killed by the unit testbench of ``coord_interp``, not reached by this bench, so the sign-off check still lists it. When a block starts from an idle walk in a cycle in which the address stage holds a position, the mutant loads the block's position ``(0, 0)`` into the low stage although that stage does not move. It replaces a previous block's position held there, or is lost when the stage is empty. In ``remap``, with the walk idle, the address stage can only hold one of the previous block's last three positions, and only for the one clock in which a beat already written to the FIFO is still counted as pending while the FIFO is at its credit limit, or in the clock before a video reset stops the plane, which is then discarded anyway. The next block must become ready in exactly that clock while the sink keeps the FIFO full, and a full FIFO slows the walk so that the next block is usually ready long before. No run of this bench produces that coincidence. The unit testbench (``tb/interp``, ``make unit-interp``) drives ``coord_interp`` alone, with the address stage's register and its load rule modelled and its issue chosen by the run. Its ``idle_start`` run stops issue with position ``n - 4`` to ``n - 1`` of an ``n``-position block in the address stage and loads the next block during the stall, which gives 12 starts from an idle walk with ``walk_advance`` at 0, and the random runs reach the case one to three times each at seed 1. With the mutant applied to a copy (``make unit-interp-fault``), ``idle_start`` fails with ``taken position differs``, because a block's last position is replaced by the next block's ``(0, 0)``, and the four random runs fail as well. The sign-off mutation check runs only benches of ``remap``, so it still counts mutant 28 as a survivor.

Known simulation artefacts
--------------------------

Every run prints the kit SRAM model's warning "Writing and reading addr0 and
addr1 simultaneously" a few times, in most runs eight times (one for each
bank, at address 0) at the first clock edge of the tile cache, about 2 us in.
The bank pin registers take their reset on the falling edge of the
synchronized core reset. When that signal starts at 0 in simulation it has no
falling edge, so these registers keep their random start values until their
gated clock first ticks, and the SRAM model sees those values on its pins
once. In silicon the reset is a level and the registers are cleared.
Gate-level simulation under sign-off gives every reset an edge at power-on.
The runs pass with the warning, but a start value that writes into a word the
run later reads without rewriting it would show as a mismatch; none has been
seen in the seeds run so far.

The four-state simulation does not show the warning: Icarus starts every
register at x and counts the reset's first change as an edge, and the kit
model takes an unknown chip select as no access. That bench therefore cannot
show a stray access at start-up; only the two-state runs can.
