{
 "top": "ses_top",
 "files": [
  "rtl/ses_pkg.sv",
  "rtl/ses_sync.sv",
  "rtl/ses_clock_gate.sv",
  "rtl/ses_late_select.sv",
  "rtl/ses_bank.sv",
  "rtl/ses_mbist.sv",
  "rtl/ses_slice_ingest.sv",
  "rtl/ses_presorter.sv",
  "rtl/ses_run_table.sv",
  "rtl/ses_bank_sched.sv",
  "rtl/ses_merger.sv",
  "rtl/ses_slice_egress.sv",
  "rtl/ses_seal_monitor.sv",
  "rtl/ses_slice.sv",
  "rtl/ses_reset_sync.sv",
  "rtl/ses_clock_mux.sv",
  "rtl/ses_ingest.sv",
  "rtl/ses_router.sv",
  "rtl/ses_egress.sv",
  "rtl/ses_ahb_regs.sv",
  "rtl/ses_tap.sv",
  "rtl/ses_bist_seq.sv",
  "rtl/ses_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "hclk",
   "period_ns": 2.0,
   "target_ns": 2.0
  },
  {
   "port": "tap_tck",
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
   "port": "hresetn",
   "active": "low",
   "sync": true
  },
  {
   "port": "tap_trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ses_tb",
  "files": [
   "tb/ses_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=cold_flush",
   "+test=column3",
   "+test=credit_link",
   "+test=reset_core",
   "+test=reset_ahb,reset_tap,bist_link_rise",
   "+test=tap_mbist",
   "+test=keys",
   "+test=flush_order",
   "+test=ahb_regs,mbist_traffic,mbist_core_reset,flush_core_reset,ahb_reset_values,tap_update_edge",
   "+test=mbist_status_reset +stuck_bank=g_row[1].g_column[1].u_slice.g_bank[2]",
   "+test=power_up_reads +period_ns=4.0 +verilator+rand+reset+2"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/ses_model.py",
 "macros": [
  "fakeram_256x64",
  "ses_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top.mk",
  "sdc": [
   "constraints/ses_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_tags_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Survey of sort acceleration on FPGAs, section on merge sorting, Fig. 10 (sorting architecture with a feedback datapath)"
  ]
 }
}
