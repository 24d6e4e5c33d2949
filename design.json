{
  "top": "smg_top",
  "files": [
    "rtl/smg_reset_sync.sv",
    "rtl/smg_clock_gate.sv",
    "rtl/smg_pin_driver.sv",
    "rtl/smg_sram_512x32.sv",
    "rtl/smg_sram_256x32.sv",
    "rtl/smg_cmul_conj.sv",
    "rtl/smg_combiner.sv",
    "rtl/smg_convolver.sv",
    "rtl/smg_gram_lane.sv",
    "rtl/smg_gram.sv",
    "rtl/smg_band_out.sv",
    "rtl/smg_engine.sv",
    "rtl/smg_chest_ingest.sv",
    "rtl/smg_weight_ingest.sv",
    "rtl/smg_sequencer.sv",
    "rtl/smg_status.sv",
    "rtl/smg_entry_group.sv",
    "rtl/smg_regs.sv",
    "rtl/smg_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.764,
      "target_ns": 11.764
    },
    {
      "port": "axi_clk",
      "period_ns": 23.528,
      "target_ns": 23.528
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "smg_tb",
    "files": [
      "tb/smg_tb_pkg.sv",
      "tb/smg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=beams,codes +seed=3",
      "+test=weights,lost_block,lost_order,lost_both +seed=4",
      "+test=config,lost_marks +seed=5",
      "+test=status +seed=6",
      "+test=core_reset,lost_reset +seed=7",
      "+test=axi_reset +seed=8",
      "+test=axi_reset +seed=9",
      "+test=resets +seed=9",
      "+test=resets +seed=10",
      "+test=resets +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/smg_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/smg_func.sdc"
    ]
  },
  "goal": {
    "figure": "full_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
