{
  "top": "hatysa_eq",
  "files": [
    "rtl/hatysa_accumulate.sv",
    "rtl/hatysa_average_update.sv",
    "rtl/hatysa_bank_port.sv",
    "rtl/hatysa_beam_power.sv",
    "rtl/hatysa_booth_encoder.sv",
    "rtl/hatysa_booth_row.sv",
    "rtl/hatysa_carry_add.sv",
    "rtl/hatysa_clock_gate.sv",
    "rtl/hatysa_complex_multiplier.sv",
    "rtl/hatysa_compressor_tree.sv",
    "rtl/hatysa_control.sv",
    "rtl/hatysa_core_config.sv",
    "rtl/hatysa_csa.sv",
    "rtl/hatysa_eq.sv",
    "rtl/hatysa_lane.sv",
    "rtl/hatysa_multiply.sv",
    "rtl/hatysa_product_pair.sv",
    "rtl/hatysa_product_scale.sv",
    "rtl/hatysa_reset_sync.sv",
    "rtl/hatysa_ring_node.sv",
    "rtl/hatysa_snapshot_port.sv",
    "rtl/hatysa_sram.sv",
    "rtl/hatysa_sync.sv",
    "rtl/hatysa_tap_port.sv",
    "rtl/hatysa_tap_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hatysa_eq_tb",
    "files": [
      "tb/hatysa_eq_ref_pkg.sv",
      "tb/hatysa_ring_node_model.sv",
      "tb/hatysa_eq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=masked8 +seed=3",
      "+test=review +seed=4",
      "+test=config +seed=5",
      "+test=resets +seed=6",
      "+test=handshake +seed=7",
      "+test=ring_chain +seed=8",
      "+test=cases +seed=9",
      "+test=saturation +seed=10",
      "+test=saturation_edges +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hatysa_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hatysa_eq/setup.tcl",
    "sdc": [
      "constraints/hatysa_eq.func.sdc"
    ]
  },
  "goal": {
    "figure": "block_cycles",
    "claimed": 512
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Energy-Efficient 32-bit Multiplier Architecture in 90-nm CMOS"
    ]
  }
}