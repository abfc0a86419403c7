{
  "top": "rfi_canceller",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32_2p.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x16.sv",
    "rtl/sample_in.sv",
    "rtl/canceller_slot.sv",
    "rtl/sample_out.sv",
    "rtl/frame_capture.sv",
    "rtl/fft_engine.sv",
    "rtl/carrier_tracker.sv",
    "rtl/slot_allocator.sv",
    "rtl/apb_bridge.sv",
    "rtl/control_regs.sv",
    "rtl/rfi_canceller.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "tb_rfi_canceller",
    "files": ["model/rfi_model_pkg.sv", "tb/tb_rfi_canceller.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=passthrough+log_floor", "+test=workload", "+test=fft_fullscale", "+test=offbin+taps",
                 "+test=cadence+release", "+test=registers", "+test=seeds+guard", "+test=resets", "+test=carriers",
                 "+test=lone_slot", "+test=five_carriers", "+test=held_slot"]
  },
  "spec": "doc/spec.rst",
  "model": "model/rfi_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config_a.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
