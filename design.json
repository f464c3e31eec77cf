{
  "top": "dingle_ed",
  "files": [
    "rtl/cabac_tables.sv",
    "macros/ICGx4_ASAP7_75t_L.v",
    "macros/AO22x1_ASAP7_75t_L.v",
    "macros/fakeram7_128x64.v",
    "macros/fakeram7_256x32.v",
    "macros/fakeram_256x64.v",
    "macros/fakeram_256x128.v",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/cdc_fifo.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/reset_ctrl.sv",
    "rtl/axis_rx.sv",
    "rtl/ingress_fifo.sv",
    "rtl/credit_port.sv",
    "rtl/dispatcher.sv",
    "rtl/context_init_table.sv",
    "rtl/context_init.sv",
    "rtl/engine_input_buffer.sv",
    "rtl/bitstream_window.sv",
    "rtl/arith_decoder.sv",
    "rtl/context_window.sv",
    "rtl/syntax_parser.sv",
    "rtl/neighbor_store.sv",
    "rtl/entry_packer.sv",
    "rtl/engine.sv",
    "rtl/layer_demux.sv",
    "rtl/entry_queue.sv",
    "rtl/dingle_ed.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9009, "target_ns": 0.9009},
    {"port": "fabric_clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fabric_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dingle_ed_tb",
    "files": [
      "tb/stream_sender.sv",
      "tb/entry_scoreboard.sv",
      "tb/queue_ready.sv",
      "tb/dingle_ed_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "data": [
      "tests/cases/workload",
      "tests/cases/short",
      "tests/cases/layer_switch",
      "tests/cases/config_live",
      "tests/cases/wide",
      "tests/cases/truncated",
      "tests/cases/drop",
      "tests/cases/reset",
      "tests/cases/edges",
      "tests/cases/end_reset"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=idle +case=short",
      "+test=backpressure +case=workload +seed=3 +queue_full=1",
      "+test=backpressure +case=short +seed=11",
      "+test=config_live +case=config_live +next=start_reset",
      "+test=layer_switch +case=layer_switch +turns=1",
      "+test=wide +case=wide",
      "+test=truncated +case=truncated",
      "+test=drop +case=drop",
      "+test=edges +case=edges +gaps=10",
      "+test=reset_fabric +case=reset +next=end_reset",
      "+test=reset_core +case=reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/decoder.py",
  "macros": ["fakeram7_128x64", "fakeram7_256x32", "fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_bin", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
