{
  "top": "snapshot_engine",
  "files": [
    "rtl/clock_gate.v",
    "rtl/reset_synchronizer.v",
    "rtl/directory_sram.v",
    "rtl/bitmap_sram.v",
    "rtl/skid_buffer.v",
    "rtl/intake_arbiter.v",
    "rtl/directory.v",
    "rtl/set_pipeline.v",
    "rtl/epoch_control.v",
    "rtl/epoch_bitmap.v",
    "rtl/destage_scanner.v",
    "rtl/ordering_table.v",
    "rtl/response_queue.v",
    "rtl/command_queue.v",
    "rtl/axil_registers.v",
    "rtl/passthrough.v",
    "rtl/snapshot_engine.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axil_rst_n", "active": "low", "sync": false},
    {"port": "dma_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "snapshot_engine_tb",
    "files": ["tb/reference_model.sv", "tb/snapshot_engine_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=resets", "+test=cow", "+test=same_set", "+test=fences", "+test=seal_order", "+test=completions", "+test=table_full", "+test=set_full", "+test=axil", "+test=passthrough", "+test=response_count"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/reference_model.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_lookup_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
