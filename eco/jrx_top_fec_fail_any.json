{
  "top": "jrx_top",
  "files": [
    "build/trials/fec_fail_any/src/rtl/jrx_sync.sv",
    "build/trials/fec_fail_any/src/rtl/jrx_reset_sync.sv",
    "build/trials/fec_fail_any/src/rtl/jrx_clock_gate.sv",
    "build/trials/fec_fail_any/src/rtl/jrx_lane_config.sv",
    "build/trials/fec_fail_any/src/rtl/jrx_capture.sv",
    "build/trials/fec_fail_any/src/rtl/jrx_block_align.sv",
    "build/trials/fec_fail_any/src/rtl/jrx_sh_decode.sv",
    "build/trials/fec_fail_any/src/rtl/jrx_crc12_check.sv",
    "build/trials/fec_fail_any/src/rtl/jrx_fec_syndrome.sv",
    "build/trials/fec_fail_any/src/rtl/jrx_burst_locator.sv",
    "build/trials/fec_fail_any/src/rtl/jrx_skew_reserve.sv",
    "build/trials/fec_fail_any/src/rtl/jrx_ebuf_write.sv",
    "build/trials/fec_fail_any/src/rtl/jrx_corr_record.sv",
    "build/trials/fec_fail_any/src/rtl/jrx_lane.sv",
    "build/trials/fec_fail_any/src/rtl/jrx_axi_regs.sv",
    "build/trials/fec_fail_any/src/rtl/jrx_demapper.sv",
    "build/trials/fec_fail_any/src/rtl/jrx_ebuf_ram.sv",
    "build/trials/fec_fail_any/src/rtl/jrx_lane_monitor.sv",
    "build/trials/fec_fail_any/src/rtl/jrx_link_control.sv",
    "build/trials/fec_fail_any/src/rtl/jrx_read_side.sv",
    "build/trials/fec_fail_any/src/rtl/jrx_sysref_capture.sv",
    "build/trials/fec_fail_any/src/rtl/jrx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "cfg_clk", "period_ns": 1.882353, "target_ns": 1.882353},
    {"port": "lane_clk0", "period_ns": 2.509804, "target_ns": 2.509804},
    {"port": "lane_clk1", "period_ns": 2.509804, "target_ns": 2.509804},
    {"port": "lane_clk2", "period_ns": 2.509804, "target_ns": 2.509804},
    {"port": "lane_clk3", "period_ns": 2.509804, "target_ns": 2.509804}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false},
    {"port": "lane_rst_n0", "active": "low", "sync": false},
    {"port": "lane_rst_n1", "active": "low", "sync": false},
    {"port": "lane_rst_n2", "active": "low", "sync": false},
    {"port": "lane_rst_n3", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "jrx_tb",
    "files": [
      "build/trials/fec_fail_any/src/model/jrx_ref_pkg.sv",
      "build/trials/fec_fail_any/src/tb/jrx_tb_if.sv",
      "build/trials/fec_fail_any/src/tb/jrx_tb_pkg.sv",
      "build/trials/fec_fail_any/src/tb/jrx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=fec",
      "+test=crc",
      "+test=lock",
      "+test=skew_fec",
      "+test=skew_crc",
      "+test=reset_core +then=fec_fail_any",
      "+test=reset_cfg +then=fec_detect_change",
      "+test=reset_lane +then=fec_detect",
      "+test=sysref",
      "+test=regs",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/trials/fec_fail_any/src/model/jrx_ref_pkg.sv",
  "macros": ["fakeregfile_64x64", "jrx_lane"],
  "platform": "asap7",
  "flow": {
    "config": "flow/jrx_top/setup.tcl",
    "sdc": ["constraints/jrx_top_flow.sdc"]
  },
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
