{
  "top": "jrx_lane",
  "files": [
    "build/trials/emb_loss3/src/rtl/jrx_sync.sv",
    "build/trials/emb_loss3/src/rtl/jrx_reset_sync.sv",
    "build/trials/emb_loss3/src/rtl/jrx_clock_gate.sv",
    "build/trials/emb_loss3/src/rtl/jrx_lane_config.sv",
    "build/trials/emb_loss3/src/rtl/jrx_capture.sv",
    "build/trials/emb_loss3/src/rtl/jrx_block_align.sv",
    "build/trials/emb_loss3/src/rtl/jrx_sh_decode.sv",
    "build/trials/emb_loss3/src/rtl/jrx_crc12_check.sv",
    "build/trials/emb_loss3/src/rtl/jrx_fec_syndrome.sv",
    "build/trials/emb_loss3/src/rtl/jrx_burst_locator.sv",
    "build/trials/emb_loss3/src/rtl/jrx_skew_reserve.sv",
    "build/trials/emb_loss3/src/rtl/jrx_ebuf_write.sv",
    "build/trials/emb_loss3/src/rtl/jrx_corr_record.sv",
    "build/trials/emb_loss3/src/rtl/jrx_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "lane_clk", "period_ns": 2.509804, "target_ns": 2.509804}
  ],
  "reset": {"port": "lane_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "jrx_tb",
    "instance": "dut.u_lane0",
    "files": [
      "build/trials/emb_loss3/src/rtl/jrx_axi_regs.sv",
      "build/trials/emb_loss3/src/rtl/jrx_demapper.sv",
      "build/trials/emb_loss3/src/rtl/jrx_ebuf_ram.sv",
      "build/trials/emb_loss3/src/rtl/jrx_lane_monitor.sv",
      "build/trials/emb_loss3/src/rtl/jrx_link_control.sv",
      "build/trials/emb_loss3/src/rtl/jrx_read_side.sv",
      "build/trials/emb_loss3/src/rtl/jrx_sysref_capture.sv",
      "build/trials/emb_loss3/src/rtl/jrx_top.sv",
      "build/trials/emb_loss3/src/model/jrx_ref_pkg.sv",
      "build/trials/emb_loss3/src/tb/jrx_tb_if.sv",
      "build/trials/emb_loss3/src/tb/jrx_tb_pkg.sv",
      "build/trials/emb_loss3/src/tb/jrx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": {
      "workload": "+period_ns=0.941176 +test=workload",
      "fec": "+period_ns=0.941176 +test=fec",
      "crc": "+period_ns=0.941176 +test=crc",
      "lock": "+period_ns=0.941176 +test=lock +then=emb_loss3",
      "skew_fec": "+period_ns=0.941176 +test=skew_fec",
      "skew_crc": "+period_ns=0.941176 +test=skew_crc",
      "reset_core": "+period_ns=0.941176 +test=reset_core",
      "reset_cfg": "+period_ns=0.941176 +test=reset_cfg +then=fec_detect_change",
      "reset_lane": "+period_ns=0.941176 +test=reset_lane +then=fec_detect",
      "sysref": "+period_ns=0.941176 +test=sysref",
      "regs": "+period_ns=0.941176 +test=regs",
      "random": "+period_ns=0.941176 +test=random"
    }
  },
  "spec": "doc/specification.rst",
  "model": "build/trials/emb_loss3/src/model/jrx_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/jrx_lane/setup.tcl",
    "sdc": ["constraints/jrx_lane_flow.sdc"]
  },
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
