{
  "top": "lpc_part",
  "files": [
    "rtl/lib/lpc_clk_gate.sv",
    "rtl/lib/lpc_rst_sync.sv",
    "rtl/lib/lpc_sram_hist.sv",
    "rtl/lib/lpc_sram_lag.sv",
    "rtl/lib/lpc_sram_smp.sv",
    "rtl/lib/lpc_sram_table.sv",
    "rtl/lib/lpc_sync2.sv",
    "rtl/part/lag_bank.sv",
    "rtl/part/lag_store.sv",
    "rtl/part/lpc_part.sv",
    "rtl/part/part_ctl.sv",
    "rtl/part/seg_shift.sv",
    "rtl/part/smp_buf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lpc_tb",
    "files": [
      "rtl/top/apb_bridge.sv",
      "rtl/top/apb_regs.sv",
      "rtl/top/cordic.sv",
      "rtl/top/lpc_top.sv",
      "rtl/top/peak_search.sv",
      "rtl/top/probe_gen.sv",
      "rtl/top/probe_hist.sv",
      "rtl/top/record_out.sv",
      "rtl/top/rep_table.sv",
      "rtl/top/rx_in.sv",
      "rtl/top/seg_reader.sv",
      "rtl/top/sequencer.sv",
      "rtl/top/unwrap.sv",
      "tb/lpc_ref_pkg.sv",
      "tb/lpc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=boundary +random_start +verilator+rand+reset+2 +verilator+seed+3",
      "+test=nrep +random_start +verilator+rand+reset+2 +verilator+seed+4",
      "+test=backpressure",
      "+test=first +random_start +verilator+rand+reset+2 +verilator+seed+5",
      "+test=resets +random_start +verilator+rand+reset+2 +verilator+seed+6",
      "+test=sweep",
      "+test=registers +random_start +verilator+rand+reset+2 +verilator+seed+2",
      "+test=random +random_start +verilator+rand+reset+2 +verilator+seed+1",
      "+test=overrun",
      "+test=scan"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lpc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lpc_part/config.mk",
    "sdc": [
      "constraints/lpc_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
