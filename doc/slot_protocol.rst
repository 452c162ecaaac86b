Slot protocol models
====================

The slot protocol of the specification (sections Slot protocol, List record
format and Tile residencies) is checked by two Murphi models before and beside
the RTL of ``prefetcher`` and ``slot_table``. The message model follows the
messages between the prefetcher, the AXI reader, the tile decoder, the tile
cache and the bank address generator without timing, so every order of
delivery is explored. The pipeline model follows the same units clock by
clock, with the registers of the RTL, so it covers the cycles in which a
lookup, an update, a release and a tile completion meet.

Both models build the list while they run. Before each record entry the model
chooses the next item freely: a use of a tile, a fetch of a tile with a use
count, or the end of the record. Lists with wrong use counts, fetches that hit
and uses that miss are therefore explored along with good lists. A ghost copy
of the list's intent (the uses left of every residency) says whether the list
is good and whether it keeps the slot limit, that is whether the residencies
live at some block exceed the slot count.

``make model`` generates each verifier with rumur into ``build/model/``,
compiles it with ``cc -O2 -mcx16`` and runs it under a five-minute time-out. A
verifier that reports an error, times out or ends without its verdict fails
the target.

Message model
-------------

``model/murphi/slot_messages.m`` holds:

* the slot table (state, tag, use count and queued count of every slot),
* the prefetcher, which parses one entry per step and waits for a free slot,
* the tile requests in AXI order, the decoder and the tile cache's completion
  path as ordered channels,
* the block queue, the block being filtered and the releases as a channel,
* an AXI error at any time, the drain that follows it and the next plane,
  with a plane number in every message.

A message that its receiver does not expect is an error: a tile completion for
a slot that is not loading or of another plane, a release of a slot with
nothing queued, and a decoder write to a slot whose tag is not the requested
tile.

Pipeline model
--------------

``model/murphi/slot_pipeline.m`` fires one rule per clock. Every register
takes its next value from the values of the current clock, as in the RTL:

* the prefetcher loads an entry, looks it up in the next clock with the match
  and free results and the emptiness of the block count registered together,
  and updates the table or retries the lookup in the clock after,
* the tile request register, taken by the AXI reader when it is ready,
* the decoder, which writes the tile at the head of the AXI order and reports
  it one clock later,
* the block queue, whose head is valid two clocks after its slots are ready,
* the bank address generator, which reads every slot of its block in each of
  two issue clocks and releases the block with its last read address,
* the reads in flight for two clocks after an address, for the write check.

The environment chooses in every clock whether a list beat is there, whether
the decoder finishes, whether the bank address generator may issue and whether
the tile request is taken.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - Check
   * - ownership
     - A slot is allocated only when no queued, filtered or building block maps it. It is never written while a read address of it is in flight. At most one slot with a use count above zero holds a tag.
   * - data
     - A block starts only when every slot of its map is ready, and each slot holds exactly the tile that its map index names.
   * - order
     - Blocks start in list order. The decoder always finds the slot of the request at the head of the AXI order loading that request's tile.
   * - counts
     - The use count of every live residency equals the uses that the list has left for it (message model), and the open block count equals the queued and filtered blocks.
   * - outcome
     - A plane ends without an error only for a good list that keeps the slot limit. A fetch, miss or uses-left error occurs only on a bad list, and the no-free-slot error only when the live residencies exceed the slot count.
   * - deadlock
     - No state is stuck, and from every state a plane end is reachable (rumur ``liveness``).

Sizes and results
-----------------

.. list-table::
   :header-rows: 1

   * - Model
     - Slots
     - Blocks
     - Tiles
     - Use counts
     - Lookahead
     - States
     - Rules fired
     - Time
   * - message
     - 2
     - 3
     - 3
     - 1 to 3
     - 1 to 3
     - 844,789
     - 1,849,971
     - 3 s
   * - pipeline
     - 2
     - 3
     - 3
     - 1 to 3
     - 1 to 3
     - 907,459
     - 12,437,826
     - 51 s

Both run with four threads. At three slots and four tiles the message model
explored 52.6 million states in 143 s and its liveness check then ran past
five minutes, and the pipeline model was still running at 18 million states
when the time-out ended it. Both are kept at two slots, the smallest size at
which a fetch can find the table full while another block still holds a slot.

What the models leave out
-------------------------

* Record headers, corners, the 4x4 window, tiles outside the plane, entries
  listed twice and the list length. These are checks on one record and are
  covered by the unit bench.
* Tags are tile numbers of one camera, and a record lists its tiles in
  increasing tile order, so a record never lists a tile twice.
* AXI bursts, list reads and the decoder's word writes. A tile arrives and is
  written in one event, and the message model has no timing at all.
* The positions of a block. Every issue clock reads every slot of the block,
  which is the worst case for the write check.
* The drain after an error in the pipeline model, which resets every register
  at a plane start. The message model covers the drain.
* Counts wider than the model needs. The RTL's 8-bit use count and 4-bit
  queued count hold every value that lookahead 8 and 255 uses produce.

Findings
--------

Each counterexample is given as the sequence of records and events that
reproduces it, and each decision as it stands in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Model
     - Counterexample
     - Decision
   * - message
     - Plane 0 fetches a tile into slot 0 and an AXI error stops the plane while the tile is in the decoder. The decoder finishes it during the drain, the drain ends when reader, decoder, prefetcher and read pipeline are idle, and the tile cache reports the completion after the next plane has started. Had that plane allocated slot 0 again, slot 0 would be ready before its tile was written.
     - The drain is complete only when the tile cache owes no completion. ``tile_done`` comes three clocks after ``cache_write_done``, and the next ``plane_start`` needs at least five command words after ``cmd_ready`` rises, so the present units meet the rule by timing. The slot table also ignores a completion for a slot that is not loading.
   * - message
     - Block 0 fetches tile T with uses 1 and block 1 lists T as a use. A lookup among every slot that holds a tag finds T's slot with a use count of 0 and lowers it below zero instead of reporting a miss. A tile fetched again while its earlier residency is queued would likewise hit the old slot.
     - A lookup compares only slots whose use count is above zero. A second residency of a tile then gets a slot of its own while the first is still queued or filtered.
   * - message
     - Block 1 fetches a tile while block 0 is being filtered and every slot is pinned. An error taken on an empty queue alone reports no free slot, although block 0's release will free one.
     - A block counts as open from its record's last entry until its release reaches the slot table, so the head handed to the bank address generator counts as filtered until then. The error needs no free slot and no open block.
   * - pipeline
     - Two slots, lookahead 2. Block 0 fetches tile A with uses 3 and tile B with uses 1. Block 1 fetches B again, which waits because A is pinned and B's first slot is still queued. Block 0's release arrives in the clock of the retried lookup. With the open block count read in the decision clock, the prefetcher sees no open block and no free slot and reports an error, although the release has just freed B's first slot.
     - The open block count is sampled in the lookup clock, with the match and free results, so all three describe the same table. A release in the lookup clock then shows up as one open block and a retry.
   * - pipeline
     - Variant with one entry per clock, in which the next entry is looked up in the update clock of the one before. Block 0 fetches tiles A and B with the tile request taken at once. Both lookups see slot 0 free and both allocate it.
     - An entry takes two clocks (lookup, then update), and the next lookup comes after the update, so it sees every change of the entries before it. Lookup results are registered in the lookup clock.

The following were decided while writing the RTL and were checked in the
pipeline model or by the unit bench:

* A release and a use of one slot in one clock both take effect, so the queued
  count is unchanged.
* A release of a slot whose queued count is already 0 is ignored rather than
  wrapping.
* ``plane_start`` sets every slot's state to free. The counts of a free slot
  are never read, so they are loaded at allocation and hold no reset.
* ``block_valid`` is computed from the slot states of two clocks before. A
  slot of a queued block cannot lose its ready state, so this only delays the
  start.
* The beats of a record stay in the list buffer until its block is handed to
  the bank address generator, because the head's corners are read again from
  the ring. ``list_read_count`` is therefore the first beat of the oldest
  record not yet handed over. Eight records of at most 19 beats hold at most
  152 of the 256 beats.
* Bits 2:0 of a tile offset are ignored, since offsets are 8-byte aligned.

Prefetcher and slot table
-------------------------

The two units meet at these signals. A lookup in clock *t* gives its results
in clock *t + 1*, when the update is made.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``lookup_valid``
     - 1
     - to table
     - lookup clock of an entry
   * - ``lookup_tag``
     - 14
     - to table
     - ``{camera, ty, tx}``
   * - ``lookup_hit``, ``lookup_hit_slot``
     - 1, 5
     - to prefetcher
     - a slot with a use count above zero holds the tag
   * - ``lookup_hit_use_count``
     - 8
     - to prefetcher
     - use count of the hit slot, read in the update clock
   * - ``lookup_free``, ``lookup_free_slot``
     - 1, 5
     - to prefetcher
     - lowest free slot in the lookup clock
   * - ``update_allocate``, ``update_use``
     - 1, 1
     - to table
     - update pulses of a fetch and of a use
   * - ``update_slot``, ``update_tag``, ``update_use_count``
     - 5, 14, 8
     - to table
     - slot, tag and new use count of the update
   * - ``slot_ready``
     - 32
     - to prefetcher
     - slot states that are ready
   * - ``uses_left``
     - 1
     - to prefetcher
     - some slot has a use count above zero
   * - ``block_released``
     - 1
     - to prefetcher
     - ``release_valid`` of this clock, applied by the table at its end

Bench cases
-----------

Each case runs on the two units together (``make unit-slots``, also in CI),
with bench models of the list buffer, the tile reader and decoder, and the
bank address generator. The bench
checks every handed-over block against its record and against the tile that
each slot was last loaded with, and checks after a clean plane that every
slot is free and no block is open.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Case
     - Records and events
     - Expected
   * - slot limit
     - Six blocks at lookahead 2. Block 0 fetches 16 tiles (columns 1 to 3 kept for block 2, column 0 for block 3), block 1 fetches 16 tiles (columns 8 to 10 kept for block 4, column 11 used once), block 2 uses 12 tiles of block 0 and fetches 4 new ones, which wait for block 1's release. The bank address generator's hold is swept over four values so the release meets the retried lookup in both clocks of the retry.
     - no error, every map exact
   * - slot limit broken
     - As above with column 11 kept for block 4, so 36 residencies are live at block 2.
     - no-free-slot error, no hang
   * - back-to-back fetches
     - Random planes and the slot limit planes with every tile request taken at once and a completion three or four clocks after the request.
     - distinct slots for consecutive fetches
   * - second residency
     - Four blocks that fetch again every tile they list, at lookahead 4 and 1, so a tile's new residency is allocated while its earlier one is still queued.
     - no error, each block maps its own slot
   * - late completion
     - A plane that fails on a use count that is too low with tiles outstanding. Their completions are held through the drain and delivered after the next ``plane_start``, followed by a clean plane.
     - error, then a clean plane
   * - release meets use
     - Eight blocks listing the same three tiles, with the hold swept from 0 to 23 clocks and lookahead 1 to 3, so releases meet uses of the same slot.
     - no error, every slot free at the end
   * - malformed lists
     - A use count too low and too high, a fetch that hits, uses 0, a tile outside the plane, outside the window and listed twice, tile counts 0 and 17, a wrong ``block_x``, a list 5 beats too long and 4 beats too short, each followed by a clean plane.
     - error, then a clean plane
