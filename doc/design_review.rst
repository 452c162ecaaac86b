Design review
=============

The plan was reviewed twice before design work, each time by reviewers who had
only the requirements and the plan. The table keeps every finding that held,
with its failing case, its severity, the change made and the test or run that
covers it. Bench runs are named as in the testbench description.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - 32 tiles live across blocks N-1 and N and one new tile for N: no slot ever frees and the plane hangs
     - serious
     - For every block N, residencies first used at or before N+1 and last used at or after N number at most 32. A fetch that finds no free slot waits, and is an error only when the block queue is empty and no block is being filtered.
     - Murphi models of the slot protocol; bench run ``slots`` (32 live residencies complete without an error, 33 end in an error without a hang)
   * - DR-2
     - 64-bit list beats written as two words hold the R channel, so a 16-tile block with 4 new tiles takes 536 clocks
     - serious
     - Each beat goes to both list macros in one clock; list bursts are at most 4 beats and interleave with tile bursts; the decoder has a 4-beat input FIFO.
     - bench run ``workload``, with at most two new tiles a block at lookahead 4 and AXI first-beat latency 30 (``FIGURE block_cycles``, 513); bench run ``four_new_tiles``, blocks of up to 6 tiles with four new tiles each at lookahead 4 and latency 16 (``make bench-four-new-tiles``), takes 1,535 clocks and is listed as open
   * - DR-3
     - Capture after the macro's falling-edge read puts the FIFO write on edge 10
     - serious
     - The macro's input register is a stage of its own and the horizontal sum is registered at the centre, so the FIFO write is on edge 9.
     - assertion in ``bank_address``, active in every bench run
   * - DR-4
     - A 640x360 plane walked in full blocks sends 640 beats for rows 360 to 367
     - serious
     - The descriptor carries the plane size; the last block row walks only its rows, with weights still in 32ths and 16ths.
     - bench run ``chroma``
   * - DR-5
     - At x0 = 380 the even banks read word 96 of tile 12, which the record does not list
     - minor
     - Banks of a parity that no tap uses are not enabled.
     - assertion in ``bank_address``; bench run ``edges``
   * - DR-6
     - A core reset alone with 64 R beats owed feeds old beats to the next list read
     - serious
     - ``core_rst_n`` is also the reset of the switch's AXI port and of the command link's source.
     - bench run ``core_reset``
   * - DR-7
     - A core reset alone clears the write pointer while the read side keeps its old copy, so stale beats are resent
     - serious
     - Each side learns of the other's reset through a synchronizer and clears its own pointer and its copy of the other's. A video reset alone stops the plane as an error does.
     - bench runs ``core_reset``, ``video_reset`` and ``both_resets``
   * - DR-8
     - A use count one too low frees a slot still needed; one too high pins a slot into the next plane
     - serious
     - Each slot has a use count and a queued count. A parse of a used-up tile, and any use left at the end of a plane, are errors. Slots are cleared when a plane starts.
     - bench run ``malformed``
   * - DR-9
     - A coefficient packet mid-plane mixes old and new taps (a flat 128 becomes 114)
     - moderate
     - ``cmd_ready`` stays 0 after a descriptor until the plane's last beat is written.
     - bench run ``config`` and the command-link checks of every run
   * - DR-10
     - No sky130_fd_sc_hd driver meets the SRAM address pins' 0.04 ns limit; a register 570 um away gives 0.33 ns
     - serious
     - One register for each pin group within about 10 um, a run-time view without the limit, the SDC's own limit on those pins, and port 0's write mask tied high.
     - slow-corner timing run (macro pin transitions); floorplan check of register distances
   * - DR-11
     - List buffer read data would be registered 335 to 621 um from the pins, over the pins' load limit
     - moderate
     - Read data of every macro is captured within 50 um of its pins and passed on in the next clock.
     - floorplan check of capture register distances
   * - DR-12
     - A decoder width picked by cell count alone could fall to 2 or 3 and miss the block time
     - moderate
     - The width takes 2, 4 or 8, and the throughput workload brings in at most ``DECODE_SAMPLES`` new tiles per block.
     - first synthesis cell count in the run table; bench run ``workload``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A scale-1 side view keeps all 40 tiles of a tile row live through a block row, so no list can keep to 32 slots if every tile is fetched once
     - serious
     - A tile may be fetched several times. Each record entry says whether it starts a residency (with its own use count) or uses the resident one, and lookups match only slots whose use count is above zero.
     - bench run ``residency``
   * - R2-2
     - Each reset cleared registers of the other domain asynchronously (``out_valid`` withdrawn inside the composer's setup window; the core's issue credit sampling a changing pointer)
     - serious
     - Each domain acts on the other's reset only through a synchronizer. A beat already offered completes. Pointer synchronizers have one stage more than the reset flag, so a pointer cleared by the other reset is never used.
     - bench runs ``core_reset``, ``video_reset`` and ``both_resets``
   * - R2-3
     - After an error or a video reset the plane's last beat is never written, so ``cmd_ready`` never returns; reopening at once would let old AXI beats land in the next plane
     - serious
     - After an error the engine drains: it discards every outstanding AXI beat and empties the decoder and the read pipeline, and ``cmd_ready`` returns once the drain is complete and the FIFO's write side runs.
     - bench runs ``malformed``, ``axi_error`` and ``video_reset``
   * - R2-4
     - After a plane is cut short, the composer takes the next plane's first beat as the next beat of the cut block
     - serious
     - The output port has ``out_first`` on the first beat of every plane, and a composer discards an unfinished plane when it sees it.
     - bench runs ``axi_error``, ``malformed`` and ``core_reset``
