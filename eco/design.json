{
  "top": "dir_slice",
  "files": [
    "build/eco/src/rtl/ds_pkg.sv",
    "build/eco/src/rtl/dir_slice.sv",
    "build/eco/src/rtl/ds_bist.sv",
    "build/eco/src/rtl/ds_clock_gate.sv",
    "build/eco/src/rtl/ds_complete.sv",
    "build/eco/src/rtl/ds_core.sv",
    "build/eco/src/rtl/ds_ecc20_dec.sv",
    "build/eco/src/rtl/ds_ecc20_enc.sv",
    "build/eco/src/rtl/ds_ecc64_dec.sv",
    "build/eco/src/rtl/ds_ecc64_enc.sv",
    "build/eco/src/rtl/ds_errors.sv",
    "build/eco/src/rtl/ds_fifo.sv",
    "build/eco/src/rtl/ds_in_port.sv",
    "build/eco/src/rtl/ds_in_queue.sv",
    "build/eco/src/rtl/ds_issue.sv",
    "build/eco/src/rtl/ds_lookup.sv",
    "build/eco/src/rtl/ds_out_port.sv",
    "build/eco/src/rtl/ds_pending.sv",
    "build/eco/src/rtl/ds_plru.sv",
    "build/eco/src/rtl/ds_regs.sv",
    "build/eco/src/rtl/ds_reset_sync.sv",
    "build/eco/src/rtl/ds_resp.sv",
    "build/eco/src/rtl/ds_rf_64x64.sv",
    "build/eco/src/rtl/ds_sram_256x128.sv",
    "build/eco/src/rtl/ds_sram_256x32.sv",
    "build/eco/src/rtl/ds_sync.sv",
    "build/eco/src/rtl/ds_tap.sv",
    "build/eco/src/rtl/ds_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "tap_tck",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dir_slice_tb",
    "files": [
      "build/eco/src/tb/ds_ref_pkg.sv",
      "build/eco/src/tb/dir_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=sector",
      "+test=protocol",
      "+test=full",
      "+test=errors",
      "+test=resets",
      "+test=late_response",
      "+test=bist",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/ds_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "HORUS: Large Scale SMP Using AMD Opteron Processors"
    ]
  }
}
