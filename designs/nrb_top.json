{
  "top": "nrb_top",
  "files": [
    "rtl/nrb_clk_gate.v",
    "rtl/nrb_clk_mux.v",
    "rtl/nrb_divider.v",
    "rtl/nrb_sync.v",
    "rtl/nrb_ram_sp.v",
    "rtl/nrb_rf_1r1w.v",
    "rtl/nrb_code_rom.v",
    "rtl/nrb_bfe_rotate.v",
    "rtl/nrb_bfe_popcount.v",
    "rtl/nrb_bfe.v",
    "rtl/nrb_chan_portreg.v",
    "rtl/nrb_rx.v",
    "rtl/nrb_seq.v",
    "rtl/nrb_bufctl.v",
    "rtl/nrb_unload.v",
    "rtl/nrb_chan.v",
    "rtl/nrb_apb_xfer.v",
    "rtl/nrb_apb.v",
    "rtl/nrb_clkgen.v",
    "rtl/nrb_stage.v",
    "rtl/nrb_arb.v",
    "rtl/nrb_crc32.v",
    "rtl/nrb_frame.v",
    "rtl/nrb_upport.v",
    "rtl/nrb_top.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.70922, "target_ns": 0.70922},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "nrb_tb",
    "files": [
      "tb/nrb_tb_pkg.sv",
      "tb/nrb_tb_phy.sv",
      "tb/nrb_tb_sink.sv",
      "tb/nrb_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=failures",
      "+test=diemix",
      "+test=backpressure",
      "+test=apb",
      "+test=drops",
      "+test=reset_core +then=counter_reset",
      "+test=reset_apb +then=copysweep",
      "+test=reset_both +then=dispatch",
      "+test=worstorder +then=copyorder",
      "+test=scanclock +then=corrected_stream",
      "+test=reset_rules +then=corners +verilator+rand+reset+2 +verilator+seed+1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/code.py",
  "macros": ["fakeram_256x64", "fakeregfile_128x64", "fakeram_256x128", "nrb_chan"],
  "platform": "asap7",
  "flow": {
    "config": "flow/nrb_top/config.mk",
    "sdc": ["constraints/nrb_top.func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
