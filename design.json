{
  "top": "bch_decoder",
  "files": [
    "rtl/bch_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/ram_arb.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x28.sv",
    "rtl/async_fifo.sv",
    "rtl/ch_framer.sv",
    "rtl/cfg_regs.sv",
    "rtl/core_parser.sv",
    "rtl/wbuf_writer.sv",
    "rtl/ingest.sv",
    "rtl/wbuf.sv",
    "rtl/syndrome.sv",
    "rtl/bm_syndromes.sv",
    "rtl/bm_locator.sv",
    "rtl/bm.sv",
    "rtl/nested.sv",
    "rtl/chien_loader.sv",
    "rtl/chien_slot.sv",
    "rtl/chien_roots.sv",
    "rtl/chien.sv",
    "rtl/sched.sv",
    "rtl/status_queue.sv",
    "rtl/output_stage.sv",
    "rtl/bch_decoder.sv"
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
    "files": ["tb/bch_decoder_tb.sv"],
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
