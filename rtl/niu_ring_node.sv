// Register ring node that forwards frames and serves requests to its own id.
module niu_ring_node (
  input  logic        clk,              // ring clock
  input  logic        rst_n,            // synchronized ring reset
  input  logic [5:0]  node_id,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // access handed to the core domain
  output logic        access_req,       // level, held until the acknowledge rises
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_ack,       // core domain level
  input  logic [31:0] access_rdata      // core domain, stable while the acknowledge is high
);

  localparam logic [1:0] KIND_READ     = 2'b01;
  localparam logic [1:0] KIND_WRITE    = 2'b10;
  localparam logic [1:0] KIND_RESPONSE = 2'b11;

  // FRAME PARSING
  logic       expect_data;             // the word in this cycle is the second of a frame
  logic       header_in;
  logic       data_in;
  logic       own_request;
  logic       take_data;               // the data word of this cycle belongs to a taken request
  logic       serve_data;              // and that request is served
  logic       busy;                    // a request is taken and not yet answered
  logic       forward;

  assign header_in   = ring_in_valid && !expect_data;
  assign data_in     = ring_in_valid && expect_data;
  assign own_request = header_in && (ring_in_data[29:24] == node_id)
                       && ((ring_in_data[31:30] == KIND_READ) || (ring_in_data[31:30] == KIND_WRITE));
  assign forward     = (header_in && !own_request) || (data_in && !take_data);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_data <= 1'b0;
      take_data   <= 1'b0;
      serve_data  <= 1'b0;
    end else begin
      expect_data <= header_in;
      take_data   <= own_request;
      serve_data  <= own_request && !busy;
    end
  end

  // REQUEST CAPTURE
  // A request that arrives while another is served is taken off the ring and
  // ignored, since the ring allows one access at a time.
  always_ff @(posedge clk) begin
    if (own_request && !busy) begin
      access_write <= (ring_in_data[31:30] == KIND_WRITE);
      access_addr  <= ring_in_data[11:2];
    end
    if (data_in && serve_data) begin
      access_wdata <= ring_in_data;
    end
  end

  // HANDSHAKE
  logic        ack_sync;
  logic        response_ready;
  logic        response_second;
  logic [31:0] response_data;

  niu_sync u_ack_sync (
    .clk (clk),
    .d   (access_ack),
    .q   (ack_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      access_req <= 1'b0;
    end else begin
      if (data_in && serve_data) begin
        busy <= 1'b1;
      end else if (response_second) begin
        busy <= 1'b0;
      end

      if (busy && !access_req && !response_ready && !ack_sync) begin
        access_req <= 1'b1;
      end else if (access_req && ack_sync) begin
        access_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_req && ack_sync) begin
      response_data <= access_write ? access_wdata : access_rdata;
    end
  end

  // OUTPUT
  // The response frame waits for a gap on the ring. A word that arrives while
  // the response data word leaves is held for one cycle.
  logic        held_valid;
  logic [31:0] held_data;
  logic        response_start;

  assign response_start = response_ready && !response_second && !held_valid && !forward;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_ready  <= 1'b0;
      response_second <= 1'b0;
      held_valid      <= 1'b0;
      ring_out_valid  <= 1'b0;
    end else begin
      if (access_req && ack_sync) begin
        response_ready <= 1'b1;
      end else if (response_second) begin
        response_ready <= 1'b0;
      end
      response_second <= response_start;

      if (response_second || held_valid) begin
        held_valid <= forward;
      end

      ring_out_valid <= response_second || held_valid || forward || response_start;
    end
  end

  always_ff @(posedge clk) begin
    if ((response_second || held_valid) && forward) begin
      held_data <= ring_in_data;
    end

    if (response_second) begin
      ring_out_data <= response_data;
    end else if (held_valid) begin
      ring_out_data <= held_data;
    end else if (forward) begin
      ring_out_data <= ring_in_data;
    end else if (response_start) begin
      ring_out_data <= {KIND_RESPONSE, node_id, access_write, 11'd0, access_addr, 2'd0};
    end
  end

endmodule
