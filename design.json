{
  "top": "griffon_bre",
  "files": [
    "rtl/bre_pkg.sv",
    "rtl/bre_bank_mux.sv",
    "rtl/bre_branch.sv",
    "rtl/bre_buffer_writer.sv",
    "rtl/bre_clk_config.sv",
    "rtl/bre_clock_gate.sv",
    "rtl/bre_cordic.sv",
    "rtl/bre_correlator.sv",
    "rtl/bre_derotator.sv",
    "rtl/bre_divider.sv",
    "rtl/bre_fine_compute.sv",
    "rtl/bre_fine_est.sv",
    "rtl/bre_fine_read.sv",
    "rtl/bre_history.sv",
    "rtl/bre_mbist.sv",
    "rtl/bre_metric.sv",
    "rtl/bre_nco.sv",
    "rtl/bre_peak_select.sv",
    "rtl/bre_phase_gen.sv",
    "rtl/bre_quantizer.sv",
    "rtl/bre_record_link.sv",
    "rtl/bre_regfile.sv",
    "rtl/bre_reset_sync.sv",
    "rtl/bre_search_ctrl.sv",
    "rtl/bre_sine_table.sv",
    "rtl/bre_slot_peak.sv",
    "rtl/bre_sram_capture.sv",
    "rtl/bre_sram_buffer.sv",
    "rtl/bre_sram_history.sv",
    "rtl/bre_sync.sv",
    "rtl/bre_voter.sv",
    "rtl/griffon_bre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "ctl_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "griffon_bre_tb",
    "files": [
      "tb/bre_model_pkg.sv",
      "tb/griffon_bre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=lock",
      "+test=workload",
      "+test=backpressure",
      "+test=clk_reset",
      "+test=ctl_reset",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=branches[2].branch.buffer +fault_kind=stuck +fault_bit=17 +fault_addr=77 +fault_value=0 +sram_fault2=macros[1].sram +fault_kind2=short +fault_bit2=40 +fault_mask=84",
      "+test=commit",
      "+test=restart",
      "+test=edges",
      "+test=fall",
      "+test=regs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/bre_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/griffon_bre_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lock_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}