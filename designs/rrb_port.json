{
  "top": "rrb_port",
  "files": [
    "rtl/rrb_secded_pkg.sv",
    "rtl/rrb_clock_gate.sv",
    "rtl/rrb_crc.sv",
    "rtl/rrb_desc.sv",
    "rtl/rrb_hold.sv",
    "rtl/rrb_pack.sv",
    "rtl/rrb_port.sv",
    "rtl/rrb_port_in.sv",
    "rtl/rrb_port_out.sv",
    "rtl/rrb_ring.sv",
    "rtl/rrb_secded_check.sv",
    "rtl/rrb_secded_dec.sv",
    "rtl/rrb_secded_enc.sv",
    "rtl/rrb_sram_256x32.sv",
    "rtl/rrb_sram_256x64.sv",
    "rtl/rrb_wbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "etrog_rrb_tb",
    "files": [
      "rtl/etrog_rrb.sv",
      "rtl/rrb_ack_in.sv",
      "rtl/rrb_apb.sv",
      "rtl/rrb_arbiter.sv",
      "rtl/rrb_link_mux.sv",
      "rtl/rrb_regs.sv",
      "rtl/rrb_replay.sv",
      "rtl/rrb_reset.sv",
      "rtl/rrb_sync.sv",
      "tb/rrb_tb_pkg.sv",
      "tb/rrb_controller_pkg.sv",
      "tb/rrb_apb_master.sv",
      "tb/etrog_rrb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=saturation",
      "+test=replay",
      "+test=acknak",
      "+test=credit",
      "+test=ecc",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=ports",
      "+test=window",
      "+test=order"
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/interface.rst",
  "model": "model/rrb_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rrb_port.mk",
    "sdc": [
      "constraints/rrb_port/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stall_cycles",
    "claimed": 0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}