{
  "top": "rake",
  "files": [
    "rtl/rake_clock_gate.sv",
    "rtl/rake_sync.sv",
    "rtl/rake_reset_sync.sv",
    "rtl/rake_sram.sv",
    "rtl/rake_ingress.sv",
    "rtl/rake_release.sv",
    "rtl/rake_deskew.sv",
    "rtl/rake_lane.sv",
    "rtl/rake_combiner.sv",
    "rtl/rake_chest.sv",
    "rtl/rake_weight.sv",
    "rtl/rake_regs.sv",
    "rtl/rake_slot.sv",
    "rtl/rake.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.233, "target_ns": 7.233},
    {"port": "hclk", "period_ns": 12.5, "target_ns": 12.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "rake_tb",
    "files": ["tb/rake_model.sv", "tb/rake_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 15,
    "plusargs": [
      "+test=sttd,shift_change,div_switch",
      "+test=closed_loop,field_mix,dpch_restart,pilot_bits",
      "+test=nodiv",
      "+test=skew510",
      "+test=skew_drop",
      "+test=finger_toggle",
      "+test=bursts,stall",
      "+test=tags_ahb,slots",
      "+test=resets,reset_hold",
      "+test=workload",
      "+test=finger_silent,retire_codes",
      "+test=disable_lag511"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rake_model.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rake_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
