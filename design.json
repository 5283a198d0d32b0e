{
  "top": "texel_cache",
  "files": [
    "rtl/texel_cache_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/bank_ram.sv",
    "rtl/fifo_ram.sv",
    "rtl/metadata_ram.sv",
    "rtl/ring_node.sv",
    "rtl/config_registers.sv",
    "rtl/address_generator.sv",
    "rtl/tag_array.sv",
    "rtl/hit_fifo.sv",
    "rtl/bank_reader.sv",
    "rtl/texel_banks.sv",
    "rtl/response_crossbar.sv",
    "rtl/fill_sequencer.sv",
    "rtl/metadata_cache.sv",
    "rtl/sector_staging.sv",
    "rtl/tile_decoder.sv",
    "rtl/texel_cache.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "texel_cache_tb",
    "files": [
      "model/tile_format_pkg.sv",
      "model/texel_model_pkg.sv",
      "model/tile_encoder_pkg.sv",
      "tb/texel_cache_tb_pkg.sv",
      "tb/texel_cache_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/compressed_tiles.hex"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload +added_stages=2",
      "+test=fills +added_stages=2",
      "+test=footprints +added_stages=2",
      "+test=backpressure +added_stages=2",
      "+test=l2 +added_stages=2",
      "+test=ring +added_stages=2",
      "+test=resets +added_stages=2",
      "+test=sets +added_stages=2",
      "+test=random +seed=1 +added_stages=2",
      "+test=random +seed=2 +added_stages=2",
      "+test=surfaces +added_stages=2",
      "+test=rebind +added_stages=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/texel_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_texels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
