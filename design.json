{
  "top": "cleburne_sla",
  "files": [
    "rtl/sla_pkg.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_sync.sv",
    "rtl/clk_txphase.sv",
    "rtl/corr_div.sv",
    "rtl/corr_mul.sv",
    "rtl/corr_engine.sv",
    "rtl/corr_sram.sv",
    "rtl/corr_top.sv",
    "rtl/fbcap_lane.sv",
    "rtl/fbcap_port.sv",
    "rtl/fbcap_top.sv",
    "rtl/fbuf_admit.sv",
    "rtl/fbuf_arb.sv",
    "rtl/fbuf_desc.sv",
    "rtl/fbuf_input.sv",
    "rtl/fbuf_port.sv",
    "rtl/fbuf_queue.sv",
    "rtl/fbuf_sram.sv",
    "rtl/fbuf_store.sv",
    "rtl/fbuf_top.sv",
    "rtl/lane_comb.sv",
    "rtl/lane_ctrl.sv",
    "rtl/lane_mult.sv",
    "rtl/lane_fir.sv",
    "rtl/lane_integ.sv",
    "rtl/lane_out.sv",
    "rtl/lane_top.sv",
    "rtl/regs_word.sv",
    "rtl/regs_file.sv",
    "rtl/ring_line.sv",
    "rtl/ring_port.sv",
    "rtl/ring_node.sv",
    "rtl/rst_sync.sv",
    "rtl/sched_bank.sv",
    "rtl/sched_top.sv",
    "rtl/shape_sine_rom.sv",
    "rtl/shape_fm.sv",
    "rtl/shape_mac.sv",
    "rtl/shape_store.sv",
    "rtl/shape_top.sv",
    "rtl/tbase_add.sv",
    "rtl/tbase_pps.sv",
    "rtl/tbase_tick.sv",
    "rtl/tbase_top.sv",
    "rtl/thru_bus.sv",
    "rtl/cleburne_sla.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.056,
      "target_ns": 12.056
    },
    {
      "port": "fb_clk",
      "period_ns": 24.112,
      "target_ns": 24.112
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fb_rst_n",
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
    "top": "cleburne_sla_tb",
    "files": [
      "tb/cleburne_sla_tb.sv"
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
      "+test=trim_slew +seed=2",
      "+test=admission +seed=3",
      "+test=loopback +seed=4",
      "+test=timebase +seed=5",
      "+test=resets +seed=6",
      "+test=reset_sweep +seed=7",
      "+test=ring +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sla",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
