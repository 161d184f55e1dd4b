{
  "top": "etsch_niu",
  "files": [
    "rtl/etsch_niu.sv",
    "rtl/niu_admission.sv",
    "rtl/niu_chunk_alloc.sv",
    "rtl/niu_clock_gate.sv",
    "rtl/niu_clock_mux.sv",
    "rtl/niu_clocks.sv",
    "rtl/niu_entry_finder.sv",
    "rtl/niu_head_select.sv",
    "rtl/niu_packetizer.sv",
    "rtl/niu_port_a.sv",
    "rtl/niu_port_b.sv",
    "rtl/niu_port_fifo.sv",
    "rtl/niu_port_skid.sv",
    "rtl/niu_port_unit.sv",
    "rtl/niu_regfile_128x64.sv",
    "rtl/niu_regs.sv",
    "rtl/niu_release_a.sv",
    "rtl/niu_release_b.sv",
    "rtl/niu_release_ctrl.sv",
    "rtl/niu_reset_sync.sv",
    "rtl/niu_ring_node.sv",
    "rtl/niu_rsp_buffer_a.sv",
    "rtl/niu_rsp_buffer_b.sv",
    "rtl/niu_rsp_ingress.sv",
    "rtl/niu_secded_dec.sv",
    "rtl/niu_secded_enc.sv",
    "rtl/niu_sram_256x128.sv",
    "rtl/niu_sram_256x32.sv",
    "rtl/niu_sram_256x64.sv",
    "rtl/niu_sync.sv",
    "rtl/niu_tracker.sv",
    "rtl/niu_tracker_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9524,
      "target_ns": 0.9524
    },
    {
      "port": "clk_ring",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_a_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_b_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "div_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "etsch_niu_tb",
    "files": [
      "tb/niu_reference_model.sv",
      "tb/axi_master.sv",
      "tb/noc_responder.sv",
      "tb/ring_master.sv",
      "tb/etsch_niu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 15,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=rt500,late_b,idle_ring_b,skip_b +seed=2",
      "+test=one_id,follow_wait,head_wait,write_head_wait,one_id_both +seed=3",
      "+test=credit_write,b_write_heads +seed=4",
      "+test=reset_core,reset_packet,reset_core_fragmented +seed=5",
      "+test=reset_ports,reset_w_edge,reset_b_fragmented,reset_queues +seed=6",
      "+test=reset_ring_div,reset_b_slots +seed=7",
      "+test=ecc_ring +seed=8",
      "+test=bursts +seed=9",
      "+test=exhaust,list_heads,long_read,wrap_fill +seed=10",
      "+test=mixed +seed=11",
      "+test=mixed +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/niu_reference_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_rate_a_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
