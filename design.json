{
  "top": "ctr_top",
  "files": [
    "rtl/ctr_pkg.sv",
    "rtl/ctr_memory_six.sv",
    "rtl/ctr_sync.sv",
    "rtl/ctr_reset_sync.sv",
    "rtl/ctr_clock_gate.sv",
    "rtl/ctr_mbist_port.sv",
    "rtl/ctr_sram.sv",
    "rtl/ctr_apb_regs.sv",
    "rtl/ctr_config_cdc.sv",
    "rtl/ctr_status_cdc.sv",
    "rtl/ctr_apb.sv",
    "rtl/ctr_in.sv",
    "rtl/ctr_ctx.sv",
    "rtl/ctr_tnco.sv",
    "rtl/ctr_farrow.sv",
    "rtl/ctr_cnco.sv",
    "rtl/ctr_sincos_rom.sv",
    "rtl/ctr_sincos.sv",
    "rtl/ctr_derot.sv",
    "rtl/ctr_out.sv",
    "rtl/ctr_ted.sv",
    "rtl/ctr_tloop.sv",
    "rtl/ctr_cpd.sv",
    "rtl/ctr_fd4.sv",
    "rtl/ctr_cloop.sv",
    "rtl/ctr_acq.sv",
    "rtl/ctr_mbist_seq.sv",
    "rtl/ctr_mbist_check.sv",
    "rtl/ctr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_dsp", "period_ns": 7.04, "target_ns": 7.04},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "ctr_tb",
    "files": ["tb/ctr_tb_pkg.sv", "tb/ctr_tb_apb.sv", "tb/ctr_tb_monitor.sv", "tb/ctr_tb_bus.sv", "tb/ctr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=qam_fast +part=mbist_traffic", "+test=qam256_offset +part=apb_moves", "+test=vsb +part=mbist_bits", "+test=acquisition", "+test=g160_acquisition +period_ns=6.24", "+test=sweep_change +part=sweep_wide", "+test=carrier_wrap +part=timing_wide", "+test=tag_errors +part=mbist", "+test=reset_restart +part=dsp_late", "+test=apb +part=apb_reset", "+test=timing_slow"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/ctr_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/ctr_flow.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
