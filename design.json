{
  "top": "csm",
  "files": [
    "rtl/csm_pkg.sv",
    "rtl/csm_clock_gate.sv",
    "rtl/csm_sync.sv",
    "rtl/csm_reset_sync.sv",
    "rtl/csm_ram_256x64.sv",
    "rtl/csm_ram_256x128.sv",
    "rtl/csm_fifo_ram_128x64.sv",
    "rtl/csm_link_rx.sv",
    "rtl/csm_deskew.sv",
    "rtl/csm_align.sv",
    "rtl/csm_reorder.sv",
    "rtl/csm_merge.sv",
    "rtl/csm_packer.sv",
    "rtl/csm_framer.sv",
    "rtl/csm_rs_parity.sv",
    "rtl/csm_fec.sv",
    "rtl/csm_out.sv",
    "rtl/csm_regs.sv",
    "rtl/csm_reg_if.sv",
    "rtl/csm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csm_tb",
    "files": [
      "tb/csm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=uhbr_lag",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=header_errors,zero_bytes",
      "+test=overflow",
      "+test=config",
      "+test=odd_sizes",
      "+test=slots",
      "+test=lag_ready,lead_4096,lead_2048,lead_4096_1795,lead_3840_1683,bound_4096,bound_3840,bound_3584,bound_2048x2,bound_512x8",
      "+test=rate_17,rate_18,rate_24,rate_33,rate_40,rate_48,rate_64,start_rate_1,start_rate_4,slices8_in_step,slices8_in_step_split,lead_4096_1795_909,lead_3840_1683_909,bound_4096_909,bound_3840_909,bound_3584_909,bound_2048x2_909,bound_512x8_909",
      "+test=abort_queued_0,abort_queued_1,abort_vss_wait,abort_vss_next,lost_vss,lost_vss_long,enable_late,next_abort,next_abort_stall,fatal_in_frame,stop_mid_frame,silent_link_0,silent_link_1,extra_line,buffer_release,table_cut_stall,mark_spill,abort_staged,table_loss_48,hold_0"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/csm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/csm/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
