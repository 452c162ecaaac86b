Remap engine interface
======================

``remap`` is seen from outside through three interfaces and the pins of its
south edge. The west edge is an AXI4 read master and the north edge a 32-bit
command link, both on ``core_clk``. The east edge is a 64-bit output stream on
``video_clk``. The engine has no CPU-addressable registers. Every setting
arrives as a command packet, and the only status is two levels on the command
link. Formats, arithmetic and error conditions are given in the specification.
This page gives what can be observed at the pins and the outcome wherever two
requests meet on one address or resource.

Cycle counts on this page number the rising edges of the named clock. A
transfer happens at an edge at which its valid and ready were both 1 just
before it. "Edge T + n" is the n-th rising edge after edge T, and a value
given "from edge T + n" is the register's value after that edge. After a
reset, edge 1 is the first rising edge after the reset pin rises.

Ports
-----

The reset column gives the value while the reset of the port's own domain is
asserted. "Pin register" says whether the port connects straight to a register
next to the pin (outputs are driven from one) or first passes through logic.
The budget is the external delay of the port group (see `Port budgets`_).

.. list-table:: Ports
   :header-rows: 1
   :widths: 16 5 5 9 8 7 20 30

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Budget
     - Pin register
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     -
     - clock tree
     - core clock, 12.0 ns (``func``) or 40 ns (``shift``)
   * - ``core_rst_n``
     - in
     - 1
     - none
     -
     - 1 period (``func``)
     - two-stage synchronizer with asynchronous clear
     - core reset, active low; also resets the switch's AXI port and the command source; held at 1 in ``shift``
   * - ``video_clk``
     - in
     - 1
     -
     -
     -
     - clock tree
     - video clock, 13.47 ns (``func``) or 40 ns (``shift``)
   * - ``video_rst_n``
     - in
     - 1
     - none
     -
     - 1 period (``func``)
     - two-stage synchronizer with asynchronous clear
     - video reset, active low; also resets the composer; held at 1 in ``shift``
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     -
     - half period
     - no, it is the test enable of every clock gate
     - 1 in ``shift``: forces every clock gate on and shifts the chains
   * - ``test_mode``
     - in
     - 1
     - ``core_clk``
     -
     - half period
     - no, it selects the reset bypass
     - 1 in ``shift``: the reset pins bypass their synchronizers
   * - ``scan_in[7:0]``, ``scan_in[8]``
     - in
     - 9
     - core, video
     -
     - half period
     - first register of each chain (stitched by the flow)
     - scan chain inputs; unread in the RTL
   * - ``scan_out[7:0]``, ``scan_out[8]``
     - out
     - 9
     - core, video
     - 0
     - half period
     - last register of each chain (stitched by the flow)
     - scan chain outputs; 0 in the RTL, meaningless in ``func``
   * - ``m_axi_arvalid``
     - out
     - 1
     - ``core_clk``
     - 0
     - 4.8 ns
     - yes
     - a read burst is offered
   * - ``m_axi_arready``
     - in
     - 1
     - ``core_clk``
     -
     - 4.8 ns
     - no, it selects the next value of ``m_axi_arvalid``, ``m_axi_araddr``, ``m_axi_arlen`` and of the burst waiting behind them
     - the switch accepts the burst
   * - ``m_axi_araddr``
     - out
     - 32
     - ``core_clk``
     - 0
     - 4.8 ns
     - yes
     - byte address of the burst, 8-byte aligned
   * - ``m_axi_arlen``
     - out
     - 8
     - ``core_clk``
     - 0
     - 4.8 ns
     - yes
     - beats minus 1, 0 to 15; bits 7:4 are always 0
   * - ``m_axi_rvalid``
     - in
     - 1
     - ``core_clk``
     -
     - 4.8 ns
     - yes, after an AND with ``m_axi_rready``; also enables the reader's clock gate
     - a read beat is offered
   * - ``m_axi_rready``
     - out
     - 1
     - ``core_clk``
     - 0
     - 4.8 ns
     - yes
     - the engine can take a read beat
   * - ``m_axi_rdata``
     - in
     - 64
     - ``core_clk``
     -
     - 4.8 ns
     - yes
     - read data
   * - ``m_axi_rresp``
     - in
     - 2
     - ``core_clk``
     -
     - 4.8 ns
     - yes
     - read response; anything but OKAY (0) is an error
   * - ``m_axi_rlast``
     - in
     - 1
     - ``core_clk``
     -
     - 4.8 ns
     - yes
     - last beat of a burst; checked against the engine's own count
   * - ``cmd_valid``
     - in
     - 1
     - ``core_clk``
     -
     - 6.6 ns
     - yes, after an AND with ``cmd_ready``; also enables the parser's clock gate
     - a command word is offered
   * - ``cmd_ready``
     - out
     - 1
     - ``core_clk``
     - 0
     - 6.6 ns
     - yes
     - the engine can take a command word
   * - ``cmd_data``
     - in
     - 32
     - ``core_clk``
     -
     - 6.6 ns
     - yes
     - command word
   * - ``cmd_done``
     - out
     - 1
     - ``core_clk``
     - 0
     - 6.6 ns
     - yes
     - level: the last plane's last beat has been written to the output FIFO
   * - ``cmd_error``
     - out
     - 1
     - ``core_clk``
     - 0
     - 6.6 ns
     - yes
     - level: a plane error or a command error since the last descriptor
   * - ``out_valid``
     - out
     - 1
     - ``video_clk``
     - 0
     - 6.0 ns
     - yes
     - a beat is offered
   * - ``out_ready``
     - in
     - 1
     - ``video_clk``
     -
     - 6.0 ns
     - no, it drives the read pointer increment, the next ``out_valid`` and the enables of two clock gates in the same cycle
     - the composer takes the beat
   * - ``out_data``
     - out
     - 64
     - ``video_clk``
     - 0
     - 6.0 ns
     - yes
     - eight samples, the first in bits 7:0
   * - ``out_last``
     - out
     - 1
     - ``video_clk``
     - 0
     - 6.0 ns
     - yes
     - last beat of a block
   * - ``out_first``
     - out
     - 1
     - ``video_clk``
     - 0
     - 6.0 ns
     - yes
     - first beat of a plane

Note that ``out_ready`` is not registered at the pin. Its 6.0 ns budget
leaves about 7.0 ns in ``func`` for the pointer increment and the clock gate
enable setup, and it acts on the beat in the same video cycle.

Port budgets
------------

The budgets are the input and output delays of the constraints, common to
both modes. They count from the mean arrival of the clock at the block's
registers, so a port register's own clock latency is not charged to the
outside. Hold is checked against an external delay of 0.

.. list-table:: External delays
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max, min)
     - Output delay (max, min)
     - Left inside in ``func`` (setup)
   * - ``m_axi_*``
     - ``core_clk``
     - 4.8 ns, 0
     - 4.8 ns, 0
     - 12.0 - 4.8 - 0.36 = 6.84 ns
   * - ``cmd_*``
     - ``core_clk``
     - 6.6 ns, 0
     - 6.6 ns, 0
     - 12.0 - 6.6 - 0.36 = 5.04 ns
   * - ``out_*``
     - ``video_clk``
     - 6.0 ns, 0
     - 6.0 ns, 0
     - 13.47 - 6.0 - 0.40 = 7.07 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - chain's clock
     - half the period, 0
     - half the period, 0
     - half the period less uncertainty
   * - ``core_rst_n``, ``video_rst_n``
     - none
     - at most one core period to every register they reach, no hold check
     -
     -

AXI read master
---------------

The master has one ID and no ID, size or burst ports. Every burst is INCR with
8-byte beats, starts on an 8-byte boundary, has at most 16 beats and never
crosses a 4 KB boundary.

* **Address channel.** ``m_axi_arvalid`` is a register. Once it is 1 it stays
  1, with ``m_axi_araddr`` and ``m_axi_arlen`` unchanged, until an edge at
  which ``m_axi_arready`` is 1. The next burst may be offered from that same
  edge, so bursts can be accepted on consecutive edges. Neither an error nor
  its drain withdraws an offered burst. Only ``core_rst_n`` clears
  ``m_axi_arvalid``, and the switch's port is reset with it.
* **Outstanding bursts.** At most 4 bursts are accepted and not yet complete.
  The engine counts a burst from the moment it is committed, before it reaches
  the address pins, so the limit also holds the bursts that wait on
  ``m_axi_arready``.
* **Order.** Data returns in order. List bursts (1 to 4 beats) read the
  plane's list from its start to its exact end. Tile bursts (up to 16 beats)
  read each tile from its offset, and a tile longer than 16 beats or crossing
  4 KB is split. Tiles are read in the order of their fetch entries, and one
  tile's bursts follow each other among the tile bursts. When both kinds
  wait, list and tile bursts alternate. The first list burst is offered 5
  clocks after the descriptor's last word is taken, and ``m_axi_arvalid``
  stays 0 between planes.
* **Read channel.** ``m_axi_rready`` is a register and does not depend on
  ``m_axi_rvalid``. It depends only on the fill of the reader's 7-beat
  buffer, so it can be 0 while no burst is outstanding. It falls only when
  tile beats back up behind a full decoder input FIFO, and it then holds back
  list beats too. During a drain it is 1.
* **Burst end.** A burst ends after ``m_axi_arlen + 1`` beats by the engine's
  own count. ``m_axi_rlast`` must be 1 on exactly that beat.
* **Errors.** During a plane, a beat with ``m_axi_rresp`` not 0, a wrong
  ``m_axi_rlast``, or a beat that arrives while the engine has no burst
  committed is an error (see the specification, section Errors). The beat is
  discarded. ``cmd_error`` rises at edge A + 2 for a beat taken at edge A.
  Outside a plane and during a drain such beats are taken and discarded
  without an error.
* **Drain.** After an error, a burst committed but not yet offered is dropped.
  A burst already offered stays offered until accepted, and every beat owed is
  taken and discarded before ``cmd_ready`` returns. A switch that never
  accepts an offered burst therefore holds the drain.

Command link
------------

Words
^^^^^

A word is taken at every edge at which ``cmd_valid`` and ``cmd_ready`` are
both 1. ``cmd_ready`` does not depend on ``cmd_valid``, and the engine makes
no demand on a word that is not taken. While ``cmd_ready`` stays 1 the link takes
one word per clock, and configuration packets stream without a gap.

Packets
^^^^^^^

A packet is framed by count only. The header's bits 31:28 give the type, and
the type fixes the payload length. Words may be spaced by any number of idle
cycles, and there is no time-out. The field layout is in the specification,
section Command link.

.. list-table:: Packet outcomes
   :header-rows: 1
   :widths: 22 10 68

   * - Type
     - Words
     - Outcome
   * - 1, frame descriptor
     - 5
     - A valid descriptor starts a plane when its last word is taken. An invalid one is a command error and starts nothing.
   * - 2, coefficients
     - 33
     - Each payload word writes its phase when it is taken.
   * - 3, camera bases
     - 5
     - Each payload word writes its camera's base. A word whose bits 2:0 are not 0 is a command error and leaves that base unchanged. The other words of the packet still take effect.
   * - 4, lookahead
     - 1
     - Header bits 3:0 set ``lookahead``. A value of 0 or above 8 is a command error and leaves it unchanged.
   * - 0, 5 to 15
     - 1
     - A command error. The word is taken alone, and the next word is a header.

``cmd_ready``
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Condition
     - ``cmd_ready``
   * - ``core_rst_n`` asserted, and up to edge 5 after its release
     - 0
   * - The FIFO's write side is stopped by a video reset (see `Resets`_)
     - 0, from edge 3 after ``video_rst_n`` falls until the core side sees the video side again
   * - A descriptor's last word was taken at edge T
     - 0 from edge T
   * - The descriptor was invalid
     - 1 again from edge T + 1
   * - The descriptor was valid
     - 0 until the plane's last beat is written to the output FIFO, or until the drain after an error is complete; 1 from the edge that writes that beat or ends the drain
   * - Otherwise
     - 1

A drain lasts at least 16 clocks, so ``cmd_ready`` rises no earlier than 16
clocks after ``cmd_error``.

Status levels
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Level
     - Rises
     - Falls
   * - ``cmd_done``
     - at the edge that writes a plane's last beat to the output FIFO, together with ``cmd_ready``
     - at the edge that takes the last word of the next descriptor, valid or not; and at ``core_rst_n``
   * - ``cmd_error``
     - at edge T + 1 after the edge T that takes a bad header or base word, or an invalid descriptor's last word; at the edge after a unit reports a plane error, which is edge A + 2 for a bad read beat taken at edge A
     - at the edge that takes the last word of the next descriptor, valid or not; and at ``core_rst_n``

``cmd_done`` means that the last beat is in the FIFO, not that the composer
has taken it. Up to 16 beats may still be in the FIFO, and they are lost if
``video_rst_n`` falls before they leave. Both levels can be 1 at once, when a
bad packet follows a finished plane. When an invalid descriptor is taken while
``cmd_error`` is 1, ``cmd_error`` is 0 for exactly one cycle (from edge T to
edge T + 1) and then 1 again.

Output stream
-------------

A beat is taken at every ``video_clk`` edge at which ``out_valid`` and
``out_ready`` are both 1. ``out_valid`` is a register. Once it is 1 it stays 1,
and ``out_data``, ``out_last`` and ``out_first`` hold their values, until the
beat is taken. Only ``video_rst_n`` clears an offered beat. A new beat can
follow at the next edge, so the stream carries at most one beat per video
clock. ``out_ready`` may be 1 at any time. While ``out_valid`` is 0 the data
outputs keep the last beat and carry no meaning.

A beat holds eight samples of one block row, the first in bits 7:0. A 16-row
block is 64 beats and an 8-row block 32 beats, and ``out_last`` is 1 on its
last beat. ``out_first`` is 1 on the first beat of every plane, also after an
error or a reset. A plane has no end marker of its own: it ends with the
``out_last`` of its last block. A plane cut short by an error or a reset is
followed directly by the next plane's ``out_first`` beat, and the composer
discards the unfinished plane (see the specification, section Output beats).

Configuration
-------------

Every setting is written by a command packet and can change only between
planes, because ``cmd_ready`` is 0 while a plane runs. None can be read back.
A core reset restores every reset value. A video reset changes none.

.. list-table:: Settings
   :header-rows: 1
   :widths: 20 18 10 52

   * - Setting
     - Width
     - Reset
     - Written by
   * - coefficients ``c[p][k]``
     - 32 phases x 4 taps x 8 bits, signed
     - 0
     - type 2, payload word ``p + 1``, tap ``k`` in bits ``8k + 7 : 8k``
   * - camera base ``c``
     - 4 x 32 bits
     - 0
     - type 3, payload word ``c + 1``, only when bits 2:0 are 0
   * - ``lookahead``
     - 4 bits, 1 to 8
     - 2
     - type 4, header bits 3:0, only when 1 to 8

With the reset coefficients every output sample is 0.

The frame descriptor loads the plane registers below. They are used from the
plane's start until its end, and a descriptor is taken only between planes.
The fields of an invalid descriptor start nothing.

.. list-table:: Plane registers
   :header-rows: 1
   :widths: 22 10 10 58

   * - Register
     - Width
     - Reset
     - Written by
   * - ``out_width``, ``out_height``
     - 12, 11
     - 0
     - descriptor word 1, bits 15:0 and 31:16
   * - ``src_width``, ``src_height``
     - 12, 11
     - 0
     - descriptor word 2, bits 15:0 and 31:16
   * - list address
     - 32
     - 0
     - descriptor word 3, byte address, 8-byte aligned
   * - list length
     - 24
     - 0
     - descriptor word 4, bits 23:0, in beats

Collisions
----------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Requests that meet
     - Outcome
     - Rule
   * - A bank word written and read in one cycle
     - Never happens.
     - A slot is read only after its completion, which follows its last write to the macro, and a block starts at least 3 clocks after that. It is written again only after an allocation that follows the release of its last reader. The release is sent with the last read address at the bank pins, and a new write needs a lookup, an update, a tile request and an AXI read first.
   * - A lookup and an allocation of one slot
     - The lookup sees the allocation. Two fetches never get one slot.
     - An entry takes two clocks, lookup then update, and the next entry's lookup follows the update. A lookup sees every update of earlier entries and every release and completion of earlier clocks.
   * - A release in the clock of a fetch's lookup
     - The lookup does not see the release. The block still counts as open, and the fetch retries two clocks later and finds the slot free.
     - The open-block count is sampled with the lookup results, so no false no-free-slot error is raised.
   * - A release and a parse of one slot in one cycle
     - Both take effect. The use count falls by one and the queued count is unchanged.
     - The specification, section Slot protocol.
   * - A decode completion and a block start on one slot
     - Cannot meet. A block that needs the slot starts 3 clocks after the completion at the earliest.
     - A block starts only when every slot of its mask has been ready for two clocks. A completion for a slot that is not loading (a late one after a drain) is ignored.
   * - A packet offered during a plane
     - ``cmd_ready`` stays 0. The packet is taken after the plane's last beat is written, or after the drain, and the plane runs on the old settings.
     - `cmd_ready`_
   * - An error in the cycle in which the plane's last beat is written (an error whose ``cmd_error`` rises at the edge that writes the last beat, such as a bad read beat taken two edges before it)
     - The error wins. The last beat is written and reaches the composer, so the plane is complete at the port. ``cmd_error`` rises, ``cmd_done`` does not, and ``cmd_ready`` returns after the drain.
     - A plane ends either done or with an error, never both.
   * - An error in the cycle of any other beat write
     - That beat is still written. No later beat of the plane is written.
     - The plane stops from the clock after the error.
   * - Two error sources at once, or a second error during the drain
     - One plane error. ``cmd_error`` names no source, and the order of the sources is free.
     - Errors are taken only in a running plane that is not draining. Errors outside a plane are ignored.
   * - A command word in the three clocks before the core side sees a video reset
     - The word is taken. A descriptor taken then starts a plane that stops at once with ``cmd_error``.
     - The video reset reaches ``cmd_ready`` through a two-stage synchronizer.
   * - A full list ring
     - The walker offers no list burst until the prefetcher frees beats. Tile bursts go on, and no error is raised.
     - The records kept for blocks in the block queue take at most 152 of the 256 beats, so the walker always has room for the next record.
   * - A fetch that finds no free slot
     - The prefetcher waits and retries.
     - It is an error only when no block is queued or being filtered (see the specification, section Slot protocol).
   * - ``core_rst_n`` during an AXI burst
     - Both ends reset. ``m_axi_arvalid`` and ``m_axi_rready`` fall at once, and every owed beat is lost on both sides.
     - ``core_rst_n`` also resets the switch's port, so no beat of an old burst arrives after release.
   * - ``video_rst_n`` during an AXI burst
     - The plane stops as after an error. The reader keeps ``m_axi_rready`` at 1 and discards every owed beat.
     - `AXI read master`_, drain
   * - ``core_rst_n`` during a command packet
     - The words taken are lost and every setting returns to its reset value. The source, reset too, starts again with a header.
     - ``core_rst_n`` also resets the command source.
   * - ``video_rst_n`` during a command packet
     - ``cmd_ready`` falls and the packet resumes when the video side runs again. No word is lost.
     - `cmd_ready`_
   * - ``video_rst_n`` during an output beat
     - ``out_valid`` falls at once and the beat is lost. The composer is reset too.
     - `Resets`_
   * - ``core_rst_n`` during an output beat
     - For up to three video clocks the read side may still load and offer beats already in the FIFO. It then completes the beat it offers (``out_valid`` holds until ``out_ready``) and offers nothing more until a new plane starts with ``out_first``.
     - The video side learns of the core reset through a two-stage synchronizer.
   * - ``video_rst_n`` after the last beat is written and before it is taken
     - ``cmd_done`` stays 1, and the beats still in the FIFO are lost.
     - The plane has ended on the core side.
   * - Either reset in any cycle of a FIFO pointer transfer
     - The same in every cycle. The FIFO empties on both sides, and no word is released twice or from a cleared pointer.
     - The reset clears its own side's pointer and ready flag at once. The flag crosses in two stages and the Gray pointer in three, so the other side stops and clears its copy at least one clock before a cleared or half-changed pointer arrives. The words hold still and need no reset.

Resets
------

Each reset asserts asynchronously and is released through a two-stage
synchronizer of its own domain, which ``test_mode`` bypasses. The two are
independent, and at power-up both are asserted together.

.. list-table:: Ports during a reset
   :header-rows: 1
   :widths: 30 35 35

   * - Port
     - ``core_rst_n`` asserted
     - ``video_rst_n`` asserted
   * - ``cmd_ready``
     - 0 at once
     - 0 from edge 3 of ``core_clk``
   * - ``cmd_done``, ``cmd_error``
     - 0 at once
     - ``cmd_error`` rises if a plane is running; ``cmd_done`` unchanged
   * - ``m_axi_arvalid``, ``m_axi_araddr``, ``m_axi_arlen``
     - 0 at once
     - unchanged; the drain completes offered bursts
   * - ``m_axi_rready``
     - 0 at once
     - 1 during the drain
   * - ``out_valid``
     - a beat already offered stays until taken, then 0
     - 0 at once
   * - ``out_data``, ``out_last``, ``out_first``
     - hold, after the beats of the first three video clocks
     - 0 at once

Each reset must last at least 81 ns, six video periods, with both clocks
running. The other side must see the reset (three clocks) and clear its
pointers (one more) before the reset ends. The specification, section Clocks
and resets, gives the derivation.

The table below gives the first edge at which each port can transfer after a
release. It was measured in RTL simulation in ``func`` at several phases of
the two clocks. A synchronizer whose input changes within its setup window
may take one edge more in silicon.

.. list-table:: First transfer after release
   :header-rows: 1
   :widths: 22 78

   * - Release
     - First transfer
   * - ``core_rst_n`` alone
     - The synchronized reset rises at edge 2. ``m_axi_rready`` is 1 from edge 3. ``cmd_ready`` is 1 from edge 5, so the first word is taken at edge 6. ``m_axi_arvalid`` rises only after a descriptor. The video side resumes two video clocks after the core side runs again.
   * - ``video_rst_n`` alone
     - The read side runs from video edge 4, so ``out_valid`` can rise at video edge 5 at the earliest, and only with the beats of a new plane. ``cmd_ready`` returns three core clocks after the video side's ready flag rises at video edge 3, which was 6 core edges after the release in simulation.
   * - Both together
     - ``cmd_ready`` returns at the later of the two rules above, 6 or 7 core edges after the release in simulation.
