{
  "top": "dir_slice",
  "files": [
    "rtl/ds_pkg.sv",
    "rtl/dir_slice.sv",
    "rtl/ds_bist.sv",
    "rtl/ds_clock_gate.sv",
    "rtl/ds_complete.sv",
    "rtl/ds_core.sv",
    "rtl/ds_ecc20_dec.sv",
    "rtl/ds_ecc20_enc.sv",
    "rtl/ds_ecc64_dec.sv",
    "rtl/ds_ecc64_enc.sv",
    "rtl/ds_errors.sv",
    "rtl/ds_fifo.sv",
    "rtl/ds_in_port.sv",
    "rtl/ds_in_queue.sv",
    "rtl/ds_issue.sv",
    "rtl/ds_lookup.sv",
    "rtl/ds_out_port.sv",
    "rtl/ds_pending.sv",
    "rtl/ds_plru.sv",
    "rtl/ds_regs.sv",
    "rtl/ds_reset_sync.sv",
    "rtl/ds_resp.sv",
    "rtl/ds_rf_64x64.sv",
    "rtl/ds_sram_256x128.sv",
    "rtl/ds_sram_256x32.sv",
    "rtl/ds_sync.sv",
    "rtl/ds_tap.sv",
    "rtl/ds_update.sv",
    "rtl/ds_version_bit.sv"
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
      "tb/ds_ref_pkg.sv",
      "tb/dir_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=sector",
      "+test=protocol",
      "+test=full,errors",
      "+test=resets,late_response",
      "+test=bist",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=core_reset_ports,bist_tap_reset,bist_core_reset,bist_drain_probe",
      "+test=bist_fault +read_fault_address=24 +read_fault_bit=1 +read_fault_reads=11",
      "+test=probe_passes_write_back,memory_probe_read_dirty,directory_grant,squash_free_wake,eviction_other_line,axi_ready_edges,deferred_install_probe,bist_drain_parked,served_write_back_flush,parked_victim"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ds_ref_pkg.sv",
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
