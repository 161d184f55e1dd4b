`timescale 1ns / 1ps

module etsch_niu_reset_tb;

  localparam real CORE_PERIOD_NS = 0.9524;
  localparam real RING_PERIOD_NS = 20.0;
  localparam int  CORE_RELEASE = 40;       // core edges with rst_core_n low
  localparam int  DIVIDER_DELAY = 80;      // core edges from rst_core_n to div_rst_n
  localparam int  RUN_CYCLES = 1500;

  // DESIGN PORTS
  logic         clk_core;
  logic         div_rst_n;
  logic         rst_core_n;
  logic         rst_a_n;
  logic         rst_b_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         pa_awvalid, pa_awready;
  logic [4:0]   pa_awid;
  logic [39:0]  pa_awaddr;
  logic [7:0]   pa_awlen;
  logic [2:0]   pa_awsize;
  logic [1:0]   pa_awburst;
  logic         pa_awlock;
  logic [3:0]   pa_awcache;
  logic [2:0]   pa_awprot;
  logic [3:0]   pa_awqos;
  logic         pa_wvalid, pa_wready;
  logic [255:0] pa_wdata;
  logic [31:0]  pa_wstrb;
  logic         pa_wlast;
  logic         pa_bvalid, pa_bready;
  logic [4:0]   pa_bid;
  logic [1:0]   pa_bresp;
  logic         pa_arvalid, pa_arready;
  logic [4:0]   pa_arid;
  logic [39:0]  pa_araddr;
  logic [7:0]   pa_arlen;
  logic [2:0]   pa_arsize;
  logic [1:0]   pa_arburst;
  logic         pa_arlock;
  logic [3:0]   pa_arcache;
  logic [2:0]   pa_arprot;
  logic [3:0]   pa_arqos;
  logic         pa_rvalid, pa_rready;
  logic [4:0]   pa_rid;
  logic [255:0] pa_rdata;
  logic [1:0]   pa_rresp;
  logic         pa_rlast;
  logic         pb_awvalid, pb_awready;
  logic [3:0]   pb_awid;
  logic [39:0]  pb_awaddr;
  logic [7:0]   pb_awlen;
  logic [2:0]   pb_awsize;
  logic [1:0]   pb_awburst;
  logic         pb_awlock;
  logic [3:0]   pb_awcache;
  logic [2:0]   pb_awprot;
  logic [3:0]   pb_awqos;
  logic         pb_wvalid, pb_wready;
  logic [127:0] pb_wdata;
  logic [15:0]  pb_wstrb;
  logic         pb_wlast;
  logic         pb_bvalid, pb_bready;
  logic [3:0]   pb_bid;
  logic [1:0]   pb_bresp;
  logic         pb_arvalid, pb_arready;
  logic [3:0]   pb_arid;
  logic [39:0]  pb_araddr;
  logic [7:0]   pb_arlen;
  logic [2:0]   pb_arsize;
  logic [1:0]   pb_arburst;
  logic         pb_arlock;
  logic [3:0]   pb_arcache;
  logic [2:0]   pb_arprot;
  logic [3:0]   pb_arqos;
  logic         pb_rvalid, pb_rready;
  logic [3:0]   pb_rid;
  logic [127:0] pb_rdata;
  logic [1:0]   pb_rresp;
  logic         pb_rlast;
  logic         noc_req_valid;
  logic [255:0] noc_req_flit;
  logic [31:0]  noc_req_strb;
  logic         noc_req_head;
  logic         noc_req_tail;
  logic         noc_req_credit;
  logic         noc_rsp_valid;
  logic [8:0]   noc_rsp_tag;
  logic [7:0]   noc_rsp_beat;
  logic         noc_rsp_write;
  logic [1:0]   noc_rsp_status;
  logic [255:0] noc_rsp_data;
  logic         clk_ring;
  logic         rst_ring_n;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [5:0]   ring_node_id;

  etsch_niu dut (.*);

  // CLOCKS
  initial begin
    clk_core = 0;
    forever begin
      #(CORE_PERIOD_NS / 2.0) clk_core = 1;
      #(CORE_PERIOD_NS / 2.0) clk_core = 0;
    end
  end

  initial begin
    clk_ring = 0;
    #(3.3);
    forever begin
      #(RING_PERIOD_NS / 2.0) clk_ring = 1;
      #(RING_PERIOD_NS / 2.0) clk_ring = 0;
    end
  end

  // STIMULUS
  // Every initiator offers a transfer from time zero on, so a port that lets one
  // through before it leaves reset sends a request.
  initial begin
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    ring_node_id = 6'd37;
    ring_in_valid = 0;
    ring_in_data = '0;
    noc_req_credit = 0;
    noc_rsp_valid = 0;
    noc_rsp_tag = '0;
    noc_rsp_beat = '0;
    noc_rsp_write = 0;
    noc_rsp_status = '0;
    noc_rsp_data = '0;

    {pa_awvalid, pa_wvalid, pa_arvalid} = 3'b111;
    {pa_bready, pa_rready} = 2'b11;
    {pa_awid, pa_awaddr, pa_awlen, pa_awsize, pa_awburst} = {5'd1, 40'h10_0000, 8'd0, 3'd5, 2'd1};
    {pa_awlock, pa_awcache, pa_awprot, pa_awqos} = '0;
    {pa_arid, pa_araddr, pa_arlen, pa_arsize, pa_arburst} = {5'd2, 40'h20_0000, 8'd0, 3'd5, 2'd1};
    {pa_arlock, pa_arcache, pa_arprot, pa_arqos} = '0;
    pa_wdata = {8{32'hA5A5_0001}};
    pa_wstrb = '1;
    pa_wlast = 1;
    {pb_awvalid, pb_wvalid, pb_arvalid} = 3'b111;
    {pb_bready, pb_rready} = 2'b11;
    {pb_awid, pb_awaddr, pb_awlen, pb_awsize, pb_awburst} = {4'd3, 40'h30_0000, 8'd0, 3'd4, 2'd1};
    {pb_awlock, pb_awcache, pb_awprot, pb_awqos} = '0;
    {pb_arid, pb_araddr, pb_arlen, pb_arsize, pb_arburst} = {4'd4, 40'h40_0000, 8'd0, 3'd4, 2'd1};
    {pb_arlock, pb_arcache, pb_arprot, pb_arqos} = '0;
    pb_wdata = {4{32'h5A5A_0002}};
    pb_wstrb = '1;
    pb_wlast = 1;

    rst_core_n = 0;
    rst_a_n = 0;
    rst_b_n = 0;
    rst_ring_n = 0;
    div_rst_n = 0;
    repeat (CORE_RELEASE) @(negedge clk_core);
    rst_core_n = 1;
    rst_a_n = 1;
    rst_b_n = 1;
    repeat (DIVIDER_DELAY) @(negedge clk_core);
    div_rst_n = 1;
  end

  initial begin
    repeat (5) @(negedge clk_ring);
    rst_ring_n = 1;
  end

  // CHECKS
  int  cycle = 0;
  int  errors = 0;
  int  requests = 0;
  int  port_a_up = -1;
  int  port_b_up = -1;
  int  ring_cycle = 0;

  task automatic complain(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  always @(negedge clk_ring) begin
    ring_cycle++;
    if (ring_cycle > 4 && $isunknown(ring_out_valid)) complain("ring_out_valid unknown after the ring reset");
  end

  always @(negedge clk_core) begin
    cycle++;

    // the core reset has acted after its synchronizer
    if (cycle > 4) begin
      if ($isunknown(noc_req_valid)) complain("noc_req_valid unknown");
      if ($isunknown(scan_out)) complain("scan_out unknown");
      // The RTL ties the scan outputs low; the chains that drive them come
      // in layout, so only this RTL check holds them to zero.
      if (scan_out !== 16'd0) complain("scan_out not tied low in the RTL");
      if (noc_req_valid === 1'b1) begin
        requests++;
        if ($isunknown({noc_req_head, noc_req_tail, noc_req_strb, noc_req_flit[94:0]}))
          complain("request flit with unknown control or header bits");
        if (port_a_up < 0 && port_b_up < 0) complain("request sent before either port left reset");
        if (cycle < CORE_RELEASE + 1024) complain("request sent inside the quiet window after the core reset");
      end
    end

    // a port has left reset once its ready outputs are defined and high
    if (port_a_up < 0 && pa_arready === 1'b1) port_a_up = cycle;
    if (port_b_up < 0 && pb_arready === 1'b1) port_b_up = cycle;
    if (div_rst_n && cycle > CORE_RELEASE + DIVIDER_DELAY + 16) begin
      if ($isunknown({pa_awready, pa_wready, pa_arready, pa_rvalid, pa_bvalid})) complain("port A control output unknown");
      if ($isunknown({pb_awready, pb_wready, pb_arready, pb_rvalid, pb_bvalid})) complain("port B control output unknown");
    end
    if (!div_rst_n && (port_a_up >= 0 || port_b_up >= 0)) complain("a port is ready before the divider runs");

    if (cycle == RUN_CYCLES) begin
      if (port_a_up < 0 || port_b_up < 0) complain("a port never left reset");
      if (requests == 0) complain("no request after the quiet window");
      $display("ports up at core cycles %0d (A) and %0d (B), %0d request flits", port_a_up, port_b_up, requests);
      if (errors == 0) $display("RESET CHECK PASS");
      else $display("RESET CHECK FAIL %0d errors", errors);
      $finish;
    end
  end

endmodule
