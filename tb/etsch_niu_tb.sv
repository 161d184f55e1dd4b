`timescale 1ns / 1ps

module etsch_niu_tb;
  import niu_reference_model::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ECC_INJECT = 12'h008;
  localparam logic [11:0] REG_ECC_CORR_A = 12'h010;
  localparam logic [11:0] REG_ECC_UNCORR_A = 12'h014;
  localparam logic [11:0] REG_ECC_CORR_B = 12'h018;
  localparam logic [11:0] REG_ECC_UNCORR_B = 12'h01C;
  localparam logic [11:0] REG_ERR_LOG = 12'h020;
  localparam logic [11:0] REG_RSP_DROPPED = 12'h024;
  localparam logic [11:0] REG_RSP_UNEXPECTED = 12'h028;

  localparam logic [5:0] NODE_ID = 6'd37;
  localparam real RING_PERIOD_NS = 20.0;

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

  // DESIGN
`ifdef TB_TRACKER_ENTRIES
  etsch_niu #(.TRACKER_ENTRIES(`TB_TRACKER_ENTRIES)) dut (.*);
`else
  etsch_niu dut (.*);
`endif

  // CLOCKS
  real period_ns;

  initial begin
    period_ns = 0.9524;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 0;
    forever begin
      #(period_ns / 2.0) clk_core = 1;
      #(period_ns / 2.0) clk_core = 0;
    end
  end

  // The ring clock starts off the core grid so that its edges sweep every phase.
  initial begin
    clk_ring = 0;
    #(3.3);
    forever begin
      #(RING_PERIOD_NS / 2.0) clk_ring = 1;
      #(RING_PERIOD_NS / 2.0) clk_ring = 0;
    end
  end

  // DIVIDER MODEL
  // clk_a rises at E0 + 2k and clk_b at E0 + 4k, where E0 is the first core edge
  // that samples div_rst_n high. Once it is sampled low, both run on up to and
  // including the next clk_b edge.
  longint divider_start;
  longint divider_stop;
  bit     divider_running;
  logic   a_edge;
  logic   b_edge;

  initial begin
    cycle = 0;
    divider_start = -100;
    divider_stop = -100;
    divider_running = 0;
    a_edge = 0;
    b_edge = 0;
  end

  function automatic bit divided_edge(longint edge_cycle, int ratio);
    if (edge_cycle < divider_start + ratio) return 0;
    if ((edge_cycle - divider_start) % ratio != 0) return 0;
    return divider_running || edge_cycle <= divider_stop + (4 - (divider_stop - divider_start) % 4) % 4;
  endfunction

  // the n-th edge of a divided clock after the given core edge
  function automatic longint divided_edge_after(longint from, int ratio, int n);
    longint first;
    first = divider_start + ratio;
    if (from >= first) first = divider_start + ((from - divider_start) / ratio + 1) * ratio;
    return first + longint'(n - 1) * ratio;
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    if (div_rst_n === 1'b1 && !divider_running) begin
      divider_running = 1;
      divider_start = cycle;
    end else if (div_rst_n !== 1'b1 && divider_running) begin
      divider_running = 0;
      divider_stop = cycle;
    end
    a_edge <= divided_edge(cycle, 2);
    b_edge <= divided_edge(cycle, 4);
  end

  // AGENTS
  logic a_initiator_reset;
  logic b_initiator_reset;
  logic a_port_reset;
  logic b_port_reset;
  logic ring_in_reset;

  assign a_port_reset = !rst_a_n || !rst_core_n;
  assign b_port_reset = !rst_b_n || !rst_core_n;

  axi_master #(.PORT(PORT_A), .ID_W(5), .DATA_W(256)) master_a (
    .clk_core (clk_core), .port_edge (a_edge), .in_reset (a_initiator_reset), .port_in_reset (a_port_reset),
    .awvalid (pa_awvalid), .awready (pa_awready), .awid (pa_awid), .awaddr (pa_awaddr), .awlen (pa_awlen),
    .awsize (pa_awsize), .awburst (pa_awburst), .awlock (pa_awlock), .awcache (pa_awcache), .awprot (pa_awprot),
    .awqos (pa_awqos), .wvalid (pa_wvalid), .wready (pa_wready), .wdata (pa_wdata), .wstrb (pa_wstrb),
    .wlast (pa_wlast), .bvalid (pa_bvalid), .bready (pa_bready), .bid (pa_bid), .bresp (pa_bresp),
    .arvalid (pa_arvalid), .arready (pa_arready), .arid (pa_arid), .araddr (pa_araddr), .arlen (pa_arlen),
    .arsize (pa_arsize), .arburst (pa_arburst), .arlock (pa_arlock), .arcache (pa_arcache), .arprot (pa_arprot),
    .arqos (pa_arqos), .rvalid (pa_rvalid), .rready (pa_rready), .rid (pa_rid), .rdata (pa_rdata),
    .rresp (pa_rresp), .rlast (pa_rlast));

  axi_master #(.PORT(PORT_B), .ID_W(4), .DATA_W(128)) master_b (
    .clk_core (clk_core), .port_edge (b_edge), .in_reset (b_initiator_reset), .port_in_reset (b_port_reset),
    .awvalid (pb_awvalid), .awready (pb_awready), .awid (pb_awid), .awaddr (pb_awaddr), .awlen (pb_awlen),
    .awsize (pb_awsize), .awburst (pb_awburst), .awlock (pb_awlock), .awcache (pb_awcache), .awprot (pb_awprot),
    .awqos (pb_awqos), .wvalid (pb_wvalid), .wready (pb_wready), .wdata (pb_wdata), .wstrb (pb_wstrb),
    .wlast (pb_wlast), .bvalid (pb_bvalid), .bready (pb_bready), .bid (pb_bid), .bresp (pb_bresp),
    .arvalid (pb_arvalid), .arready (pb_arready), .arid (pb_arid), .araddr (pb_araddr), .arlen (pb_arlen),
    .arsize (pb_arsize), .arburst (pb_arburst), .arlock (pb_arlock), .arcache (pb_arcache), .arprot (pb_arprot),
    .arqos (pb_arqos), .rvalid (pb_rvalid), .rready (pb_rready), .rid (pb_rid), .rdata (pb_rdata),
    .rresp (pb_rresp), .rlast (pb_rlast));

  noc_responder noc (
    .clk_core (clk_core), .node_id (ring_node_id),
    .noc_req_valid (noc_req_valid), .noc_req_flit (noc_req_flit), .noc_req_strb (noc_req_strb),
    .noc_req_head (noc_req_head), .noc_req_tail (noc_req_tail), .noc_req_credit (noc_req_credit),
    .noc_rsp_valid (noc_rsp_valid), .noc_rsp_tag (noc_rsp_tag), .noc_rsp_beat (noc_rsp_beat),
    .noc_rsp_write (noc_rsp_write), .noc_rsp_status (noc_rsp_status), .noc_rsp_data (noc_rsp_data));

  ring_master ring (
    .clk_ring (clk_ring), .in_reset (ring_in_reset), .node_id (ring_node_id),
    .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data),
    .ring_out_valid (ring_out_valid), .ring_out_data (ring_out_data));

  // SCAN OUTPUTS
  // The bench also runs on netlists, where the scan chains drive scan_out
  // in functional mode, so it doesn't judge them. The four-state reset
  // check holds the RTL's scan_out to zero (Interface specification, Ports).

  // RUN CONTROL
  string  test_name;
  string  test_names[$];
  int     seed;
  int     entries;
  int     quota_write;
  int     quota_read_a;
  int     quota_read_b;
  longint max_cycles;

  always @(negedge clk_core)
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", max_cycles));
      $finish;
    end

  typedef string string_queue[$];

  function automatic string_queue split_names(string text);
    string names[$];
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    return names;
  endfunction

  // STEP POINTS
  // The agents act at the falling core edge. The streams, the random
  // traffic and the test each act at a point of their own after it, given
  // in core periods, so that no two blocks that share a queue or a setting
  // wake together and the order of the blocks can't change the stimulus.
  localparam real STREAM_POINT = 0.125;
  localparam real TRAFFIC_POINT = 0.25;
  localparam real TEST_POINT = 0.375;

  task automatic wait_cycles(int count);
    if (count <= 0) return;
    repeat (count) @(negedge clk_core);
    #(period_ns * TEST_POINT);
  endtask

  task automatic wait_traffic_cycles(int count);
    if (count <= 0) return;
    repeat (count) @(negedge clk_core);
    #(period_ns * TRAFFIC_POINT);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  // REGISTER ACCESS
  // An access ends on a ring clock edge, and the caller goes on at its core
  // step point.
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    ring.access(0, address, 32'd0, data);
    wait_cycles(1);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ring.access(1, address, data, unused);
    wait_cycles(1);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %s (%h) reads %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  task automatic status_expect(int in_use, bit quiet, bit a_active, bit b_active);
    reg_expect(REG_STATUS, {13'd0, b_active, a_active, quiet, 7'd0, 9'(in_use)}, 32'hFFFF_FFFF, "STATUS");
  endtask

  task automatic counters_expect();
    reg_expect(REG_ECC_CORR_A, 32'(model.exp_corr[PORT_A]), 32'hFFFF_FFFF, "ECC_CORR_A");
    reg_expect(REG_ECC_UNCORR_A, 32'(model.exp_uncorr[PORT_A]), 32'hFFFF_FFFF, "ECC_UNCORR_A");
    reg_expect(REG_ECC_CORR_B, 32'(model.exp_corr[PORT_B]), 32'hFFFF_FFFF, "ECC_CORR_B");
    reg_expect(REG_ECC_UNCORR_B, 32'(model.exp_uncorr[PORT_B]), 32'hFFFF_FFFF, "ECC_UNCORR_B");
    reg_expect(REG_RSP_DROPPED, 32'(model.exp_dropped), 32'hFFFF_FFFF, "RSP_DROPPED");
    reg_expect(REG_RSP_UNEXPECTED, 32'(model.exp_unexpected), 32'hFFFF_FFFF, "RSP_UNEXPECTED");
    reg_expect(REG_ERR_LOG, model.exp_err_log, 32'hFFFF_FFFF, "ERR_LOG");
    reg_expect(REG_ECC_INJECT, 32'd0, 32'hFFFF_FFFF, "ECC_INJECT");
  endtask

  // RANDOM SOURCES
  tb_random test_random;
  tb_random traffic_random;
  tb_random stream_random[2];

  // TRANSACTIONS
  function automatic logic [31:0] lane_mask(int port, logic [39:0] address, int beat, int size, int len, int burst);
    logic [39:0] beat_addr;
    int bytes;
    int lower;
    int upper;
    logic [31:0] mask;
    bytes = port_bytes(port);
    beat_addr = beat_address(address, beat, size, len, burst);
    lower = int'(beat_addr) % bytes;
    upper = ((int'(beat_addr) >> size) << size) % bytes + (1 << size) - 1;
    mask = 0;
    for (int i = lower; i <= upper; i++) mask[i] = 1;
    return mask;
  endfunction

  function automatic axi_txn make_txn(int port, bit write, int id, logic [39:0] address, int len, int size, int burst,
                                      tb_random source = null);
    axi_txn t;
    logic [31:0] mask;
    if (source == null) source = test_random;
    t = new();
    t.port = port;
    t.write = write;
    t.id = id;
    t.address = address;
    t.len = len;
    t.size = size;
    t.burst = burst;
    t.lock = 0;
    if (write) begin
      t.wdata = new[len + 1];
      t.wstrb = new[len + 1];
      t.beat_cycle = new[len + 1];
      for (int beat = 0; beat <= len; beat++) begin
        mask = lane_mask(port, address, beat, size, len, burst);
        t.wdata[beat] = source.wide();
        if (port == PORT_B) t.wdata[beat][255:128] = '0;
        t.wstrb[beat] = source.chance(75) ? mask : (mask & 32'(source.next()));
      end
    end
    return t;
  endfunction

  function automatic int full_size(int port);
    return (port == PORT_A) ? 5 : 4;
  endfunction

  // A legal burst of any type, kept inside one 4 KB page
  function automatic axi_txn random_txn(int port, bit write, int max_len, int region, tb_random source = null);
    int burst;
    int size;
    int len;
    int bytes;
    int span;
    logic [39:0] address;
    axi_txn t;
    if (source == null) source = test_random;
    burst = source.chance(15) ? BURST_FIXED : source.chance(25) ? BURST_WRAP : BURST_INCR;
    size = source.chance(60) ? full_size(port) : source.range(0, full_size(port));
    bytes = 1 << size;
    case (burst)
      BURST_FIXED: len = source.range(0, 15);
      BURST_WRAP: len = (2 << source.below(4)) - 1;
      default: len = source.chance(20) ? source.range(0, max_len - 1) : source.range(0, (max_len < 16 ? max_len : 16) - 1);
    endcase
    span = bytes * (len + 1);
    address = {4'(region), 24'(source.below(64)), 12'd0};
    if (burst == BURST_INCR) begin
      address[11:0] = 12'(source.below(4096 - span + 1));
      if (source.chance(70)) address[11:0] = (address[11:0] >> size) << size;
    end else if (burst == BURST_WRAP) begin
      address[11:0] = 12'((source.below(4096 / bytes)) * bytes);
    end else begin
      address[11:0] = 12'(source.below(4096 - bytes + 1));
    end
    t = make_txn(port, write, source.below(port == PORT_A ? 32 : 16), address, len, size, burst, source);
    t.lock = source.chance(10);
    t.cache = 4'(source.next());
    t.prot = 3'(source.next());
    t.qos = 4'(source.next());
    return t;
  endfunction

  function automatic axi_txn single_read(int port, int id, tb_random source = null);
    logic [39:0] address;
    if (source == null) source = test_random;
    address = {4'h0, 20'(source.next()), 16'd0};
    address[15:0] = 16'(source.next()) & (port == PORT_A ? 16'hFFE0 : 16'hFFF0);
    return make_txn(port, 0, id, address, 0, full_size(port), BURST_INCR, source);
  endfunction

  function automatic void push(axi_txn t);
    if (t.port == PORT_A) begin
      if (t.write) master_a.push_write(t);
      else master_a.push_read(t);
    end else begin
      if (t.write) master_b.push_write(t);
      else master_b.push_read(t);
    end
  endfunction

  // DRAIN
  function automatic bit drained();
    return master_a.quiet() && master_b.quiet() && model.outstanding(PORT_A) == 0 &&
           model.outstanding(PORT_B) == 0 && model.awaiting_count() == 0 && noc.pending_responses() == 0;
  endfunction

  task automatic wait_drain(int limit, string what);
    longint start;
    start = cycle;
    while (!drained()) begin
      wait_cycles(16);
      if (cycle - start > limit) begin
        fail($sformatf("%s not finished after %0d cycles (A %0d, B %0d outstanding, %0d waiting, %0d responses)",
                       what, limit, model.outstanding(PORT_A), model.outstanding(PORT_B),
                       model.awaiting_count(), noc.pending_responses()));
        return;
      end
    end
    // the last entries free a few cycles after the last beat
    wait_cycles(40);
  endtask

  // STREAMS
  bit stream_a;
  bit stream_b;
  int stream_ids;

  always @(negedge clk_core) begin
    #(period_ns * STREAM_POINT);
    if (stream_a && master_a.ar_queue.size() < 3)
      master_a.push_read(single_read(PORT_A, stream_random[PORT_A].below(stream_ids < 32 ? stream_ids : 32), stream_random[PORT_A]));
    if (stream_b && master_b.ar_queue.size() < 3)
      master_b.push_read(single_read(PORT_B, stream_random[PORT_B].below(stream_ids < 16 ? stream_ids : 16), stream_random[PORT_B]));
  end

  // RATE WINDOW
  real rate_a;
  real rate_b;
  bit  rate_window;   // read by the read-rate probe

  task automatic measure_rates(int window);
    longint a_edges0, a_beats0, b_edges0, b_beats0;
    a_edges0 = master_a.edges;
    a_beats0 = master_a.r_beats;
    b_edges0 = master_b.edges;
    b_beats0 = master_b.r_beats;
    rate_window = 1;
    wait_cycles(window);
    rate_window = 0;
    rate_a = 100.0 * real'(master_a.r_beats - a_beats0) / real'(master_a.edges - a_edges0);
    rate_b = 100.0 * real'(master_b.r_beats - b_beats0) / real'(master_b.edges - b_edges0);
  endtask

  `include "etsch_niu_tests.svh"

  // RUN
  initial begin
    logic [31:0] id_word;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("errors=%d", error_limit));
    error_count = 0;
    model = new();
    run_seed = longint'(seed);
    test_random = agent_random(AGENT_TEST);
    traffic_random = agent_random(AGENT_TRAFFIC);
    stream_random[PORT_A] = agent_random(AGENT_STREAM_A);
    stream_random[PORT_B] = agent_random(AGENT_STREAM_B);
    master_a.random = agent_random(AGENT_MASTER_A);
    master_b.random = agent_random(AGENT_MASTER_B);
    noc.request_random = agent_random(AGENT_NOC_REQUEST);
    noc.response_random = agent_random(AGENT_NOC_RESPONSE);
    max_cycles = 80000;
    stream_a = 0;
    stream_b = 0;
    stream_ids = 32;

    // POWER-ON RESET
    // The core leaves reset 80 cycles before the divider starts, and the port
    // resets are held for eight clk_b cycles of the running divider.
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    ring_node_id = NODE_ID;
    rst_core_n = 0;
    rst_a_n = 0;
    rst_b_n = 0;
    rst_ring_n = 0;
    div_rst_n = 0;
    a_initiator_reset = 1;
    b_initiator_reset = 1;
    ring_in_reset = 1;
    master_a.closing(1);
    master_b.closing(1);
    wait_cycles(40);
    rst_core_n = 1;
    noc.core_reset_end();
    noc.no_request_until = cycle + QUIET_CYCLES;
    fork
      begin
        wait_ring_cycles(4);
        @(posedge clk_ring);
        #1;
        rst_ring_n = 1;
        ring_in_reset = 0;
      end
    join_none
    wait_cycles(80);
    div_rst_n = 1;
    wait_cycles(32);
    rst_a_n = 1;
    rst_b_n = 1;
    master_a.opening(divided_edge_after(cycle, 2, 3));
    master_b.opening(divided_edge_after(cycle, 4, 3));
    a_initiator_reset = 0;
    b_initiator_reset = 0;

    // one read and one write on each port in the first cycle they can be taken
    push(make_txn(PORT_A, 0, 30, 40'h00_0001_0040, 1, 5, BURST_INCR));
    push(make_txn(PORT_A, 1, 30, 40'h00_0001_0080, 2, 5, BURST_INCR));
    push(make_txn(PORT_B, 0, 14, 40'h00_0001_1040, 1, 4, BURST_INCR));
    push(make_txn(PORT_B, 1, 14, 40'h00_0001_1080, 2, 4, BURST_INCR));
    first_transfer_expect(PORT_A, 1, 1, "power-on reset");
    first_transfer_expect(PORT_B, 1, 1, "power-on reset");

    // size from the ID register
    wait_ring_cycles(3);
    reg_read(REG_ID, id_word);
    entries = int'(id_word[8:0]);
    if (id_word[31:24] !== 8'h45 || id_word[21:16] !== NODE_ID || id_word[23:22] !== 0 || id_word[15:9] !== 0)
      fail($sformatf("ID register %h", id_word));
`ifdef TB_TRACKER_ENTRIES
    if (entries != `TB_TRACKER_ENTRIES) fail($sformatf("ID register gives %0d entries, built with %0d", entries, `TB_TRACKER_ENTRIES));
`endif
    if (entries < 96 || entries > 448) fail($sformatf("ID register gives %0d entries", entries));
    quota_write = (entries / 26 > 2) ? entries / 26 : 2;
    quota_read_b = entries * 4 / 13;
    quota_read_a = entries - 2 * quota_write - quota_read_b;
    note($sformatf("run %s seed %0d, %0d entries, quotas A reads %0d, B reads %0d, writes %0d",
                   test_name, seed, entries, quota_read_a, quota_read_b, quota_write));

    // A run may chain tests, as in +test=exhaust,list_heads, since the
    // sign-off takes at most twelve runs. lookup_turns and ring_read_reset
    // are left out of design.json, because they need the checks that
    // tb/lookup_turn_check.sv and tb/ring_capture_check.sv bind into the
    // RTL, which a netlist doesn't have.
    test_names = split_names(test_name);
    foreach (test_names[i])
      case (test_names[i])
        "workload": test_workload();
        "rt500": test_rt500();
        "one_id": test_one_id();
        "follow_wait": test_follow_wait();
        "head_wait": test_head_wait();
        "write_head_wait": test_write_head_wait();
        "lookup_turns": test_lookup_turns();
        "credit_write": test_credit_write();
        "reset_core": test_reset_core();
        "reset_ports": test_reset_ports();
        "reset_packet": test_reset_packet();
        "reset_w_edge": test_reset_w_edge();
        "reset_ring_div": test_reset_ring_div();
        "ecc_ring": test_ecc_ring();
        "bursts": test_bursts();
        "exhaust": test_exhaust();
        "list_heads": test_list_heads();
        "mixed": test_mixed();
        "late_b": test_late_b();
        "idle_ring_b": test_idle_ring_b();
        "skip_b": test_skip_b();
        "long_read": test_long_read();
        "reset_b_fragmented": test_reset_b_fragmented();
        "reset_core_fragmented": test_reset_core_fragmented();
        "b_write_heads": test_b_write_heads();
        "wrap_fill": test_wrap_fill();
        "one_id_both": test_one_id_both();
        "reset_queues": test_reset_queues();
        "reset_b_slots": test_reset_b_slots();
        "ring_read_reset": test_ring_read_reset();
        default: fail($sformatf("unknown test %s", test_names[i]));
      endcase

    // every run ends idle, with every entry free and the counters as modelled
    stream_a = 0;
    stream_b = 0;
    wait_drain(20000, "final drain");
    status_expect(0, 0, 1, 1);
    counters_expect();
    noc.end_of_run_check();
    if (master_a.pauses + master_b.pauses > 0)
      note($sformatf("reads paused between beats %0d times on port A and %0d on port B", master_a.pauses, master_b.pauses));
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
