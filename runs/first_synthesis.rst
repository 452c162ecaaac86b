First synthesis and decoder width
=================================

The first synthesis of the full RTL was run three times, once for each
``DECODE_SAMPLES`` value that the plan allows, with the flow's synthesis
settings (flat, ``ABC_AREA = 1``, ``SYNTH_ARGS = -noabc``, empty adder map) and
the ss_100C_1v60 library. The counts are standard cells after
``1_2_yosys.v``, without the ten macros.

.. list-table::
   :header-rows: 1

   * - ``DECODE_SAMPLES``
     - Cells
     - Cell area (um2)
   * - 2
     - 47,946
     - 409,400
   * - 4
     - 48,911
     - 415,500
   * - 8
     - 50,070
     - 426,000

All three lie above the plan's 36,000, because the area script of ABC maps to
small gates: nand2, nor2, o21ai and inverters are 54% of the cells at width 2.
The cell area, 0.41 mm2, is below the plan's 0.47 mm2 estimate. The design
holds 8,642 flip-flops and 67 clock gates at width 2.
The width nearest 36,000 cells is 2, so ``DECODE_SAMPLES`` is set to 2. A
block then keeps one sample per clock while it brings in at most two new
tiles, and the throughput workload is built to that bound.

The counts for 4 and 8 come from RTL a few edits later than the count for 2
(the pipeline units were being retimed), which moved the totals by a few
hundred cells but not their order.
