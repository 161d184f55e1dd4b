// Stand-in top whose request valid comes from a flop without reset.
module etsch_niu #(
  parameter int TRACKER_ENTRIES = 416,
  parameter int NOC_CREDITS     = 16
) (
  input  logic         clk_core, div_rst_n, rst_core_n, rst_a_n, rst_b_n, test_mode, scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         pa_awvalid,  output logic pa_awready,
  input  logic [4:0]   pa_awid,     input  logic [39:0] pa_awaddr,
  input  logic [7:0]   pa_awlen,    input  logic [2:0]  pa_awsize,
  input  logic [1:0]   pa_awburst,  input  logic        pa_awlock,
  input  logic [3:0]   pa_awcache,  input  logic [2:0]  pa_awprot,
  input  logic [3:0]   pa_awqos,
  input  logic         pa_wvalid,   output logic pa_wready,
  input  logic [255:0] pa_wdata,    input  logic [31:0] pa_wstrb,   input logic pa_wlast,
  output logic         pa_bvalid,   input  logic pa_bready,
  output logic [4:0]   pa_bid,      output logic [1:0] pa_bresp,
  input  logic         pa_arvalid,  output logic pa_arready,
  input  logic [4:0]   pa_arid,     input  logic [39:0] pa_araddr,
  input  logic [7:0]   pa_arlen,    input  logic [2:0]  pa_arsize,
  input  logic [1:0]   pa_arburst,  input  logic        pa_arlock,
  input  logic [3:0]   pa_arcache,  input  logic [2:0]  pa_arprot,
  input  logic [3:0]   pa_arqos,
  output logic         pa_rvalid,   input  logic pa_rready,
  output logic [4:0]   pa_rid,      output logic [255:0] pa_rdata,
  output logic [1:0]   pa_rresp,    output logic pa_rlast,
  input  logic         pb_awvalid,  output logic pb_awready,
  input  logic [3:0]   pb_awid,     input  logic [39:0] pb_awaddr,
  input  logic [7:0]   pb_awlen,    input  logic [2:0]  pb_awsize,
  input  logic [1:0]   pb_awburst,  input  logic        pb_awlock,
  input  logic [3:0]   pb_awcache,  input  logic [2:0]  pb_awprot,
  input  logic [3:0]   pb_awqos,
  input  logic         pb_wvalid,   output logic pb_wready,
  input  logic [127:0] pb_wdata,    input  logic [15:0] pb_wstrb,   input logic pb_wlast,
  output logic         pb_bvalid,   input  logic pb_bready,
  output logic [3:0]   pb_bid,      output logic [1:0] pb_bresp,
  input  logic         pb_arvalid,  output logic pb_arready,
  input  logic [3:0]   pb_arid,     input  logic [39:0] pb_araddr,
  input  logic [7:0]   pb_arlen,    input  logic [2:0]  pb_arsize,
  input  logic [1:0]   pb_arburst,  input  logic        pb_arlock,
  input  logic [3:0]   pb_arcache,  input  logic [2:0]  pb_arprot,
  input  logic [3:0]   pb_arqos,
  output logic         pb_rvalid,   input  logic pb_rready,
  output logic [3:0]   pb_rid,      output logic [127:0] pb_rdata,
  output logic [1:0]   pb_rresp,    output logic pb_rlast,
  output logic         noc_req_valid,
  output logic [255:0] noc_req_flit,
  output logic [31:0]  noc_req_strb,
  output logic         noc_req_head,
  output logic         noc_req_tail,
  input  logic         noc_req_credit,
  input  logic         noc_rsp_valid,
  input  logic [8:0]   noc_rsp_tag,
  input  logic [7:0]   noc_rsp_beat,
  input  logic         noc_rsp_write,
  input  logic [1:0]   noc_rsp_status,
  input  logic [255:0] noc_rsp_data,
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic [5:0]   ring_node_id
);
  // CONTROL WITHOUT RESET
  logic request_pending;

  always_ff @(posedge clk_core) request_pending <= request_pending & pa_arvalid;

  assign noc_req_valid = request_pending;
  assign noc_req_flit = {pa_araddr, 216'd0};
  assign noc_req_strb = '0;
  assign noc_req_head = request_pending;
  assign noc_req_tail = request_pending;
  assign scan_out = '0;
  assign {pa_awready, pa_wready, pa_arready} = {3{rst_a_n}};
  assign {pa_bvalid, pa_bid, pa_bresp, pa_rvalid, pa_rid, pa_rdata, pa_rresp, pa_rlast} = '0;
  assign {pb_awready, pb_wready, pb_arready} = {3{rst_b_n}};
  assign {pb_bvalid, pb_bid, pb_bresp, pb_rvalid, pb_rid, pb_rdata, pb_rresp, pb_rlast} = '0;
  assign {ring_out_valid, ring_out_data} = '0;

endmodule
