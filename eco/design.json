{
  "top": "bch_decoder",
  "files": [
    "build/eco/src/rtl/bch_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/ram_arb.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/sram_128x64.sv",
    "build/eco/src/rtl/sram_64x28.sv",
    "build/eco/src/rtl/async_fifo.sv",
    "build/eco/src/rtl/ch_framer.sv",
    "build/eco/src/rtl/cfg_regs.sv",
    "build/eco/src/rtl/core_parser.sv",
    "build/eco/src/rtl/wbuf_writer.sv",
    "build/eco/src/rtl/ingest.sv",
    "build/eco/src/rtl/wbuf.sv",
    "build/eco/src/rtl/syndrome.sv",
    "build/eco/src/rtl/bm_syndromes.sv",
    "build/eco/src/rtl/bm_locator.sv",
    "build/eco/src/rtl/bm.sv",
    "build/eco/src/rtl/nested.sv",
    "build/eco/src/rtl/chien_loader.sv",
    "build/eco/src/rtl/chien_slot.sv",
    "build/eco/src/rtl/chien_roots.sv",
    "build/eco/src/rtl/chien.sv",
    "build/eco/src/rtl/sched.sv",
    "build/eco/src/rtl/status_queue.sv",
    "build/eco/src/rtl/output_stage.sv",
    "build/eco/src/rtl/bch_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "clk_ch", "period_ns": 2.222, "target_ns": 2.222}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ch_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bch_decoder_tb",
    "files": ["build/eco/src/tb/bch_decoder_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 27,
    "plusargs": [
      "+test=workload",
      "+test=nested",
      "+test=single24",
      "+test=uncorrectable",
      "+test=burst",
      "+test=parity",
      "+test=config",
      "+test=backpressure",
      "+test=reset_ch",
      "+test=reset_core",
      "+test=backpressure +ch_period_ps=2223",
      "+test=reset_ch +ch_period_ps=2221"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": "bench_group_cycles", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": ["On the Use of Strong BCH Codes for Improving Multilevel NAND Flash Memory Storage Capacity"]
  }
}
