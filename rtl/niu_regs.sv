// Configuration, status and error registers behind the register ring.
module niu_regs #(
  parameter int TRACKER_ENTRIES = 416
) (
  input  logic        clk,              // clk_core
  input  logic        rst_n,            // synchronized core reset

  // access from the ring node
  input  logic        access_req,       // ring domain level
  input  logic        access_write,     // ring domain, stable while the request is high
  input  logic [9:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_ack,
  output logic [31:0] access_rdata,

  // events
  input  logic        ecc_corr_a,
  input  logic        ecc_uncorr_a,
  input  logic        ecc_corr_b,
  input  logic        ecc_uncorr_b,
  input  logic [8:0]  ecc_err_tag,
  input  logic [7:0]  ecc_err_beat,
  input  logic        rsp_dropped,
  input  logic        rsp_unexpected,

  // status
  input  logic [8:0]  entries_in_use,
  input  logic        quiet_window,
  input  logic        port_a_active,
  input  logic        port_b_active,

  // error injection
  output logic        inject_a_single,
  output logic        inject_a_double,
  output logic        inject_b_single,
  output logic        inject_b_double,
  input  logic        inject_a_done,
  input  logic        inject_b_done,

  input  logic [5:0]  node_id
);

  // HANDSHAKE
  logic req_sync;
  logic access;
  logic write_strobe;

  niu_sync u_req_sync (
    .clk (clk),
    .d   (access_req),
    .q   (req_sync)
  );

  // A core reset keeps a raised acknowledge until the request falls and
  // makes no access, so the read data stays as the ring node may capture it.
  // An access that arrives during the reset is made once the reset has ended.
  assign access       = req_sync && !access_ack && rst_n;
  assign write_strobe = access && access_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_ack <= access_ack && req_sync;
    end else begin
      access_ack <= req_sync;
    end
  end

  // DECODE
  logic write_inject;
  logic write_corr_a;
  logic write_uncorr_a;
  logic write_corr_b;
  logic write_uncorr_b;
  logic write_log;
  logic write_dropped;
  logic write_unexpected;

  assign write_inject     = write_strobe && (access_addr == 10'd2);
  assign write_corr_a     = write_strobe && (access_addr == 10'd4);
  assign write_uncorr_a   = write_strobe && (access_addr == 10'd5);
  assign write_corr_b     = write_strobe && (access_addr == 10'd6);
  assign write_uncorr_b   = write_strobe && (access_addr == 10'd7);
  assign write_log        = write_strobe && (access_addr == 10'd8);
  assign write_dropped    = write_strobe && (access_addr == 10'd9);
  assign write_unexpected = write_strobe && (access_addr == 10'd10);

  // COUNTERS
  // Sixteen-bit and saturating. An event in the cycle of a write is added to
  // the written value.
  localparam int COUNTERS = 6;

  logic [COUNTERS-1:0] counter_write;
  logic [COUNTERS-1:0] counter_event;
  logic [15:0]         counter [COUNTERS];

  assign counter_write = {write_unexpected, write_dropped, write_uncorr_b, write_corr_b, write_uncorr_a, write_corr_a};
  assign counter_event = {rsp_unexpected, rsp_dropped, ecc_uncorr_b, ecc_corr_b, ecc_uncorr_a, ecc_corr_a};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [15:0] base;
    logic [15:0] count;

    assign base = counter_write[i] ? access_wdata[15:0] : count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= 16'd0;
      end else if (counter_write[i] || counter_event[i]) begin
        count <= (counter_event[i] && (base != 16'hFFFF)) ? base + 16'd1 : base;
      end
    end

    assign counter[i] = count;
  end

  // ERROR LOG
  logic        log_valid;
  logic        log_uncorrectable;
  logic        log_port;
  logic [8:0]  log_tag;
  logic [7:0]  log_beat;
  logic        ecc_event;

  assign ecc_event = ecc_corr_a || ecc_uncorr_a || ecc_corr_b || ecc_uncorr_b;

  // A write clears the log, and an error in the same cycle is logged after it.
  // Port A is logged when both ports report an error in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
    end else if (ecc_event && (!log_valid || write_log)) begin
      log_valid <= 1'b1;
    end else if (write_log) begin
      log_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_uncorrectable <= 1'b0;
      log_port          <= 1'b0;
      log_tag           <= 9'd0;
      log_beat          <= 8'd0;
    end else if (ecc_event && (!log_valid || write_log)) begin
      log_uncorrectable <= (ecc_corr_a || ecc_uncorr_a) ? ecc_uncorr_a : ecc_uncorr_b;
      log_port          <= !(ecc_corr_a || ecc_uncorr_a);
      log_tag           <= ecc_err_tag;
      log_beat          <= ecc_err_beat;
    end
  end

  // ERROR INJECTION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_a_single <= 1'b0;
      inject_a_double <= 1'b0;
      inject_b_single <= 1'b0;
      inject_b_double <= 1'b0;
    end else if (write_inject) begin
      inject_a_single <= access_wdata[0];
      inject_a_double <= access_wdata[1];
      inject_b_single <= access_wdata[2];
      inject_b_double <= access_wdata[3];
    end else begin
      if (inject_a_done) begin
        inject_a_single <= 1'b0;
        inject_a_double <= 1'b0;
      end
      if (inject_b_done) begin
        inject_b_single <= 1'b0;
        inject_b_double <= 1'b0;
      end
    end
  end

  // READ DATA
  // Held from the access until the next one, so the ring node samples it
  // stable after the acknowledge.
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (access_addr)
      10'd0:   read_value = {8'h45, 2'd0, node_id, 7'd0, 9'(TRACKER_ENTRIES)};
      10'd1:   read_value = {13'd0, port_b_active, port_a_active, quiet_window, 7'd0, entries_in_use};
      10'd2:   read_value = {28'd0, inject_b_double, inject_b_single, inject_a_double, inject_a_single};
      10'd4:   read_value = {16'd0, counter[0]};
      10'd5:   read_value = {16'd0, counter[1]};
      10'd6:   read_value = {16'd0, counter[2]};
      10'd7:   read_value = {16'd0, counter[3]};
      10'd8:   read_value = {log_valid, log_uncorrectable, log_port, log_tag, log_beat, 12'd0};
      10'd9:   read_value = {16'd0, counter[4]};
      10'd10:  read_value = {16'd0, counter[5]};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access && !access_write) begin
      access_rdata <= read_value;
    end
  end

endmodule
