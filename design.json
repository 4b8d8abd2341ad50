{
  "top": "naiad_rx",
  "files": [
    "rtl/naiad_pkg.sv",
    "rtl/naiad_tables.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_1r1w.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/units/naiad_apb.sv",
    "rtl/units/naiad_apb_registers.sv",
    "rtl/units/naiad_apb_slave.sv",
    "rtl/units/naiad_carrier.sv",
    "rtl/units/naiad_carrier_equalizer.sv",
    "rtl/units/naiad_carrier_estimate.sv",
    "rtl/units/naiad_carrier_fifo.sv",
    "rtl/units/naiad_carrier_report.sv",
    "rtl/units/naiad_correlator.sv",
    "rtl/units/naiad_ingress.sv",
    "rtl/units/naiad_reciprocal.sv",
    "rtl/units/naiad_rls.sv",
    "rtl/units/naiad_rls_copy.sv",
    "rtl/units/naiad_rls_mac.sv",
    "rtl/units/naiad_rls_terms.sv",
    "rtl/units/naiad_sample_buffer.sv",
    "rtl/units/naiad_transform.sv",
    "rtl/units/naiad_transform_butterfly.sv",
    "rtl/units/naiad_transform_datapath.sv",
    "rtl/units/naiad_transform_loader.sv",
    "rtl/units/naiad_transform_results.sv",
    "rtl/units/naiad_transform_sequencer.sv",
    "rtl/units/naiad_volterra.sv",
    "rtl/units/naiad_volterra_terms.sv",
    "rtl/units/naiad_volterra_weights.sv",
    "rtl/naiad_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "naiad_rx_tb",
    "files": [
      "tb/naiad_tb_pkg.sv",
      "tb/apb_master.sv",
      "tb/ready_pattern.sv",
      "tb/soft_checker.sv",
      "tb/snr_checker.sv",
      "tb/port_checker.sv",
      "tb/naiad_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=backpressure +seed=1",
      "+case=backpressure +seed=2",
      "+case=overflow",
      "+case=core_reset",
      "+case=apb_reset",
      "+case=register_map",
      "+case=table_commit",
      "+case=dropped_frame",
      "+case=lambda",
      "+case=fade",
      "+case=long_frame"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/naiad_model/receiver.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}