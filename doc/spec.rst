Remap engine specification
==========================

The remap engine (``remap``) builds a 1280x720 top or side view from four
1280x800 cameras, one 8-bit plane of a 4:2:0 frame at a time. Memory holds
each camera plane as compressed 32x16 tiles and, for each output plane, a list
written by an offline tool. The output plane is cut into 32x16 blocks. For each
block the list holds a record with the block's four corner coordinates in the
source plane and the tiles that the block reads. The engine fetches records
and tiles over AXI, decodes tiles into an SRAM cache, walks every output
position of a block, filters a 4x4 source neighbourhood with a separable
bicubic filter and sends eight samples per beat to the display composer.

The engine runs on the core clock (``core_clk``, 12.0 ns). The output FIFO's
read side and the output port run on the video clock (``video_clk``,
13.47 ns), which is asynchronous to it.

Throughput is one output sample per core clock while the tiles that a block
needs are resident. A block of 512 samples then takes 512 clocks, and the
bound is 528, twice the rate that a 1280x720 luma plane at 30 frame/s needs.
The bound holds from lookahead 2.

.. contents::
   :local:

Planes and blocks
-----------------

A plane is described by a frame descriptor (see `Command link`_). Its output
size is ``out_width`` x ``out_height`` samples and its source size is
``src_width`` x ``src_height`` samples. A luma plane is 1280x720 from
1280x800, a chroma plane 640x360 from 640x400.

The output plane has ``BW = out_width / 32`` block columns and
``BH = ceil(out_height / 16)`` block rows, and ``BW * BH`` blocks. Blocks are
produced in raster order, block row 0 first. Inside a block, positions are
walked in raster order: row ``j`` from 0, column ``i`` from 0 to 31. Every
block has 16 rows except those of the last block row when ``out_height`` is
not a multiple of 16. These have ``out_height - 16 * (BH - 1)`` rows, which
is 8 for a chroma plane (256 positions, 32 beats).

Every block samples exactly one camera, named in its record. The source
plane of camera ``c`` is ``src_width / 32`` tiles wide and ``src_height / 16``
tiles tall. Tile ``(tx, ty)`` holds samples ``x = 32 tx .. 32 tx + 31`` and
``y = 16 ty .. 16 ty + 15``.

Coordinates and interpolation
-----------------------------

Corner coordinates are unsigned Q11.5 numbers (16 bits, five fraction bits)
in source samples. A block record gives four corners, each an ``(x, y)``
pair: ``P00`` maps output position ``(0, 0)`` of the block, ``P10`` position
``(32, 0)``, ``P01`` position ``(0, 16)`` and ``P11`` position ``(32, 16)``.
Positions ``(32, *)`` and ``(*, 16)`` lie on the next blocks, so neighbouring
blocks that share corner values join without a seam. The weights stay in
32ths and 16ths also in an 8-row block.

For output position ``(i, j)`` of a block, with ``i = 0 .. 31`` and
``j = 0 .. rows - 1``, the x coordinate is computed exactly as::

    L = (16 - j) * x00 + j * x01
    R = (16 - j) * x10 + j * x11
    V = 32 * L + i * (R - L)
    X = (V + 256) >> 9

``V`` is ``(32 - i)(16 - j) x00 + i (16 - j) x10 + (32 - i) j x01 + i j x11``
and is never negative. ``X`` is the position in Q11.5, rounded to nearest with
ties upward. The integer position is ``ix = X >> 5`` and the phase is
``px = X & 31``. The y coordinate ``Y``, ``iy`` and ``py`` follow in the same
way from the y corners. ``V`` needs 25 bits. The interpolator may compute
``V`` by adding ``R - L`` once per position, which gives the same integers.

Filter
------

The filter reads a 4x4 neighbourhood. The tap positions are::

    xk = clamp(ix - 1 + k, 0, src_width - 1)     k = 0 .. 3
    ym = clamp(iy - 1 + m, 0, src_height - 1)    m = 0 .. 3

so taps outside the source plane take the nearest edge sample. ``S(x, y)`` is
the source sample of the block's camera.

The coefficient table holds 32 phases of four signed 8-bit taps. The taps of
one phase normally add up to 64 (six fraction bits). The same table serves x
and y. ``c[p][k]`` is tap ``k`` of phase ``p``. The filter computes::

    h[m] = (sum over k of c[px][k] * S(xk, ym) + 8) >>> 4      signed, 14 bits
    v    = sum over m of c[py][m] * h[m]                       signed, 23 bits
    out  = clamp((v + 128) >>> 8, 0, 255)

``>>>`` is an arithmetic shift (rounding toward minus infinity after the
offset is added). No intermediate value overflows for any input: ``|h| <=
8160`` and ``|v| <= 4,177,920``. A flat source of 128 with taps that add up to
64 gives 128.

Output beats
------------

Eight consecutive samples of one block row form a 64-bit beat, the first
sample in bits 7:0 and the eighth in bits 63:56. A 16-row block is 64 beats
and an 8-row block 32 beats. ``out_last`` is 1 on the last beat of every
block. ``out_first`` is 1 on the first beat of every plane. A composer that
sees ``out_first`` while a plane is unfinished discards that plane and starts
at block 0 of the new one.

Tile format
-----------

A compressed tile holds the 32 sub-blocks of 4x4 samples of one 32x16 tile in
raster order: sub-block ``(sx, sy)`` covers samples ``x = 4 sx .. 4 sx + 3`` and
``y = 4 sy .. 4 sy + 3`` of the tile, and sub-block ``sx + 8 sy`` is the
``sx + 8 sy``-th in the stream. Each sub-block is::

    base      8 bits
    width     4 bits, 0 to 8
    residual  16 fields of width bits, raster order inside the sub-block

and every sample is ``(base + residual) mod 256``. An encoder normally takes
the sub-block's minimum as the base and the bits of (maximum - minimum) as the
width. A sub-block takes ``12 + 16 width`` bits, so a tile takes 384 to 4,480
bits.

Fields are packed without gaps, least significant bit first, into 64-bit
beats: bit ``n`` of the stream is bit ``n mod 64`` of beat ``n / 64``, and a
field's least significant bit comes first. A tile starts on an 8-byte
boundary. Its length in beats is ``ceil(bits / 64)``, 6 to 70, and bits after
the last sub-block are ignored.

A tile with a width above 8, or whose stream needs more or fewer beats than
its record states, is a decoding error.

List record format
------------------

The list of a plane is a sequence of records, one for each block in raster
order, packed without gaps from the descriptor's list address. Its total
length in beats is given in the descriptor. A record is ``3 + n`` beats for
``n`` tiles, 1 to 16.

.. list-table:: Record beats
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 4:0
     - ``tile_count`` n, 1 to 16
   * - 0
     - 6:5
     - ``camera``
   * - 0
     - 21:16
     - ``block_x``, must equal the block's column
   * - 0
     - 27:22
     - ``block_y``, must equal the block's row
   * - 1
     - 15:0, 31:16, 47:32, 63:48
     - ``x00``, ``y00``, ``x10``, ``y10``
   * - 2
     - 15:0, 31:16, 47:32, 63:48
     - ``x01``, ``y01``, ``x11``, ``y11``
   * - 3 to 2 + n
     - 5:0
     - tile ``tx``
   * -
     - 11:6
     - tile ``ty``
   * -
     - 12
     - ``fetch``: 1 starts a residency of the tile, 0 uses the resident copy
   * -
     - 20:13
     - ``uses``: blocks of this residency that use the tile, 1 to 255 (read only with ``fetch``)
   * -
     - 27:21
     - ``beats``: length of the compressed tile, 6 to 70 (read only with ``fetch``)
   * -
     - 63:32
     - ``offset``: byte offset of the compressed tile from the camera's base, 8-byte aligned (read only with ``fetch``)

Other bits are reserved and ignored. A record lists every tile that any tap of
its block reads, each once, and all within a window of 4x4 tiles whose
origin is the smallest listed ``tx`` and the smallest listed ``ty``. It may
also list tiles of that window that no tap reads. The tile of a record entry
``e`` lies at map index ``(ty - ty0) * 4 + (tx - tx0)``.

Tile residencies
^^^^^^^^^^^^^^^^

A tile may be fetched more than once in a plane. Each fetch starts a
residency, which serves the ``uses`` blocks that follow, the fetching block
included. The offline tool places each residency so that, for every block N,
the residencies that are first used at or before block N+1 and last used at
or after block N number 32 or fewer. This holds for any map, since a block
needs at most 16 tiles. An ordinary full-width view at scale 1 needs each
tile over two block rows, which is 80 blocks, so it is fetched again for
later block rows.

Tile cache
----------

Eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` banks hold 32 slots of one tile
each. A 32-bit word holds four horizontally adjacent samples, the leftmost in
bits 7:0. For sample ``(x, y)`` of a tile in slot ``s``, with row ``r = y mod
16`` and word ``w = (x mod 32) / 4``::

    bank    = {r[1:0], w[0]}               bank 0 to 7
    address = {s[4:0], r[3:2], w[2:1]}     9 bits

A 4x4 footprint covers four consecutive rows and at most two consecutive
words, so it reads each bank at most once, also across tile edges. Each bank
takes its slot from its own row and word.

A bank is enabled in a read cycle only when a tap reads it: bank row ``r`` is
enabled when some ``ym`` equals ``r`` modulo 4, and parity ``p`` when some
``xk / 4`` has parity ``p``. When the footprint lies in one word (for example
``ix - 1`` a multiple of 4, or a clamped footprint at the plane's left edge),
the banks of the other parity are not enabled, so no bank reads a tile that
the record does not list.

Port 0 of every bank writes and port 1 reads. A slot is read only after the
last word of its tile has been written, and it is written again only after
the last read address of its last block has been issued. The same word is
therefore never written and read in one cycle. Port 0's write mask is tied
high because the decoder writes whole words.

Slot protocol
-------------

Each of the 32 slots has a state, a tag ``(camera, tx, ty)``, a use count of 8
bits and a queued count of 4 bits.

.. list-table:: Slot states
   :header-rows: 1

   * - State
     - Meaning
   * - free
     - holds no residency; may be allocated
   * - loading
     - allocated; its tile is being fetched and decoded
   * - ready
     - its tile is complete in the banks

A slot in state ready with use count 0 and queued count 0 is free again.

The prefetcher parses one record entry at a time, in order:

* An entry with ``fetch`` = 1 looks up its tag among slots with a use count
  above zero. A hit is an error. Otherwise it takes the lowest-numbered free
  slot, sets the tag, loads the use count with ``uses - 1``, sets the queued
  count to 1, sets the state to loading, and sends a tile request. ``uses`` =
  0 is an error.
* An entry with ``fetch`` = 0 looks up its tag among slots with a use count
  above zero. A miss is an error. A hit lowers the use count by one and
  raises the queued count by one.

A lookup sees every change made by earlier entries and by every release and
decode completion of earlier cycles. A release and a parse that meet on one
slot in one cycle both take effect. The block's slot mask and tile map are
complete when its last entry is parsed, and the block then joins the block
queue.

When the decoder has written the last word of a tile, its slot becomes ready.
A block at the head of the queue starts only when every slot in its mask is
ready. When the bank address generator has issued the last read address of
the block, every slot in its mask is released at once: its queued count falls
by one.

The prefetcher parses a new record only while fewer than ``lookahead`` blocks
are parsed and not yet released. A fetch entry that finds no free slot waits.
It is an error only when no block is open, because no slot can then become
free. A block is open from the parse of its last entry until its release
reaches the slot table, so the block being filtered counts. The count of open
blocks is sampled in the same clock as the lookup, so a release that lands in
the clock of a retried lookup is seen by it.

A release of a slot whose queued count is already 0 and a decode completion
for a slot that is not loading change nothing. When a plane starts, only the
slot states are cleared; the counts of a free slot are loaded when it is
allocated.

Every slot is cleared to free when a plane starts. When the last record of a
plane has been parsed, a slot with a use count above zero is an error, and
so is a list whose length is not the sum of its records' lengths.

Errors
------

.. list-table:: Errors during a plane
   :header-rows: 1

   * - Source
     - Condition
   * - AXI reader
     - ``m_axi_rresp`` not OKAY on any beat; ``m_axi_rlast`` not on exactly the last beat of a burst
   * - prefetcher
     - ``tile_count`` 0 or above 16; ``block_x`` or ``block_y`` not the expected block; a tile outside the source plane, outside the 4x4 window or listed twice; ``uses`` = 0; a fetch that hits; a use that misses; no free slot with an empty queue; uses left at the end of the plane; a list length that does not match its records
   * - tile decoder
     - a width above 8; a stream longer or shorter than ``beats``
   * - bank address generator
     - a tap in a tile that the block's record does not list
   * - output FIFO
     - ``video_rst_n`` asserted while the plane runs

An error stops the plane. No further beat of it is written to the output
FIFO, beats already in the FIFO are still delivered, and ``cmd_error`` is
set. The engine then drains: it requests nothing new, takes and discards every
outstanding AXI beat, and empties the decoder and the read pipeline. When the
drain is complete and the FIFO's write side runs, ``cmd_ready`` rises again
and the next plane starts cleanly, beginning with a beat that carries
``out_first``. Slots are cleared when that plane starts.

The drain lasts at least 16 clocks and ends when the AXI reader has nothing
outstanding, the decoder, prefetcher and read pipeline are idle and the FIFO's
write side runs. The tile cache's write path reports a tile's completion 3
clocks after the decoder's last write. A new plane needs at least the 5 words
of a descriptor after ``cmd_ready`` rises, so such a completion always reaches
the slot table before the next plane clears it.

Command link
------------

The command link carries 32-bit words with ``cmd_valid`` and ``cmd_ready``. A
word is taken in a cycle in which both are 1. A packet is a header word and
a payload whose length the type fixes.

.. list-table:: Packets
   :header-rows: 1

   * - Type (header 31:28)
     - Payload words
     - Content
   * - 1, frame descriptor
     - 4
     - word 1: ``out_width`` (15:0), ``out_height`` (31:16); word 2: ``src_width`` (15:0), ``src_height`` (31:16); word 3: list address; word 4: list length in beats (23:0)
   * - 2, coefficients
     - 32
     - word ``p + 1`` holds phase ``p``: tap 0 in 7:0 to tap 3 in 31:24, signed
   * - 3, camera bases
     - 4
     - word ``c + 1`` is the byte address of camera ``c``'s tiles, 8-byte aligned
   * - 4, lookahead
     - 0
     - header 3:0 is ``lookahead``, 1 to 8

Header bits 27:0 are reserved except for the lookahead. A header of another
type is a command error and is taken alone. A lookahead of 0 or above 8 is a
command error and leaves the setting unchanged. A base address whose bits 2:0
are not zero is a command error and leaves that base unchanged.

A frame descriptor is valid when ``out_width`` is a multiple of 32 from 32 to
2048, ``out_height`` a multiple of 8 from 8 to 1024, ``src_width`` a multiple
of 32 from 32 to 2048, ``src_height`` a multiple of 16 from 16 to 1024, the list
address is 8-byte aligned and the list length is at least 4. A valid
descriptor starts a plane once its last word is taken. An invalid one is a
command error and starts nothing.

``cmd_ready`` is 0 from the cycle after a descriptor's last word is taken
until the plane's last beat is written to the output FIFO, or until the drain
after an error is complete. Coefficients, bases and lookahead therefore never
change under a running plane. ``cmd_ready`` is also 0 while ``core_rst_n`` is
asserted and while the FIFO's write side is stopped by a video reset. The core
side sees a video reset up to three core clocks after ``video_rst_n`` falls,
so a word can still be taken in that time. A descriptor taken then starts a
plane that ends at once with an error.

An error in the same cycle as the write of a plane's last beat wins: the
whole plane has reached the FIFO, but ``cmd_error`` rises, ``cmd_done`` does
not, and ``cmd_ready`` waits for the drain.

``cmd_done`` and ``cmd_error`` are status levels. ``cmd_done`` rises in the
cycle after a plane's last beat is written to the FIFO. ``cmd_error`` rises
after a plane error or a command error. Both fall when the next frame
descriptor's last word is taken.

.. list-table:: Configuration after reset
   :header-rows: 1

   * - Setting
     - Value
   * - coefficients
     - all 0
   * - camera bases
     - all 0
   * - lookahead
     - 2

AXI read master
---------------

The engine reads memory through an AXI4 read master with 64-bit data and a
single ID. ARSIZE is always 8 bytes and ARBURST always INCR, so neither is a
port. A burst is at most 16 beats (``m_axi_arlen`` at most 15) and never
crosses a 4 KB boundary. Up to 4 bursts are outstanding, and data returns in
order.

The list walker reads the plane's list in order, in bursts of at most 4
beats, into a ring of 256 beats (the list buffer), and never reads past the
list's end. A record's beats are freed when its block leaves the block queue.
The prefetcher reads each tile in one or more bursts of at most 16 beats.
List and tile bursts are interleaved, so list traffic never holds the
decoder's data for more than 4 beats.

``m_axi_rready`` is a register. It falls only when the beats held in the
7-beat buffer in front of the decoder's input FIFO (4 beats), with those that
may still arrive before it takes effect, would fill that buffer, and it then
holds back list beats too. A burst ends by its own beat count.
``m_axi_rlast`` is compared with that count. A beat that arrives while no
burst has been committed is an error and is discarded; a burst counts from the
cycle it is committed to the AR pins, before the switch accepts it.

Read pipeline
-------------

A position takes exactly 9 clocks from its bank address register to the
output FIFO write of its beat: the beat holding samples ``8n .. 8n + 7`` of a
block row is written 9 clocks after the bank address register of sample
``8n + 7`` is loaded.

.. list-table:: Pipeline
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - bank read addresses registered next to each bank's address pins
   * - 1
     - addresses taken by the macros' input registers
   * - 2
     - read data captured next to each bank's data pins
   * - 3
     - four samples of each row selected
   * - 4
     - horizontal products
   * - 5
     - horizontal sums, registered at the column filter
   * - 6
     - vertical products
   * - 7
     - vertical sum, rounded and clamped
   * - 8
     - beat register
   * - 9
     - FIFO write

The address stage issues a position only when the output FIFO, as its write
side sees it, has room for every beat that positions already in flight will
write. No later stage ever stalls.

Output FIFO
-----------

The output FIFO holds 16 beats of 66 bits (data, ``out_last``,
``out_first``). The core side writes and the video side reads. Pointers cross
in Gray code through synchronizers. The FIFO words are stable while the read
side may read them, because a word is written only while the read side's
pointer, as the write side sees it, shows the word free.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Domain
   * - ``core_clk``
     - 12.0 ns
     - 40 ns
     - everything except the FIFO's read side
   * - ``video_clk``
     - 13.47 ns
     - 40 ns
     - FIFO read side and output port

Each reset is active low and asserts asynchronously in its own domain. Its
release passes through a two-stage synchronizer of that domain. Each domain
learns of the other domain's reset through a synchronizer and acts on it
synchronously, so neither reset changes a register of the other domain
between its clock edges.

``core_rst_n`` resets every core-domain register, and with it the AXI port of
the fabric switch and the source of the command link, which share this
reset. While it is asserted, ``m_axi_arvalid``, ``m_axi_rready`` and
``cmd_ready`` are 0. Any plane in progress is lost. The video side sees the
reset within three video clocks. It completes a beat that it already offers
(``out_valid`` stays 1 until ``out_ready``), offers no further beat, and
clears its read pointer and its copy of the write pointer. After the core
side is released, the video side resumes when it sees the core side running
again.

``video_rst_n`` resets every video-domain register and the composer. While it
is asserted, ``out_valid`` is 0. The core side sees the reset within three
core clocks. A running plane then stops as after an error (``cmd_error`` is
set), and the write side clears its write pointer and its copy of the read
pointer and writes nothing until it sees the video side released. A
plane that starts later begins with ``out_first``.

Each side's write or read pointer synchronizer has three stages and the flag
that reports the other side's reset has two. A pointer that the other
domain's reset clears is therefore never used: the flag arrives no later than
the pointer change.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum
     - Set by
   * - ``core_rst_n``
     - 81 ns
     - the video side must see it (three video clocks) and clear its pointers (one more) before the core side is released; six video periods
   * - ``video_rst_n``
     - 81 ns
     - the core side must see it (three core clocks) and clear its pointers (one more); six video periods cover this and the composer

At power-up both resets are asserted together for at least 81 ns while both
clocks run.

Test mode
---------

In mode ``shift``, ``scan_en`` and ``test_mode`` are 1 and both clocks run at
25 MHz from their own ports. Clock gates are forced on through their test
enable, and the reset synchronizers are bypassed so that the reset pins reach
the registers directly. ``core_rst_n`` and ``video_rst_n`` must therefore be
held at 1 throughout mode ``shift``, because a release there would take
registers out of reset at different clock edges. Nine scan chains run from
``scan_in[8:0]`` to ``scan_out[8:0]``: chains 0 to 7 on ``core_clk``,
balanced in length, and chain 8 on ``video_clk``. No chain ends on a synchronizer's first stage. In
mode ``func``, ``scan_en`` and ``test_mode`` are 0.

Units
-----

.. list-table:: Units
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_command_parser``
     - ``command_parser``
     - packets, configuration, plane control, status and drain
   * - ``u_axi_reader``
     - ``axi_reader``
     - AR and R channels, bursts, steering of R beats
   * - ``u_list_walker``
     - ``list_walker``
     - list bursts into the list buffer ring
   * - ``u_list_buffer``
     - ``sram_list``
     - two ``sky130_sram_1kbyte_1rw1r_32x256_8`` (``u_sram_low``, ``u_sram_high``)
   * - ``u_prefetcher``
     - ``prefetcher``
     - record parsing, tile requests, block queue
   * - ``u_slot_table``
     - ``slot_table``
     - 32 slot entries, lookup, allocation, counts
   * - ``u_tile_decoder``
     - ``tile_decoder``
     - input FIFO, sub-block decoding, cache writes
   * - ``u_tile_cache``
     - ``tile_cache``
     - write path and ``u_bank_0`` to ``u_bank_7`` (``sram_bank``, each with ``u_sram``)
   * - ``u_coord_interp``
     - ``coord_interp``
     - position walk
   * - ``u_bank_address``
     - ``bank_address``
     - taps, tile-to-slot map, bank addresses, issue credit, release
   * - ``u_coeff_table``
     - ``coeff_table``
     - 32 phases, one x and one y read per clock
   * - ``u_row_filter_0`` to ``u_row_filter_3``
     - ``row_filter``
     - sample selection and horizontal filter of one bank row
   * - ``u_column_filter``
     - ``column_filter``
     - row reorder, vertical filter, rounding and clamping
   * - ``u_output_packer``
     - ``output_packer``
     - beats, ``out_last``, ``out_first``, plane end
   * - ``u_output_fifo``
     - ``output_fifo``
     - asynchronous FIFO, both reset handshakes, output registers

Bank ``b`` of ``u_tile_cache`` holds bank row ``b / 2`` and parity ``b mod 2``.
Every unit has its own ``clock_gate`` (``sky130_fd_sc_hd__sdlclkp``), and
every synchronizer is a ``sync_cell``.

Planned size
------------

The decoder decodes ``DECODE_SAMPLES`` samples per clock, a synthesis
parameter of 2, 4 or 8. The design uses 2, its smallest value, at which a tile
decodes in 256 clocks. The block time is then within 528 clocks only while a
block brings in at most two new tiles. The sustained workload is built to that
bound and run at lookahead 4 with an AXI first-beat latency of 30 clocks, where
its worst block takes 513 clocks (testbench run ``workload``). At
``DECODE_SAMPLES`` 2, blocks that bring in two new tiles keep the bound from
lookahead 3, and at the reset value of 2 the workload's worst block takes 649
clocks (runs, Four new tiles a block). In testbench run ``two_new_tiles``,
whose blocks read tiles of the largest size, such blocks keep it up to an
AXI first-beat latency of 54 clocks with four outstanding bursts, and up to
24 with the B0 ECO's two; other tiles move these limits (runs, Two new tiles
a block). Blocks that bring in four new tiles take
1,535 clocks at worst and 1,017.4 on average at lookahead 4 and a latency of 16
clocks (testbench run ``four_new_tiles``), a miss that is listed as open. The
requirements estimate the block at about 36,000 standard cells, an estimate
that assumed 0.47 mm2 of cell area. At a decoder width of 2 the synthesized
netlist had 49,531 cells in 0.43 mm2 at the RTL freeze (runs, RTL freeze),
and has 49,101 with the block queue mended (runs, Mended sources), so the
cell area is below the estimate's and the cell count above it, because the sky130hd
mapping uses more and smaller cells. The planned size is therefore about
49,500 cells. The sign-off limits judge the size against a basis of 72,000
cells, twice the estimate, since synthesis settings alone move a count by
half.
