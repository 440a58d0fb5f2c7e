{
  "top": "trembler_lb",
  "files": [
    "rtl/trembler_pkg.sv",
    "rtl/border_request_pipeline.sv",
    "rtl/border_row_bank.sv",
    "rtl/border_store.sv",
    "rtl/clock_gate.sv",
    "rtl/corner_save.sv",
    "rtl/ctx_slice.sv",
    "rtl/edge_filter.sv",
    "rtl/edge_filter_lane.sv",
    "rtl/output_queue.sv",
    "rtl/port_station_in.sv",
    "rtl/port_station_out.sv",
    "rtl/read_queue.sv",
    "rtl/read_rotate.sv",
    "rtl/register_port.sv",
    "rtl/reset_sync.sv",
    "rtl/revision_code.sv",
    "rtl/sensor_interface.sv",
    "rtl/slice_memory_array.sv",
    "rtl/slice_request_sequencer.sv",
    "rtl/sram_256x128_1rw.sv",
    "rtl/sram_256x32_1rw.sv",
    "rtl/sram_64x64_1r1w.sv",
    "rtl/superblock_sequencer.sv",
    "rtl/sync_2ff.sv",
    "rtl/trembler_lb.sv",
    "rtl/write_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "sens_clk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "sens_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "trembler_lb_tb",
    "files": [
      "tb/sensor_stim_pkg.sv",
      "models/fakeregfile_64x64.sv",
      "models/fakeram_256x128.sv",
      "models/fakeram7_256x32.sv",
      "models/ICGx1_ASAP7_75t_R.sv",
      "models/thermal_droop_sensor.sv",
      "tb/trembler_model.sv",
      "tb/bench_stimulus.sv",
      "tb/trembler_lb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=filter",
      "+test=edges",
      "+test=corner",
      "+test=ordering",
      "+test=resets +verilator+rand+reset+2",
      "+test=sensor",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/trembler_model.sv",
  "macros": ["ctx_slice", "border_store", "fakeregfile_64x64", "fakeram_256x128", "fakeram7_256x32", "thermal_droop_sensor"],
  "platform": "asap7",
  "flow": {"config": "flow/trembler_lb/config.mk", "sdc": ["constraints/trembler_lb.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
