{
  "top": "rochelle_im",
  "files": [
    "rtl/clock_gate.v",
    "rtl/synchronizer.v",
    "rtl/reset_synchronizer.v",
    "rtl/sram_2p_128x64.v",
    "rtl/sram_2p_64x64.v",
    "rtl/mbist_collar.v",
    "rtl/channel_mbist_port.v",
    "rtl/channel_ingest.v",
    "rtl/channel_magnitude.v",
    "rtl/channel_history.v",
    "rtl/sorting_network.v",
    "rtl/channel_detector.v",
    "rtl/channel_marks.v",
    "rtl/channel_sample_buffer.v",
    "rtl/channel_interpolator.v",
    "rtl/channel_output_fifo.v",
    "rtl/rochelle_channel.v",
    "rtl/stream_ingress.v",
    "rtl/stream_egress.v",
    "rtl/doppler_stage.v",
    "rtl/mbist_controller.v",
    "rtl/rochelle_im.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rochelle_im_tb",
    "files": [
      "tb/rochelle_im_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=backpressure +seed=1",
      "+test=framing",
      "+test=backpressure_framing +seed=2",
      "+test=reset",
      "+test=mbist",
      "+test=mbist_stall",
      "+test=mbist_fault +fault_macro=u_collar +fault_kind=stuck1 +fault_bit=17 +fault_addr=21 +expect_fail_mask=fffffffffffff",
      "+test=mbist_fault +fault_macro=u_history +fault_kind=mask_stuck +fault_bit=10 +expect_fail_mask=7803c01e00f00",
      "+test=mbist_fault +fault_macro=u_channel3.,u_marks.u_collar. +fault_kind=mask_stuck +fault_bit=33 +expect_fail=51",
      "+test=detection"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rochelle.py",
  "macros": [
    {
      "name": "rochelle_channel"
    },
    {
      "name": "fakeregfile_128x64",
      "model": [
        "sim/fakeregfile_128x64.v"
      ],
      "lef": "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef",
      "lib": "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
    },
    {
      "name": "fakeregfile_64x64",
      "model": [
        "sim/fakeregfile_64x64.v"
      ],
      "lef": "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef",
      "lib": "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings_top.tcl",
    "sdc": [
      "constraints/rochelle_im.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bins_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design And Implementation Of The Signal Processor For FM-CW Based Collision Avoidance Sensor For Unmanned Ground Vehicle"
    ]
  }
}
