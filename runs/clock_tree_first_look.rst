Clock tree, first look
======================

Run ``cts-0`` took the placed database of ``place-1`` (commit ``53f5910``)
through the flow's stock clock tree step (``make cts`` of the flow with the
current settings, no hook of the project's), to see where the plan's tree has
to start. It is not a design of the tree. The core clock's latency was then
read at ss_100C_1v60 with the functional SDC, propagated clocks and
placement parasitics::

    rise -> rise        min     max
       1.00         network latency u_tile_cache.u_bank_6.read_address_east[3]$_DFF_P_/CLK
               5.80 network latency u_list_buffer.read_address_east_high[0]$_DFF_P_/CLK
    ---------------
       1.00    5.80 latency
               4.80 skew

The stock tree misses both limits of the specification (insertion delay at
most 3.5 ns, skew at most 0.7 ns) by a wide margin. The tree builder made a
separate macro tree for the SRAM clock pins and a register tree for each of
the 67 gated clocks, with the ungated registers beside the list buffer at the
end of the longest branch. The plan's structure is needed: a trunk from the
south centre to the array centre, an H-tree to the quadrants, the SRAM clock
pins balanced with the registers, and the clock gates placed at the tree's
taps. That is the next step of the flow; no clock hook exists yet.

Not run after the tree: timing repair, routing and extraction.
