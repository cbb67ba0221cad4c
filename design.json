{
  "top": "u3a",
  "files": [
    "rtl/u3a_sync.sv",
    "rtl/u3a_clock_mux.sv",
    "rtl/u3a_clock_gate.sv",
    "rtl/u3a_sram_128x64.sv",
    "rtl/u3a_sram_32x46.sv",
    "rtl/u3a_reset_sync.sv",
    "rtl/u3a_clock.sv",
    "rtl/u3a_header_buffer.sv",
    "rtl/u3a_data_buffer.sv",
    "rtl/u3a_control_queue.sv",
    "rtl/u3a_tp_rx.sv",
    "rtl/u3a_decap.sv",
    "rtl/u3a_hub_tx.sv",
    "rtl/u3a_hub_rx.sv",
    "rtl/u3a_link_state.sv",
    "rtl/u3a_config.sv",
    "rtl/u3a_encap.sv",
    "rtl/u3a_tp_tx.sv",
    "rtl/u3a.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_tp",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_tp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pb_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ll_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "u3a_tb",
    "files": [
      "tb/models/kit_cells.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/fakeregfile_32x46.sv",
      "model/u3a_model.sv",
      "tb/u3a_bench.sv",
      "tb/u3a_router.sv",
      "tb/u3a_hub.sv",
      "tb/u3a_phy.sv",
      "tb/u3a_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=header_errors",
      "+test=crc_errors",
      "+test=short_dpps",
      "+test=bursts",
      "+test=config",
      "+test=power",
      "+test=reset_tp",
      "+test=reset_pb",
      "+test=reset_ll",
      "+test=div_sync"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/u3a_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/u3a.func.sdc"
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
