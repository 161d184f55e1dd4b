`timescale 1ns / 1ps

module etsch_niu_reset_tb;

  localparam real CORE_PERIOD_NS = 0.9524;
  localparam real RING_PERIOD_NS = 20.0;
  localparam int  CORE_RELEASE = 40;       // core edges with rst_core_n low
  localparam int  DIVIDER_DELAY = 80;      // core edges from rst_core_n to div_rst_n
  localparam int  RUN_CYCLES = 1500;
  localparam int  TRAFFIC_CYCLES = 3000;
  localparam int  RESET_AT = 1400;         // mid-traffic reset of the divider and one port
  localparam int  RESET_LENGTH = 16;
  localparam int  ADMISSION_SLACK = 8;     // core cycles in which a request granted before a reset may still leave
  localparam int  ROUND_TRIP = 30;
  localparam int  CREDIT_DELAY = 4;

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

  // RUN STATE
  int  cycle = 0;
  int  errors = 0;
  int  requests = 0;
  int  requests_after = 0;         // requests of the second epoch
  int  port_a_up = -1;
  int  port_b_up = -1;
  int  reset_fall = -1;
  int  ring_cycle = 0;

  // STIMULUS
  // Every initiator offers a transfer from time zero on, so a port that lets one
  // through before it leaves reset sends a request. The IDs change with the
  // epoch at a mid-traffic reset, so that a request or a response of the
  // first epoch is known after it.
  //
  // Cases (+case=):
  //   power_on        the order of the integration notes
  //   div_a_power_on  div_rst_n and rst_a_n released in the same cycle at power-up
  //   div_b_power_on  the same with rst_b_n
  //   div_a_traffic   div_rst_n and rst_a_n low together in mid-traffic, released in the same cycle
  //   div_b_traffic   the same with rst_b_n
  string test_case;
  bit    traffic;
  int    reset_port;
  bit    epoch;
  int    run_cycles;
  int    released = -1;            // cycle of the last release of div_rst_n

  function automatic logic [4:0] a_read_id(bit second);
    return second ? 5'd6 : 5'd2;
  endfunction

  function automatic logic [4:0] a_write_id(bit second);
    return second ? 5'd5 : 5'd1;
  endfunction

  function automatic logic [3:0] b_read_id(bit second);
    return second ? 4'd12 : 4'd4;
  endfunction

  function automatic logic [3:0] b_write_id(bit second);
    return second ? 4'd11 : 4'd3;
  endfunction

  always_comb begin
    pa_arid = a_read_id(epoch);
    pa_awid = a_write_id(epoch);
    pb_arid = b_read_id(epoch);
    pb_awid = b_write_id(epoch);
  end

  task automatic port_pins(int port, logic level);
    if (port == 0) rst_a_n = level;
    else rst_b_n = level;
  endtask

  initial begin
    test_case = "power_on";
    void'($value$plusargs("case=%s", test_case));
    traffic = test_case == "div_a_traffic" || test_case == "div_b_traffic";
    reset_port = (test_case == "div_b_power_on" || test_case == "div_b_traffic") ? 1 : 0;
    run_cycles = traffic ? TRAFFIC_CYCLES : RUN_CYCLES;
    if (!(test_case inside {"power_on", "div_a_power_on", "div_b_power_on", "div_a_traffic", "div_b_traffic"}))
      $fatal(1, "unknown case %s", test_case);
    epoch = 0;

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
    {pa_awaddr, pa_awlen, pa_awsize, pa_awburst} = {40'h10_0000, 8'd0, 3'd5, 2'd1};
    {pa_awlock, pa_awcache, pa_awprot, pa_awqos} = '0;
    {pa_araddr, pa_arlen, pa_arsize, pa_arburst} = {40'h20_0000, 8'd0, 3'd5, 2'd1};
    {pa_arlock, pa_arcache, pa_arprot, pa_arqos} = '0;
    pa_wdata = {8{32'hA5A5_0001}};
    pa_wstrb = '1;
    pa_wlast = 1;
    {pb_awvalid, pb_wvalid, pb_arvalid} = 3'b111;
    {pb_bready, pb_rready} = 2'b11;
    {pb_awaddr, pb_awlen, pb_awsize, pb_awburst} = {40'h30_0000, 8'd0, 3'd4, 2'd1};
    {pb_awlock, pb_awcache, pb_awprot, pb_awqos} = '0;
    {pb_araddr, pb_arlen, pb_arsize, pb_arburst} = {40'h40_0000, 8'd0, 3'd4, 2'd1};
    {pb_arlock, pb_arcache, pb_arprot, pb_arqos} = '0;
    pb_wdata = {4{32'h5A5A_0002}};
    pb_wstrb = '1;
    pb_wlast = 1;

    // POWER-ON
    // In the div_*_power_on cases one port's reset is released together with div_rst_n.
    rst_core_n = 0;
    rst_a_n = 0;
    rst_b_n = 0;
    rst_ring_n = 0;
    div_rst_n = 0;
    repeat (CORE_RELEASE) @(negedge clk_core);
    rst_core_n = 1;
    rst_a_n = 1;
    rst_b_n = 1;
    if (test_case == "div_a_power_on" || test_case == "div_b_power_on") port_pins(reset_port, 0);
    repeat (DIVIDER_DELAY) @(negedge clk_core);
    div_rst_n = 1;
    port_pins(reset_port, 1);
    released = cycle;

    // MID-TRAFFIC RESET
    // div_rst_n and one port reset fall and rise in the same cycles.
    if (traffic) begin
      while (cycle < RESET_AT) @(negedge clk_core);
      div_rst_n = 0;
      port_pins(reset_port, 0);
      epoch = 1;
      reset_fall = cycle;
      port_a_up = -1;
      port_b_up = -1;
      repeat (RESET_LENGTH) @(negedge clk_core);
      div_rst_n = 1;
      port_pins(reset_port, 1);
      released = cycle;
    end
  end

  initial begin
    repeat (5) @(negedge clk_ring);
    rst_ring_n = 1;
  end

  // NOC
  // Each flit returns its credit, each read header gets its beat and each
  // write tail its packet response, one response a cycle.
  typedef struct {
    int tag;
    bit write;
    int due;
  } response_t;

  response_t responses[$];
  int        credit_due[$];
  int        write_tag;

  always @(negedge clk_core) begin
    noc_req_credit <= 0;
    noc_rsp_valid <= 0;
    if (cycle > 4 && noc_req_valid === 1'b1) begin
      credit_due.push_back(cycle + CREDIT_DELAY);
      if (noc_req_head === 1'b1 && noc_req_flit[9] === 1'b0)
        responses.push_back('{int'(noc_req_flit[8:0]), 1'b0, cycle + ROUND_TRIP});
      else if (noc_req_head === 1'b1)
        write_tag = int'(noc_req_flit[8:0]);
      if (noc_req_head !== 1'b1 && noc_req_tail === 1'b1)
        responses.push_back('{write_tag, 1'b1, cycle + ROUND_TRIP});
    end
    if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      noc_req_credit <= 1;
    end
    if (responses.size() > 0 && responses[0].due <= cycle) begin
      noc_rsp_valid <= 1;
      noc_rsp_tag <= 9'(responses[0].tag);
      noc_rsp_beat <= '0;
      noc_rsp_write <= responses[0].write;
      noc_rsp_status <= '0;
      noc_rsp_data <= {8{32'(responses[0].tag)}};
      void'(responses.pop_front());
    end
  end

  // CHECKS

  task automatic complain(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  function automatic bit first_epoch_request(logic [255:0] flit);
    if (flit[10] === 1'b0) return flit[21:17] === (flit[9] ? a_write_id(0) : a_read_id(0));
    return flit[20:17] === (flit[9] ? b_write_id(0) : b_read_id(0));
  endfunction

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
        if (port_a_up < 0 && port_b_up < 0 && reset_fall < 0) complain("request sent before either port left reset");
        if (cycle < CORE_RELEASE + 1024) complain("request sent inside the quiet window after the core reset");
        if (noc_req_head === 1'b1 && reset_fall >= 0) begin
          if (first_epoch_request(noc_req_flit)) begin
            if (cycle > reset_fall + ADMISSION_SLACK)
              complain($sformatf("request of port %0d id %0d from before the reset sent %0d cycles after it",
                                 noc_req_flit[10], noc_req_flit[21:17], cycle - reset_fall));
          end else begin
            requests_after++;
          end
        end
      end
    end

    // a port has left reset once its ready outputs are defined and high
    if (!(reset_fall >= 0 && released < reset_fall)) begin
      if (port_a_up < 0 && pa_arready === 1'b1) port_a_up = cycle;
      if (port_b_up < 0 && pb_arready === 1'b1) port_b_up = cycle;
    end
    if (released >= 0 && cycle > released + 16) begin
      if ($isunknown({pa_awready, pa_wready, pa_arready, pa_rvalid, pa_bvalid})) complain("port A control output unknown");
      if ($isunknown({pb_awready, pb_wready, pb_arready, pb_rvalid, pb_bvalid})) complain("port B control output unknown");
    end
    if (released < 0 && (port_a_up >= 0 || port_b_up >= 0)) complain("a port is ready before the divider runs");

    // no response to a transfer of the first epoch once the ports have reopened
    if (reset_fall >= 0 && port_a_up >= 0) begin
      if (pa_rvalid === 1'b1 && pa_rid === a_read_id(0)) complain("port A R beat of a read from before the reset");
      if (pa_bvalid === 1'b1 && pa_bid === a_write_id(0)) complain("port A B response of a write from before the reset");
    end
    if (reset_fall >= 0 && port_b_up >= 0) begin
      if (pb_rvalid === 1'b1 && pb_rid === b_read_id(0)) complain("port B R beat of a read from before the reset");
      if (pb_bvalid === 1'b1 && pb_bid === b_write_id(0)) complain("port B B response of a write from before the reset");
    end

    if (cycle == run_cycles) begin
      if (port_a_up < 0 || port_b_up < 0) complain("a port never left reset");
      if (requests == 0) complain("no request after the quiet window");
      if (traffic && requests_after == 0) complain("no request after the mid-traffic reset");
      $display("case %s: ports up at core cycles %0d (A) and %0d (B), %0d request flits, %0d requests after the reset",
               test_case, port_a_up, port_b_up, requests, requests_after);
      if (errors == 0) $display("RESET CHECK PASS");
      else $display("RESET CHECK FAIL %0d errors", errors);
      $finish;
    end
  end

endmodule
