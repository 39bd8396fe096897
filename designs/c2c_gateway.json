{
  "top": "c2c_gateway",
  "files": [
    "rtl/sync_ff.v",
    "rtl/clock_gate.v",
    "rtl/sram_64x64_tp.v",
    "rtl/ring_node.v",
    "rtl/link_regs.v",
    "rtl/link_state.v",
    "rtl/credit_ctrl.v",
    "rtl/tx_header_queue.v",
    "rtl/tx_ingress.v",
    "rtl/tx_data_queue.v",
    "rtl/tx_packer.v",
    "rtl/rx_header_queue.v",
    "rtl/rx_output_stage.v",
    "rtl/rx_unpacker.v",
    "rtl/rx_reassembly.v",
    "rtl/c2c_link.v",
    "rtl/chi_slice.v",
    "rtl/reset_sync.v",
    "rtl/ring_master.v",
    "rtl/counters.v",
    "rtl/top_regs.v",
    "rtl/link_ctrl.v",
    "rtl/c2c_gateway.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.69,
      "target_ns": 0.69
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "c2c_gateway_tb",
    "files": [
      "tb/models/fakeregfile_64x64.v",
      "tb/c2c_reference.sv",
      "tb/far_die.sv",
      "tb/mesh_agent.sv",
      "tb/ring_host.sv",
      "tb/c2c_gateway_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=workload +seed=2 +link_delay=4",
      "+test=latency +seed=1",
      "+test=partial +seed=1",
      "+test=credits +seed=1",
      "+test=backpressure +seed=1",
      "+test=linkloss +seed=1",
      "+test=dieresets +seed=1",
      "+test=malformed +seed=9",
      "+test=ring +seed=1",
      "+test=resets +seed=1",
      "+test=handshake,resetsweep +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/c2c_reference.sv",
  "macros": [
    "c2c_link",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/c2c_gateway/config.mk",
    "sdc": [
      "constraints/c2c_gateway_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}