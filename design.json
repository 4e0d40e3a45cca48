{
  "top": "wragby_amc",
  "files": [
    "rtl/amc_pkg.sv",
    "rtl/common/amc_clock_gate.sv",
    "rtl/common/amc_reset_pipeline.sv",
    "rtl/common/amc_regfile_128x64.sv",
    "rtl/common/amc_regfile_64x64.sv",
    "rtl/common/amc_ram_256x128.sv",
    "rtl/common/amc_ram_256x32.sv",
    "rtl/common/amc_ram_2048x39.sv",
    "rtl/common/amc_ram_64x256.sv",
    "rtl/slice/amc_secded_encode.sv",
    "rtl/slice/amc_secded_decode.sv",
    "rtl/slice/amc_input_fifo.sv",
    "rtl/slice/amc_timeout_sweep.sv",
    "rtl/slice/amc_append_unit.sv",
    "rtl/slice/amc_pool_allocator.sv",
    "rtl/slice/amc_data_bank.sv",
    "rtl/slice/amc_eviction_reader.sv",
    "rtl/slice/amc_slice.sv",
    "rtl/top/amc_ingress_port.sv",
    "rtl/top/amc_crossbar_arbiter.sv",
    "rtl/top/amc_ingress_crossbar.sv",
    "rtl/top/amc_configuration.sv",
    "rtl/top/amc_slice_strip.sv",
    "rtl/top/amc_header_queue.sv",
    "rtl/top/amc_sealing_scheduler.sv",
    "rtl/top/amc_flit_buffer.sv",
    "rtl/top/amc_eviction_engine.sv",
    "rtl/top/amc_egress_port.sv",
    "rtl/top/wragby_amc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wragby_amc_tb",
    "files": [
      "model/amc_reference.sv",
      "tb/amc_bench_pkg.sv",
      "tb/wragby_amc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +macro_random_init=1 +macro_upset=1",
      "+test=latency +seed=1 +macro_random_init=2 +macro_upset=2",
      "+test=backtoback +seed=1 +macro_random_init=3 +macro_upset=3",
      "+test=interleave +seed=1 +macro_random_init=4 +macro_upset=4",
      "+test=scattered +seed=1 +macro_random_init=5 +macro_upset=5",
      "+test=exhaust +seed=1 +macro_random_init=6 +macro_upset=6",
      "+test=sweep +seed=1 +macro_random_init=7 +macro_upset=7",
      "+test=seals +seed=1 +macro_random_init=8 +macro_upset=8",
      "+test=stall +seed=1 +macro_random_init=9 +macro_upset=9",
      "+test=errors +seed=1 +macro_random_init=10",
      "+test=config +seed=1 +macro_random_init=11 +macro_upset=11",
      "+test=reset +seed=1 +macro_random_init=12 +macro_upset=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/amc_reference.sv",
  "macros": [
    "amc_slice",
    "fakeram7_2048x39",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wragby_amc/config.mk",
    "sdc": [
      "constraints/wragby_amc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_flits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
