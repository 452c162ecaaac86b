{
  "top": "remap",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_cell.v",
    "rtl/command_parser.v",
    "rtl/axi_reader.v",
    "rtl/list_walker.v",
    "rtl/sram_list.v",
    "rtl/prefetcher.v",
    "rtl/slot_table.v",
    "rtl/tile_decoder.v",
    "rtl/sram_bank.v",
    "rtl/tile_cache.v",
    "rtl/coord_interp.v",
    "rtl/bank_address.v",
    "rtl/coeff_table.v",
    "rtl/row_filter.v",
    "rtl/column_filter.v",
    "rtl/output_packer.v",
    "rtl/output_fifo.v",
    "rtl/remap.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "video_clk",
      "period_ns": 13.47,
      "target_ns": 13.47
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "video_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "remap_tb",
    "files": [
      "tb/remap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=chroma",
      "+test=residency",
      "+test=backpressure",
      "+test=malformed",
      "+test=axi_error",
      "+test=slots",
      "+test=config",
      "+test=core_reset",
      "+test=video_reset",
      "+test=both_resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/remap_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/remap_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
