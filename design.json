{
  "top": "gbx_top",
  "files": [
    "rtl/lib/gbx_bank_ram.sv",
    "rtl/lib/gbx_clock_gate.sv",
    "rtl/lib/gbx_clock_mux.sv",
    "rtl/lib/gbx_pool_ram.sv",
    "rtl/lib/gbx_reset_sync.sv",
    "rtl/lib/gbx_scan_anchor.sv",
    "rtl/lib/gbx_sync.sv",
    "rtl/gbx_port.sv",
    "rtl/gbx_tx.sv",
    "rtl/gbx_tx_buffer.sv",
    "rtl/gbx_tx_credit.sv",
    "rtl/gbx_tx_egress.sv",
    "rtl/gbx_tx_input.sv",
    "rtl/gbx_tx_link.sv",
    "rtl/gbx_tx_marker.sv",
    "rtl/gbx_tx_pool.sv",
    "rtl/gbx_tx_share.sv",
    "rtl/gbx_rx.sv",
    "rtl/gbx_rx_credit.sv",
    "rtl/gbx_rx_input.sv",
    "rtl/gbx_rx_output.sv",
    "rtl/gbx_rx_strip.sv",
    "rtl/gbx_rx_window.sv",
    "rtl/gbx_wrapper.sv",
    "rtl/gbx_port_mbist.sv",
    "rtl/gbx_top.sv",
    "rtl/gbx_interface.sv",
    "rtl/gbx_ahb.sv",
    "rtl/gbx_cfg.sv",
    "rtl/gbx_pool.sv",
    "rtl/gbx_pool_mbist.sv",
    "rtl/gbx_pool_spill.sv",
    "rtl/gbx_sts.sv",
    "rtl/gbx_test.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_port",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "clk_fab",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tck",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_port_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "test_wrstn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gbx_tb",
    "files": [
      "tb/gbx_ref.sv",
      "tb/gbx_tb_tx_agent.sv",
      "tb/gbx_tb_rx_agent.sv",
      "tb/gbx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=saturation",
      "+test=latency",
      "+test=workload",
      "+test=breakouts",
      "+test=markers",
      "+test=pool",
      "+test=resets",
      "+test=registers",
      "+test=wrapper",
      "+test=reconfig",
      "+test=refill",
      "+test=rx_pairs"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/gbx_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x256",
    "fakeram7_256x32",
    "gbx_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gbx_top/config.mk",
    "sdc": [
      "constraints/gbx_top/func.sdc"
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