{
  "top": "dedup_top",
  "files": [
    "build/metal/source/rtl/dedup_port_crc_pkg.sv",
    "build/metal/source/rtl/dedup_bundle_sync.sv",
    "build/metal/source/rtl/dedup_lookup.sv",
    "build/metal/source/rtl/dedup_lookup_ager.sv",
    "build/metal/source/rtl/dedup_lookup_bank.sv",
    "build/metal/source/rtl/dedup_lookup_clear.sv",
    "build/metal/source/rtl/dedup_lookup_decide.sv",
    "build/metal/source/rtl/dedup_lookup_entry.sv",
    "build/metal/source/rtl/dedup_lookup_overlay.sv",
    "build/metal/source/rtl/dedup_port.sv",
    "build/metal/source/rtl/dedup_port_core_side.sv",
    "build/metal/source/rtl/dedup_port_crc_state.sv",
    "build/metal/source/rtl/dedup_port_descriptor_queue.sv",
    "build/metal/source/rtl/dedup_port_descriptor_writer.sv",
    "build/metal/source/rtl/dedup_port_field_mask.sv",
    "build/metal/source/rtl/dedup_port_hash_lane.sv",
    "build/metal/source/rtl/dedup_port_input.sv",
    "build/metal/source/rtl/dedup_port_lane_combine.sv",
    "build/metal/source/rtl/dedup_port_registers.sv",
    "build/metal/source/rtl/dedup_port_reset_control.sv",
    "build/metal/source/rtl/dedup_ring_node.sv",
    "build/metal/source/rtl/dedup_sram_128x64.sv",
    "build/metal/source/rtl/dedup_sync.sv",
    "build/metal/source/rtl/dedup_top.sv",
    "build/metal/source/rtl/dedup_top_decision.sv",
    "build/metal/source/rtl/dedup_top_frontier.sv",
    "build/metal/source/rtl/dedup_top_link.sv",
    "build/metal/source/rtl/dedup_top_merge.sv",
    "build/metal/source/rtl/dedup_top_queue.sv",
    "build/metal/source/rtl/dedup_top_registers.sv",
    "build/metal/source/rtl/dedup_top_watchdog.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    },
    {
      "port": "port0_clk",
      "period_ns": 1.11,
      "target_ns": 1.11
    },
    {
      "port": "port1_clk",
      "period_ns": 1.11,
      "target_ns": 1.11
    },
    {
      "port": "port2_clk",
      "period_ns": 1.11,
      "target_ns": 1.11
    },
    {
      "port": "port3_clk",
      "period_ns": 1.11,
      "target_ns": 1.11
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "port0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "port1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "port2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "port3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dedup_tb",
    "files": [
      "build/metal/source/tb/dedup_tb_pkg.sv",
      "build/metal/source/tb/dedup_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=one_port",
      "+test=port_reset",
      "+test=core_reset",
      "+test=resets",
      "+test=stalls",
      "+test=ring",
      "+test=random +seed=1",
      "+case=copies",
      "+case=order",
      "+case=aging",
      "+case=bucket"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/metal/source/model/dedup_model.py",
  "macros": [
    "fakeregfile_128x64",
    "dedup_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/dedup_top.tcl",
    "sdc": [
      "constraints/dedup_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
