{
 "top": "sector",
 "files": [
  "rtl/common/pampero_pkg.sv",
  "rtl/common/clock_gate.sv",
  "rtl/common/sram_2p_512x32.sv",
  "rtl/sector/strip_in.sv",
  "rtl/sector/strip_cal.sv",
  "rtl/sector/ring_write.sv",
  "rtl/sector/ring_read.sv",
  "rtl/sector/window_cut.sv",
  "rtl/sector/sector_regs.sv",
  "rtl/sector/sector_bist.sv",
  "rtl/sector/sector.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.333,
   "target_ns": 8.333
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "pampero_tb",
  "files": [
   "rtl/common/sync2.sv",
   "rtl/common/reset_sync.sv",
   "rtl/common/sram_1p_512x16.sv",
   "rtl/top/cluster_in.sv",
   "rtl/top/read_address.sv",
   "rtl/top/xing_ctrl.sv",
   "rtl/top/window_merge.sv",
   "rtl/top/peak_find.sv",
   "rtl/top/disc_lookup.sv",
   "rtl/top/result_out.sv",
   "rtl/top/reg_ring.sv",
   "rtl/top/reg_bridge.sv",
   "rtl/top/top_regs.sv",
   "rtl/top/bist_seq.sv",
   "rtl/top/table_collar.sv",
   "rtl/top/pampero.sv",
   "tb/pampero_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_sector0",
  "plusargs": [
   "+test=workload",
   "+test=range",
   "+test=windows",
   "+test=strips",
   "+test=frames",
   "+test=ring",
   "+test=bist",
   "+test=cal_write",
   "+test=core_reset",
   "+test=ring_reset",
   "+test=both_resets +seed=1",
   "+test=both_resets +seed=2"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/pampero_model.py",
 "macros": [
  "RM_IHPSG13_2P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/sector/config.mk",
  "sdc": [
   "constraints/sector_func.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": 17000
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}