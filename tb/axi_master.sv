`timescale 1ns / 1ps

module axi_master
  import niu_reference_model::*;
#(
  parameter int PORT = PORT_A,
  parameter int ID_W = 5,
  parameter int DATA_W = 256
) (
  input  logic                clk_core,
  input  logic                port_edge,      // the last core edge was an edge of this port's clock
  input  logic                in_reset,       // the initiator is held in reset
  input  logic                port_in_reset,  // the port's own reset, the core reset or the divider reset

  output logic                awvalid,
  input  logic                awready,
  output logic [ID_W-1:0]     awid,
  output logic [39:0]         awaddr,
  output logic [7:0]          awlen,
  output logic [2:0]          awsize,
  output logic [1:0]          awburst,
  output logic                awlock,
  output logic [3:0]          awcache,
  output logic [2:0]          awprot,
  output logic [3:0]          awqos,
  output logic                wvalid,
  input  logic                wready,
  output logic [DATA_W-1:0]   wdata,
  output logic [DATA_W/8-1:0] wstrb,
  output logic                wlast,
  input  logic                bvalid,
  output logic                bready,
  input  logic [ID_W-1:0]     bid,
  input  logic [1:0]          bresp,
  output logic                arvalid,
  input  logic                arready,
  output logic [ID_W-1:0]     arid,
  output logic [39:0]         araddr,
  output logic [7:0]          arlen,
  output logic [2:0]          arsize,
  output logic [1:0]          arburst,
  output logic                arlock,
  output logic [3:0]          arcache,
  output logic [2:0]          arprot,
  output logic [3:0]          arqos,
  input  logic                rvalid,
  output logic                rready,
  input  logic [ID_W-1:0]     rid,
  input  logic [DATA_W-1:0]   rdata,
  input  logic [1:0]          rresp,
  input  logic                rlast
);

  localparam string NAME = (PORT == PORT_A) ? "A" : "B";
  localparam int RATIO = (PORT == PORT_A) ? 2 : 4;

  // SETTINGS
  int rready_percent = 100;
  int bready_percent = 100;
  int w_gap_percent = 0;
  int ar_gap_percent = 0;
  int aw_gap_percent = 0;
  bit hold_b = 0;
  bit hold_r = 0;

  tb_random random;                // set by the bench once the seed is known

  // QUEUES
  axi_txn ar_queue[$];
  axi_txn aw_queue[$];
  axi_txn w_queue[$];
  axi_txn ar_current;
  axi_txn aw_current;
  axi_txn w_current;
  int     w_beat;
  bit     w_taken;

  // COUNTERS
  longint edges;
  longint r_beats;
  longint ar_held;                 // edges with arvalid high and arready low
  longint ar_taken;
  longint closing_from;            // core edge after which a reset pin fell, or -1
  int     closing_edges;           // port edges after it by which the port is closed
  int     reset_edges;
  int     pauses;                  // reads that paused between two of their beats
  bit     armed;                   // the port clock has run long enough for its reset to act
  longint ready_at;                // port edge from which the ready outputs must be high after a reset
  longint opened_at;               // the last such edge that was seen
  bit     first_ar;                // a transfer of each channel was taken at the edge after it
  bit     first_aw;
  bit     first_w;

  // SAMPLES OF THE LAST EDGE
  logic              awready_q, wready_q, arready_q;
  logic              rvalid_q, bvalid_q;
  logic [ID_W-1:0]   rid_q, bid_q;
  logic [DATA_W-1:0] rdata_q;
  logic [1:0]        rresp_q, bresp_q;
  logic              rlast_q;

  initial begin
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    bready = 0;
    rready = 0;
    {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos} = '0;
    {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos} = '0;
    wdata = '0;
    wstrb = '0;
    wlast = 0;
    {awready_q, wready_q, arready_q, rvalid_q, bvalid_q} = '0;
    rid_q = '0;
    bid_q = '0;
    rdata_q = '0;
    rresp_q = '0;
    bresp_q = '0;
    rlast_q = 0;
    ar_current = null;
    aw_current = null;
    w_current = null;
    w_beat = 0;
    edges = 0;
    r_beats = 0;
    ar_held = 0;
    ar_taken = 0;
    reset_edges = 0;
    closing_from = -1;
    closing_edges = 2;
    pauses = 0;
    armed = 0;
    w_taken = 0;
    ready_at = -1;
    opened_at = -1;
    {first_ar, first_aw, first_w} = '0;
  end

  // API
  function automatic void closing(int edges);
    closing_from = cycle;
    closing_edges = edges;
    reset_edges = 0;
  endfunction

  function automatic void opening(longint edge_cycle);
    closing_from = -1;
    ready_at = edge_cycle;
    opened_at = -1;
  endfunction

  function automatic void push_read(axi_txn t);
    ar_queue.push_back(t);
  endfunction

  function automatic void push_write(axi_txn t);
    aw_queue.push_back(t);
    w_queue.push_back(t);
  endfunction

  function automatic bit quiet();
    return ar_queue.size() == 0 && aw_queue.size() == 0 && w_queue.size() == 0 &&
           ar_current == null && aw_current == null && w_current == null;
  endfunction

  // Everything not yet handed over is dropped with the initiator's reset.
  function automatic void drop_all();
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    rready = 0;
    bready = 0;
    ar_queue.delete();
    aw_queue.delete();
    w_queue.delete();
    if (w_current != null) w_current.abandoned = 1;
    ar_current = null;
    aw_current = null;
    w_current = null;
    w_beat = 0;
  endfunction

  function automatic bit w_gated(axi_txn t, int beat);
    if (t == null) return 1;
    if (t.gate_read == null || beat < t.w_hold_from) return 0;
    return !(t.gate_read.sent && t.gate_read.beats_out == t.gate_read.beats() && t.gate_read.beats() > 0);
  endfunction

  // OUTPUT STABILITY BETWEEN EDGES
  always @(negedge clk_core) begin
    if (armed && !port_edge) begin
      if (awready !== awready_q || wready !== wready_q || arready !== arready_q ||
          rvalid !== rvalid_q || bvalid !== bvalid_q || rid !== rid_q || bid !== bid_q ||
          rresp !== rresp_q || bresp !== bresp_q || rlast !== rlast_q || rdata !== rdata_q)
        fail($sformatf("port %s output changed between edges of its clock", NAME));
    end
  end

  // ONE PORT CYCLE
  always @(negedge clk_core) begin
    if (port_edge) begin
      edges++;

      if (!in_reset && armed) begin
        // handshakes at the edge just passed
        if (opened_at >= 0 && cycle == opened_at + RATIO) begin
          first_ar = arvalid && arready_q;
          first_aw = awvalid && awready_q;
          first_w = wvalid && wready_q;
        end
        if (arvalid && arready_q) begin
          model.ar_accepted(ar_current);
          ar_current = null;
          ar_taken++;
        end else if (arvalid) begin
          ar_held++;
        end
        if (awvalid && awready_q) begin
          model.aw_accepted(aw_current);
          aw_current = null;
        end
        w_taken = wvalid && wready_q;
        if (w_taken) begin
          if (trace && w_beat % 8 == 7) note($sformatf("port %s W beat %0d of %s accepted", NAME, w_beat, w_current.describe()));
          if (w_current.beat_cycle.size() > w_beat) w_current.beat_cycle[w_beat] = cycle;
          w_current.w_accepted++;
          w_beat++;
          if (w_beat == w_current.beats()) begin
            w_current = null;
            w_beat = 0;
          end
        end
        if (rvalid_q && rready) begin
          r_beats++;
          model.r_beat(PORT, int'(rid_q), 256'(rdata_q), rresp_q, rlast_q);
          // the beats of one read follow each other, with no other read in between
          if (!rlast_q && rvalid === 1'b1 && rid !== rid_q)
            fail($sformatf("port %s read of id %0d interleaved with id %0d", NAME, rid_q, rid));
          if (!rlast_q && rvalid !== 1'b1) pauses++;
        end else if (rvalid_q && (rvalid !== 1'b1 || rid !== rid_q || rdata !== rdata_q || rresp !== rresp_q || rlast !== rlast_q)) begin
          fail($sformatf("port %s R beat changed or withdrawn before it was taken", NAME));
        end
        if (bvalid_q && bready) begin
          model.b_response(PORT, int'(bid_q), bresp_q);
        end else if (bvalid_q && (bvalid !== 1'b1 || bid !== bid_q || bresp !== bresp_q)) begin
          fail($sformatf("port %s B response changed or withdrawn before it was taken", NAME));
        end
      end

      // port outputs for the next edge
      awready_q = awready;
      wready_q = wready;
      arready_q = arready;
      rvalid_q = rvalid;
      bvalid_q = bvalid;
      rid_q = rid;
      bid_q = bid;
      rdata_q = rdata;
      rresp_q = rresp;
      bresp_q = bresp;
      rlast_q = rlast;

      if (edges > 6) armed = 1;
      // closing: ready and valid are low from the given edge after a reset pin falls
      if (closing_from >= 0 && cycle > closing_from) begin
        reset_edges++;
        if (reset_edges >= closing_edges && {awready, wready, arready, rvalid, bvalid} !== 5'b0)
          fail($sformatf("port %s ready %b valid %b at edge %0d after its reset began", NAME,
                         {awready, wready, arready}, {rvalid, bvalid}, reset_edges));
      end

      // After a reset every ready output rises at exactly one edge, with no response waiting.
      if (trace && ready_at >= 0) note($sformatf("port %s edge, ready %b, release edge at %0d, port in reset %b", NAME, {awready, wready, arready}, ready_at, port_in_reset));
      if (ready_at >= 0 && !port_in_reset) begin
        if ({rvalid, bvalid} !== 2'b0)
          fail($sformatf("port %s valid %b after its reset, before the first transfer", NAME, {rvalid, bvalid}));
        if (cycle < ready_at && {awready, wready, arready} !== 3'b0)
          fail($sformatf("port %s ready %b %0d core cycles before the edge that opens it (%0d)", NAME,
                         {awready, wready, arready}, ready_at - cycle, ready_at));
        if (cycle > ready_at)
          fail($sformatf("port %s: opening edge %0d is no edge of the port clock", NAME, ready_at));
        if (cycle >= ready_at) begin
          if ({awready, wready, arready} !== 3'b111)
            fail($sformatf("port %s ready %b at the edge that opens it (%0d), expected 111", NAME, {awready, wready, arready}, ready_at));
          opened_at = cycle;
          {first_ar, first_aw, first_w} = '0;
          ready_at = -1;
        end
      end
      if (in_reset) begin
        awvalid = 0;
        wvalid = 0;
        arvalid = 0;
        rready = 0;
        bready = 0;
      end else if (armed) begin
        if ($isunknown({awready, wready, arready, rvalid, bvalid})) fail($sformatf("port %s control output unknown", NAME));
        drive();
      end
    end
  end

  task automatic drive();
    axi_txn t;

    // read address
    if (ar_current == null && ar_queue.size() > 0 && !random.chance(ar_gap_percent))
      ar_current = ar_queue.pop_front();
    arvalid = (ar_current != null);
    if (ar_current != null) begin
      t = ar_current;
      arid = ID_W'(t.id);
      araddr = t.address;
      arlen = 8'(t.len);
      arsize = 3'(t.size);
      arburst = 2'(t.burst);
      arlock = t.lock;
      arcache = t.cache;
      arprot = t.prot;
      arqos = t.qos;
    end

    // write address
    if (aw_current == null && aw_queue.size() > 0 && !random.chance(aw_gap_percent))
      aw_current = aw_queue.pop_front();
    awvalid = (aw_current != null);
    if (aw_current != null) begin
      t = aw_current;
      awid = ID_W'(t.id);
      awaddr = t.address;
      awlen = 8'(t.len);
      awsize = 3'(t.size);
      awburst = 2'(t.burst);
      awlock = t.lock;
      awcache = t.cache;
      awprot = t.prot;
      awqos = t.qos;
    end

    // write data, held once offered
    if (w_current == null && w_queue.size() > 0) begin
      w_current = w_queue.pop_front();
      w_beat = 0;
    end
    if (!wvalid || w_taken) begin
      wvalid = 0;
      if (!w_gated(w_current, w_beat) && !random.chance(w_gap_percent)) begin
        wvalid = 1;
        wdata = DATA_W'(w_current.wdata[w_beat]);
        wstrb = (DATA_W/8)'(w_current.wstrb[w_beat]);
        wlast = (w_beat == w_current.len);
      end
    end

    rready = !hold_r && random.chance(rready_percent);
    bready = !hold_b && random.chance(bready_percent);
  endtask

endmodule
