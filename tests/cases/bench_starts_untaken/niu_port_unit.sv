// AXI4 slave port with its boundary buffers, ratio crossing and core-side queues.
module niu_port_unit #(
  parameter int ID_W          = 5,
  parameter int DATA_W        = 256,
  parameter int R_QUEUE_DEPTH = 8,
  parameter int B_SLOTS       = 32,
  localparam int STRB_W = DATA_W / 8
) (
  input  logic              clk_core,
  input  logic              clk_port,
  input  logic              core_rst_n,
  input  logic              port_rst_n,      // synchronized to clk_port
  input  logic              port_run,        // core copy of the port, core and divider resets
  input  logic              div_rst_n,       // divider reset pin, synchronous to clk_core
  input  logic              port_edge,       // this core cycle ends on a clk_port edge
  input  logic              scan_en,

  // AXI write address
  input  logic              awvalid,
  output logic              awready,
  input  logic [ID_W-1:0]   awid,
  input  logic [39:0]       awaddr,
  input  logic [7:0]        awlen,
  input  logic [2:0]        awsize,
  input  logic [1:0]        awburst,
  input  logic              awlock,
  input  logic [3:0]        awcache,
  input  logic [2:0]        awprot,
  input  logic [3:0]        awqos,

  // AXI write data
  input  logic              wvalid,
  output logic              wready,
  input  logic [DATA_W-1:0] wdata,
  input  logic [STRB_W-1:0] wstrb,
  input  logic              wlast,

  // AXI write response
  output logic              bvalid,
  input  logic              bready,
  output logic [ID_W-1:0]   bid,
  output logic [1:0]        bresp,

  // AXI read address
  input  logic              arvalid,
  output logic              arready,
  input  logic [ID_W-1:0]   arid,
  input  logic [39:0]       araddr,
  input  logic [7:0]        arlen,
  input  logic [2:0]        arsize,
  input  logic [1:0]        arburst,
  input  logic              arlock,
  input  logic [3:0]        arcache,
  input  logic [2:0]        arprot,
  input  logic [3:0]        arqos,

  // AXI read data
  output logic              rvalid,
  input  logic              rready,
  output logic [ID_W-1:0]   rid,
  output logic [DATA_W-1:0] rdata,
  output logic [1:0]        rresp,
  output logic              rlast,

  // CORE SIDE
  output logic              port_active,

  output logic              ar_valid,
  output logic [ID_W-1:0]   ar_id,
  output logic [39:0]       ar_addr,
  output logic [7:0]        ar_len,
  output logic [2:0]        ar_size,
  output logic [1:0]        ar_burst,
  output logic              ar_lock,
  output logic [3:0]        ar_cache,
  output logic [2:0]        ar_prot,
  output logic [3:0]        ar_qos,
  input  logic              ar_pop,

  output logic              wp_valid,
  output logic [ID_W-1:0]   wp_id,
  output logic [39:0]       wp_addr,
  output logic [7:0]        wp_len,
  output logic [2:0]        wp_size,
  output logic [1:0]        wp_burst,
  output logic              wp_lock,
  output logic [3:0]        wp_cache,
  output logic [2:0]        wp_prot,
  output logic [3:0]        wp_qos,
  output logic [4:0]        wp_index,
  output logic [3:0]        wp_beats,
  output logic              wp_first,
  output logic              wp_last,
  input  logic              wp_grant,

  output logic [DATA_W-1:0] wd_data,
  output logic [STRB_W-1:0] wd_strb,
  input  logic              wd_pop,

  input  logic              r_push,
  input  logic [ID_W-1:0]   r_id,
  input  logic [DATA_W-1:0] r_data,
  input  logic [1:0]        r_resp,
  input  logic              r_last,
  output logic              r_credit,

  input  logic              b_push,
  input  logic [ID_W-1:0]   b_id,
  input  logic [1:0]        b_resp,
  output logic              b_slot_free
);

  localparam int ADDR_W   = ID_W + 65;              // id, address, len, size, burst, lock, cache, prot, qos
  localparam int WBEAT_W  = DATA_W + STRB_W;
  localparam int RBEAT_W  = ID_W + DATA_W + 3;
  localparam int BRSP_W   = ID_W + 2;
  localparam int Q_DEPTH  = 2;                      // AR and AW queues
  localparam int W_DEPTH  = 8;
  localparam int RQ_CNT_W = $clog2(R_QUEUE_DEPTH + 1);
  localparam int BQ_CNT_W = $clog2(B_SLOTS + 1);

  // PORT RESET
  // The port side also takes the divider reset pin, because its clock can
  // stop on the edge that registers the pin. The core side moves nothing
  // while port_run is low, which follows the pin a cycle later.
  logic open_link;
  logic open_core;

  assign open_link   = port_rst_n && port_run && div_rst_n;
  assign open_core   = port_rst_n && port_run;
  assign port_active = port_run;

  // READ ADDRESS
  logic              ar_skid_valid;
  logic [ADDR_W-1:0] ar_skid_data;
  logic              ar_take;
  logic [1:0]        ar_count;
  logic [ADDR_W-1:0] ar_head;

  niu_port_skid #(
    .WIDTH (ADDR_W)
  ) u_ar_skid (
    .clk       (clk_port),
    .open      (open_link),
    .scan_en   (scan_en),
    .in_valid  (arvalid),
    .in_ready  (arready),
    .in_data   ({arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos}),
    .out_valid (ar_skid_valid),
    .out_pop   (ar_take),
    .out_data  (ar_skid_data)
  );

  assign ar_take = port_edge && open_core && ar_skid_valid && (ar_count != 2'(Q_DEPTH));

  niu_port_fifo #(
    .WIDTH (ADDR_W),
    .DEPTH (Q_DEPTH)
  ) u_ar_queue (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (ar_take),
    .push_data (ar_skid_data),
    .pop       (ar_pop),
    .drop      (port_run ? 2'd0 : ar_count),
    .count     (ar_count),
    .head_data (ar_head)
  );

  assign ar_valid = port_run && (ar_count != 2'd0);
  assign {ar_id, ar_addr, ar_len, ar_size, ar_burst, ar_lock, ar_cache, ar_prot, ar_qos} = ar_head;

  // WRITE ADDRESS
  logic              aw_skid_valid;
  logic [ADDR_W-1:0] aw_skid_data;
  logic              aw_take;
  logic [1:0]        aw_count;
  logic [1:0]        aw_drop;
  logic [ADDR_W-1:0] aw_head;
  logic              write_started;         // a packet of the head write was granted

  niu_port_skid #(
    .WIDTH (ADDR_W)
  ) u_aw_skid (
    .clk       (clk_port),
    .open      (open_link),
    .scan_en   (scan_en),
    .in_valid  (awvalid),
    .in_ready  (awready),
    .in_data   ({awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos}),
    .out_valid (aw_skid_valid),
    .out_pop   (aw_take),
    .out_data  (aw_skid_data)
  );

  assign aw_take = port_edge && open_core && aw_skid_valid && (aw_count != 2'(Q_DEPTH));

  // A port reset keeps only a head write that has started on the link.
  always_comb begin
    aw_drop = 2'd0;
    if (!port_run) begin
      aw_drop = write_started ? aw_count - 2'd1 : aw_count;
    end
  end

  niu_port_fifo #(
    .WIDTH (ADDR_W),
    .DEPTH (Q_DEPTH)
  ) u_aw_queue (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (aw_take),
    .push_data (aw_skid_data),
    .pop       (wp_grant && wp_last),
    .drop      (aw_drop),
    .count     (aw_count),
    .head_data (aw_head)
  );

  assign {wp_id, wp_addr, wp_len, wp_size, wp_burst, wp_lock, wp_cache, wp_prot, wp_qos} = aw_head;

  // WRITE DATA
  logic               w_skid_valid;
  logic               w_skid_last;
  logic [WBEAT_W-1:0] w_skid_data;
  logic               w_take;
  logic [3:0]         w_count;
  logic [3:0]         w_drop;
  logic [WBEAT_W-1:0] w_head;
  logic               finishing;             // head write completes after a port reset

  niu_port_skid #(
    .WIDTH (WBEAT_W + 1)
  ) u_w_skid (
    .clk       (clk_port),
    .open      (open_link),
    .scan_en   (scan_en),
    .in_valid  (wvalid),
    .in_ready  (wready),
    .in_data   ({wlast, wstrb, wdata}),
    .out_valid (w_skid_valid),
    .out_pop   (w_take),
    .out_data  ({w_skid_last, w_skid_data})
  );

  assign w_take = port_edge && open_core && w_skid_valid && (w_count != 4'(W_DEPTH)) && !finishing;

  niu_port_fifo #(
    .WIDTH    (WBEAT_W),
    .DEPTH    (W_DEPTH),
    .HEAD_REG (1'b1)
  ) u_w_buffer (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (w_take),
    .push_data (w_skid_data),
    .pop       (wd_pop && (w_count != 4'd0)),
    .drop      (w_drop),
    .count     (w_count),
    .head_data (w_head)
  );

  // Beats missing from a finished write go out with zero data and strobes.
  assign wd_data = (w_count != 4'd0) ? w_head[DATA_W-1:0] : '0;
  assign wd_strb = (w_count != 4'd0) ? w_head[DATA_W +: STRB_W] : '0;

  // WRITE PACKETS
  logic [4:0] packet_index;
  logic [7:0] started_remaining;         // beats of the head write not yet granted, minus one
  logic [7:0] remaining;
  logic [4:0] claimed;                   // granted beats not yet popped
  logic [3:0] last_beats;                // unclaimed beats with WLAST
  logic [3:0] unclaimed;
  logic [8:0] head_beats;
  logic       normal_ready;

  assign remaining = write_started ? started_remaining : wp_len;
  assign wp_last   = (remaining[7:3] == 5'd0);
  assign wp_beats  = wp_last ? {1'b0, remaining[2:0]} + 4'd1 : 4'd8;
  assign wp_first  = !write_started;
  assign wp_index  = packet_index;

  // A full packet needs eight unclaimed beats, the final one its WLAST beat.
  assign normal_ready = port_run && !finishing && (aw_count != 2'd0)
                        && (wp_last ? (last_beats != 4'd0) : ((w_count == 4'd8) && (claimed == 5'd0)));
  assign wp_valid = normal_ready || (finishing && write_started);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      write_started     <= 1'b0;
      packet_index      <= 5'd0;
      started_remaining <= 8'd0;
    end else if (wp_grant) begin
      write_started     <= !wp_last;
      packet_index      <= wp_last ? 5'd0 : packet_index + 5'd1;
      started_remaining <= remaining - 8'd8;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      claimed <= 5'd0;
    end else begin
      claimed <= claimed + (wp_grant ? 5'(wp_beats) : 5'd0) - 5'(wd_pop);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !port_run || finishing) begin
      last_beats <= 4'd0;
    end else begin
      last_beats <= last_beats + 4'(w_take && w_skid_last) - 4'(wp_grant && wp_last);
    end
  end

  // PORT RESET OF THE WRITE PATH
  // Unclaimed beats beyond the started head write belong to discarded writes
  // and leave from the tail of the buffer. The head write is then offered
  // packet by packet whatever the buffer holds.
  assign unclaimed = w_count - claimed[3:0];
  assign head_beats = write_started ? {1'b0, started_remaining} + 9'd1 : 9'd0;

  always_comb begin
    w_drop = 4'd0;
    if (!port_run && !finishing && ({5'd0, unclaimed} > head_beats)) begin
      w_drop = unclaimed - head_beats[3:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      finishing <= 1'b0;
    end else if (!port_run && !finishing && write_started) begin
      finishing <= 1'b1;
    end else if (finishing && !write_started && (claimed == 5'd0)) begin
      finishing <= 1'b0;
    end
  end

  // READ DATA
  // While the run state is low the queue is emptied at once and every beat
  // still arriving from the release pipeline is dropped. The release engine
  // holds its full credit count meanwhile, so no credit is returned for them.
  logic [RQ_CNT_W-1:0] r_count;
  logic [RBEAT_W-1:0]  r_head;
  logic                r_skid_ready;
  logic                r_move;
  logic [RBEAT_W-1:0]  r_out;

  assign r_move = port_edge && open_core && (r_count != '0) && r_skid_ready;

  niu_port_fifo #(
    .WIDTH (RBEAT_W),
    .DEPTH (R_QUEUE_DEPTH)
  ) u_r_queue (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (r_push && port_run),
    .push_data ({r_id, r_resp, r_last, r_data}),
    .pop       (r_move),
    .drop      (port_run ? '0 : r_count),
    .count     (r_count),
    .head_data (r_head)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      r_credit <= 1'b0;
    end else begin
      r_credit <= r_move;
    end
  end

  niu_port_skid #(
    .WIDTH (RBEAT_W)
  ) u_r_skid (
    .clk       (clk_port),
    .open      (open_link),
    .scan_en   (scan_en),
    .in_valid  (r_move),
    .in_ready  (r_skid_ready),
    .in_data   (r_head),
    .out_valid (rvalid),
    .out_pop   (rready),
    .out_data  (r_out)
  );

  assign {rid, rresp, rlast, rdata} = r_out;

  // WRITE RESPONSE
  logic [BQ_CNT_W-1:0] b_count;
  logic [BRSP_W-1:0]   b_head;
  logic                b_skid_ready;
  logic                b_move;
  logic                b_taken;               // clk_port: a response was taken at the last edge
  logic                b_accept;
  logic                b_flush;
  logic                b_return;
  logic [1:0]          b_held;                // responses in the boundary buffer
  logic [BQ_CNT_W-1:0] b_owed;                // discarded responses with slots not yet returned

  // A B slot returns only when its response is taken at the port or
  // discarded, so the master's bready bounds the writes in flight. At most
  // one slot returns a cycle, and a take comes first.
  assign b_accept = port_edge && b_taken;
  assign b_move   = port_edge && open_core && (b_count != '0) && b_skid_ready;
  assign b_flush  = !port_run && (b_held != 2'd0) && !b_taken;
  assign b_return = (b_owed != '0) && !b_accept;

  // PORT RESET OF THE WRITE RESPONSES
  // While the run state is low the queue is emptied at once, responses still
  // arriving are dropped, and the boundary buffer's count is cleared once no
  // take is in progress. Their slots are owed and return one a cycle, also
  // after the port has reopened.
  niu_port_fifo #(
    .WIDTH (BRSP_W),
    .DEPTH (B_SLOTS)
  ) u_b_queue (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (b_push && port_run),
    .push_data ({b_id, b_resp}),
    .pop       (b_move),
    .drop      (port_run ? '0 : b_count),
    .count     (b_count),
    .head_data (b_head)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      b_owed <= '0;
    end else if (port_run) begin
      b_owed <= b_owed - BQ_CNT_W'(b_return);
    end else begin
      b_owed <= b_owed + b_count + BQ_CNT_W'(b_push) + (b_flush ? BQ_CNT_W'(b_held) : '0) - BQ_CNT_W'(b_return);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      b_slot_free <= 1'b0;
    end else begin
      b_slot_free <= b_accept || b_return;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || b_flush) begin
      b_held <= 2'd0;
    end else begin
      b_held <= b_held + 2'(b_move) - 2'(b_accept);
    end
  end

  // A take at the edge that closes the port is not counted here, since the
  // buffer is cleared and the slot returns through the flush.
  always_ff @(posedge clk_port) begin
    b_taken <= open_link && bvalid && bready;
  end

  niu_port_skid #(
    .WIDTH (BRSP_W)
  ) u_b_skid (
    .clk       (clk_port),
    .open      (open_link),
    .scan_en   (scan_en),
    .in_valid  (b_move),
    .in_ready  (b_skid_ready),
    .in_data   (b_head),
    .out_valid (bvalid),
    .out_pop   (bready),
    .out_data  ({bid, bresp})
  );

endmodule
