Unit interfaces
===============

This page gives the signals between the units of ``remap``. Formats and
behaviour are in the specification. Every unit but the wrappers has the
inputs ``clk`` (``core_clk``), ``rst_n`` (the synchronized core reset) and
``scan_en``, and clocks its registers from its own ``clock_gate``.
A single-cycle strobe is called a pulse. Multi-field buses pack field ``n``
at bits ``[W*n + W-1 : W*n]``.

Top level
---------

.. code-block:: verilog

   module remap #(parameter DECODE_SAMPLES = 2) (
     input         core_clk,      input         core_rst_n,
     input         video_clk,     input         video_rst_n,
     input         scan_en,       input         test_mode,
     input  [8:0]  scan_in,       output [8:0]  scan_out,
     output        m_axi_arvalid, input         m_axi_arready,
     output [31:0] m_axi_araddr,  output [7:0]  m_axi_arlen,
     input         m_axi_rvalid,  output        m_axi_rready,
     input  [63:0] m_axi_rdata,   input  [1:0]  m_axi_rresp,  input m_axi_rlast,
     input         cmd_valid,     output        cmd_ready,    input [31:0] cmd_data,
     output        cmd_done,      output        cmd_error,
     output        out_valid,     input         out_ready,
     output [63:0] out_data,      output        out_last,     output out_first);

``scan_out`` is tied low and ``scan_in`` is unread in the RTL. The flow
stitches the chains. Every output is driven by a register. Data inputs go to
a register of their own near the pin. The handshake inputs ``out_ready``,
``m_axi_arready``, ``cmd_valid`` and ``m_axi_rvalid`` also reach a few gates
(next valid, pointer increment, clock-gate enables) in the same cycle,
because a valid/ready sender must act on ready in the cycle it sees it.

Plane configuration (``u_command_parser``)
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``plane_start``
     - 1
     - pulse when a valid descriptor's last word is taken; the ``cfg_`` values are valid from this cycle until the plane ends
   * - ``plane_active``
     - 1
     - from ``plane_start`` until the plane is done or its drain is complete
   * - ``plane_abort``
     - 1
     - from the cycle after an error until the drain is complete; every unit stops requesting and discards data
   * - ``cfg_out_width``, ``cfg_out_height``
     - 12, 11
     - output plane size in samples
   * - ``cfg_src_width``, ``cfg_src_height``
     - 12, 11
     - source plane size in samples
   * - ``cfg_list_address``, ``cfg_list_beats``
     - 32, 24
     - list byte address and length in beats
   * - ``cfg_camera_base``
     - 4 x 32
     - byte address of each camera's tiles
   * - ``cfg_lookahead``
     - 4
     - 1 to 8
   * - ``coeff_write``, ``coeff_phase``, ``coeff_data``
     - 1, 5, 32
     - one phase of the coefficient table (tap 0 in bits 7:0)

The parser takes ``error_axi``, ``error_list``, ``error_tile`` and
``error_block`` (pulses), ``plane_done`` (pulse), ``fifo_write_run`` (level)
and ``drain_idle`` (level, the AND of ``axi_idle``, ``decoder_idle``,
``prefetch_idle`` and ``pipeline_idle``).

List path
---------

.. code-block:: verilog

   // u_list_walker -> u_axi_reader
   list_request_valid, list_request_ready, list_request_address[31:0], list_request_beats[2:0]  // 1 to 4
   // u_axi_reader -> u_list_walker: list beats in order
   list_beat_valid, list_beat_data[63:0]
   // u_list_walker -> u_list_buffer (port 0)
   list_write_enable, list_write_address[7:0], list_write_data[63:0]
   // u_prefetcher -> u_list_buffer (port 1); data 3 clocks after the request cycle
   list_read_enable, list_read_address[7:0], list_read_data[63:0]
   // ring occupancy, counted since plane_start, modulo 512
   list_write_count[8:0]   // u_list_walker: beats written
   list_read_count[8:0]    // u_prefetcher: beats consumed and free again

``sram_list`` has ports ``clk``, ``rst_n``, ``write_enable``, ``write_address[7:0]``,
``write_data[63:0]``, ``read_enable``, ``read_address[7:0]`` and
``read_data[63:0]``. It registers the write inputs and the read address next
to the macros' pins, and captures read data next to the data pins. Its chip
selects and read flag take the core reset, so no macro access starts during
reset. A read
request in cycle ``t`` gives ``read_data`` in cycle ``t + 3``. The low word
goes to ``u_sram_low`` and the high word to ``u_sram_high``.

Tile path
---------

.. code-block:: verilog

   // u_prefetcher -> u_axi_reader
   tile_request_valid, tile_request_ready, tile_request_slot[4:0],
   tile_request_address[31:0], tile_request_beats[6:0]
   // u_axi_reader -> u_tile_decoder: one header for each accepted request, in order
   tile_header_valid, tile_header_ready, tile_header_slot[4:0], tile_header_beats[6:0]
   // u_axi_reader -> u_tile_decoder: tile beats in order
   tile_beat_valid, tile_beat_ready, tile_beat_data[63:0]
   // u_tile_decoder -> u_tile_cache: two write lanes, lane 1 used only at DECODE_SAMPLES = 8
   cache_write_valid[1:0], cache_write_bank[5:0], cache_write_address[17:0], cache_write_data[63:0]
   cache_write_done, cache_write_slot[4:0]   // in the cycle of the tile's last write
   // u_tile_cache -> u_slot_table: the last write has reached the macro
   tile_done_valid, tile_done_slot[4:0]

Status: ``error_axi`` and ``axi_idle`` (no burst outstanding or pending) from
``u_axi_reader``; ``error_tile`` and ``decoder_idle`` from ``u_tile_decoder``.

Block path
----------

.. code-block:: verilog

   // u_prefetcher -> u_bank_address: head of the block queue, valid only when
   // every slot of the block is ready
   block_valid, block_ready,
   block_corners[127:0],      // x00 y00 x10 y10 x01 y01 x11 y11, 16 bits each from bit 0
   block_tile_x0[5:0], block_tile_y0[5:0],
   block_slot_map[79:0],      // 16 x 5 bits, index (ty - ty0) * 4 + (tx - tx0)
   block_map_valid[15:0],
   block_rows[4:0],           // 16, or 8 in a short last block row
   block_last                 // last block of the plane
   // u_bank_address -> u_slot_table: after the block's last read address
   release_valid, release_mask[31:0]

The lookup and update signals between ``u_prefetcher`` and ``u_slot_table``
are listed in the slot protocol description, section Prefetcher and slot
table interface. ``tile_done_*`` and ``release_*`` enter ``u_slot_table``.

Status: ``error_list`` and ``prefetch_idle`` from ``u_prefetcher``;
``error_block`` and ``pipeline_idle`` from ``u_bank_address``.

Position walk (``u_coord_interp``)
----------------------------------

``u_coord_interp`` walks the positions of one block at a time in raster order
and hands each one to ``u_bank_address`` with its integer position and phase.
``u_bank_address`` loads the blocks from the head of the block queue and
stalls the walk.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``block_load``
     - 1
     - in
     - pulse that takes ``block_corners``, ``block_rows`` and ``block_last`` as the waiting block
   * - ``block_corners``, ``block_rows``, ``block_last``
     - 128, 5, 1
     - in
     - the block queue's head, as in Block path; ``block_rows`` is 16 or 8
   * - ``walk_advance``
     - 1
     - in
     - level; every stage of the unit moves on in a cycle in which it is 1 and holds while it is 0
   * - ``walk_flush``
     - 1
     - in
     - level; discards the waiting block and every position in the unit
   * - ``walk_busy``
     - 1
     - out
     - a block waits or a position of a loaded block has not been taken yet
   * - ``position_valid``
     - 1
     - out
     - the position outputs hold a position
   * - ``position_ix``, ``position_px``
     - 11, 5
     - out
     - ``X >> 5`` and ``X & 31`` of the specification, section Coordinates and interpolation
   * - ``position_iy``, ``position_py``
     - 11, 5
     - out
     - ``Y >> 5`` and ``Y & 31``
   * - ``position_lane``
     - 3
     - out
     - ``i mod 8``, the sample's place in its beat
   * - ``position_block_first``
     - 1
     - out
     - position ``(0, 0)`` of the block
   * - ``position_block_end``
     - 1
     - out
     - position ``(31, rows - 1)``, the block's last
   * - ``position_plane_end``
     - 1
     - out
     - the last position of a block loaded with ``block_last``

In ``remap``, ``walk_advance`` is ``!t_valid || issue`` of the address stage
and ``walk_flush`` is the plane stop of ``u_bank_address``. Neither depends on
this unit's outputs in the same cycle. A position is taken in every cycle in
which ``position_valid`` and ``walk_advance`` are both 1 and ``walk_flush`` is
0. While ``walk_advance`` is 0, ``position_valid`` and every position output
hold.

The unit holds one waiting block. A second ``block_load`` before the waiting
block has started replaces it, so ``u_bank_address`` asserts ``block_load``
only while it has no loaded block whose position ``(0, 0)`` it has not yet
taken, and never while ``walk_flush`` is 1.

Inside the unit a position passes three stages, and each of them moves only in
a cycle in which ``walk_advance`` is 1:

.. list-table::
   :header-rows: 1

   * - Stage
     - Holds
   * - walk
     - column and row of the next position of the block being walked
   * - low stage
     - low nine bits of ``V + 256`` with their carry, the column and the three flags
   * - position register
     - the outputs, high sixteen bits of ``V + 256`` in each axis

The walk starts the waiting block in any cycle in which the walk is idle,
whether ``walk_advance`` is 0 or 1, and in the cycle in which it moves the
previous block's last position into the low stage. When the walk starts from
idle with ``walk_advance`` at 1, position ``(0, 0)`` enters the low stage in
that same cycle. When ``walk_advance`` is 0 in that cycle, the walk only
starts, and ``(0, 0)`` enters the low stage in the next cycle with
``walk_advance`` at 1. In both cases the previous block's positions still in
the low stage and the position register stay there and leave first, so no
position is lost or repeated.

The timing follows from these rules:

* A block loaded in cycle ``c`` into an empty unit, with ``walk_advance`` at 1,
  shows position ``(0, 0)`` in cycle ``c + 3``.
* While ``walk_advance`` is 1, one position is shown per cycle. A block that is
  waiting when the walk moves the previous block's last position follows it
  with no gap, so the next block, loaded once the current block's ``(0, 0)``
  is taken, keeps the rate at one position per clock.
* ``walk_busy`` is 1 from the clock edge that takes ``block_load`` to the edge
  that takes the last position of the last loaded block. It is part of
  ``pipeline_idle``.

``walk_flush`` takes priority over ``block_load`` and ``walk_advance``. At the
edge that ends a cycle with ``walk_flush`` at 1, the waiting block and every
position in the unit are discarded, and ``position_valid`` and ``walk_busy``
are 0 after it. No position of a discarded block is shown later.

While ``rst_n`` is 0, the waiting block, the walk and both stages are cleared,
so ``position_valid`` and ``walk_busy`` are 0. The position values, the flags,
the corners and the row registers have no reset and are unknown until the
first position arrives. The unit's clock gate is enabled by ``block_load`` or
``walk_busy``, so the unit's clock stops once it is empty.

The specification gives the values, the raster order and the rate of one
position per clock, but not the unit's load and stall rules, which are
described here from the RTL and from ``remap``. No difference between the RTL
and the specification is known. The unit computes ``V + 256`` in two parts,
the low nine bits in the low stage and the high sixteen bits with the carry in
the position register, from ``L + 8`` and ``R - L`` stepped once per row. The
last row is ``block_rows[3:0] - 1``, so 16 and 8 walk 16 and 8 rows. Other
values do not occur. For them the unit walks ``block_rows mod 16`` rows, or
16 rows when that is 0.

The unit testbench in ``tb/interp`` (``make unit-interp``) checks these rules
at the ports, and checks every position against the specification's formula
for the corners of its runs.

Read pipeline
-------------

.. code-block:: verilog

   // u_bank_address -> u_tile_cache, registered at the centre; each sram_bank
   // registers them again next to its pins (edge 0)
   bank_read_enable[7:0], bank_read_address[71:0]
   // u_tile_cache -> row filters, captured at edge 2
   bank_read_data[255:0]
   // u_output_packer -> u_output_fifo
   fifo_write, fifo_write_data[65:0]    // {first, last, data[63:0]}
   plane_done                           // pulse with the FIFO write of the plane's last beat
   // u_output_fifo -> u_bank_address
   fifo_level[4:0]                      // beats in the FIFO as the write side sees them
   fifo_write_run                       // write side running (video side out of reset)

``sram_bank`` has ports ``clk``, ``write_enable``, ``write_address[8:0]``,
``write_data[31:0]``, ``read_enable``, ``read_address[8:0]`` and
``read_data[31:0]``.

Wrappers
--------

.. code-block:: verilog

   module clock_gate (input clk, input enable, input scan_en, output gated_clk);
   // sky130_fd_sc_hd__sdlclkp_2 u_cell (.CLK(clk), .GATE(enable), .SCE(scan_en), .GCLK(gated_clk))

   module sync_cell #(parameter WIDTH = 1, parameter STAGES = 2)
     (input clk, input rst_n, input [WIDTH-1:0] d, output [WIDTH-1:0] q);
   // STAGES flip-flops per bit, cleared asynchronously by rst_n

``output_fifo`` has ports ``core_clk``, ``core_rst_n``, ``video_clk``,
``video_rst_n`` (both synchronized), ``scan_en``, the write-side signals above
and the ``out_`` ports.
