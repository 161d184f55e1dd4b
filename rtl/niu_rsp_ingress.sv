// NoC response path from the input register through tag lookup, checks and encoding to the buffer write.
module niu_rsp_ingress (
  input  logic         clk,
  input  logic         rst_n,

  // NOC RESPONSE
  input  logic         noc_rsp_valid,
  input  logic [8:0]   noc_rsp_tag,
  input  logic [7:0]   noc_rsp_beat,
  input  logic         noc_rsp_write,
  input  logic [1:0]   noc_rsp_status,
  input  logic [255:0] noc_rsp_data,

  // TRACKER
  output logic [8:0]   lookup_tag,
  input  logic         lookup_busy,
  input  logic         lookup_complete,
  input  logic         lookup_port,
  input  logic         lookup_write,
  input  logic [7:0]   lookup_got,
  input  logic [7:0]   lookup_len,
  input  logic [8:0]   lookup_first,
  input  logic [1:0]   lookup_status,
  output logic         commit_valid,
  output logic [8:0]   commit_tag,
  output logic [7:0]   commit_got,
  output logic [1:0]   commit_status,
  output logic         commit_complete,

  // BUFFER WRITES
  output logic         a_write_valid,
  output logic [9:0]   a_write_slot,
  output logic [255:0] a_write_data,
  output logic [31:0]  a_write_check,
  output logic         b_write_valid,
  output logic [7:0]   b_write_slot,
  output logic [127:0] b_write_data,
  output logic [15:0]  b_write_check,
  output logic [1:0]   b_write_status,

  // BEATS READ OUT
  input  logic         a_slot_clear_valid,
  input  logic [9:0]   a_slot_clear,
  input  logic         b_slot_clear_valid,
  input  logic [7:0]   b_slot_clear,

  // REGISTERS
  output logic         quiet_window,
  output logic         rsp_dropped,
  output logic         rsp_unexpected,
  input  logic         inject_a_single,
  input  logic         inject_a_double,
  input  logic         inject_b_single,
  input  logic         inject_b_double,
  output logic         inject_a_done,
  output logic         inject_b_done
);

  // Response register
  logic         valid_0;
  logic [8:0]   tag_0;
  logic [7:0]   beat_0;
  logic         write_0;
  logic [1:0]   status_0;
  logic [255:0] data_0;
  logic [9:0]   quiet_count;

  // Lookup stage
  logic         valid_1;
  logic [8:0]   tag_1;
  logic [7:0]   beat_1;
  logic         write_1;
  logic [1:0]   status_1;
  logic         busy_1;
  logic         complete_1;
  logic         port_1;
  logic         entry_write_1;
  logic [7:0]   got_1;
  logic [7:0]   len_1;
  logic [1:0]   entry_status_1;
  logic [9:0]   slot_1;
  logic [255:0] data_1;

  // Check stage
  logic         valid_2;
  logic [8:0]   tag_2;
  logic         write_2;
  logic         port_2;
  logic [9:0]   slot_2;
  logic [1:0]   status_2;
  logic [7:0]   got_2;
  logic [1:0]   entry_status_2;
  logic         complete_2;
  logic [255:0] data_2;
  logic [31:0]  check_2;

  // Last commit, for forwarding
  logic         valid_3;
  logic [8:0]   tag_3;
  logic [7:0]   got_3;
  logic [1:0]   entry_status_3;
  logic         complete_3;

  logic         forward_2;
  logic         forward_3;
  logic [7:0]   got_now;
  logic [1:0]   entry_status_now;
  logic         complete_now;
  logic         a_seen;
  logic         b_seen;
  logic         seen;
  logic         fits;
  logic [31:0]  check_1;
  logic         a_inject_used;
  logic         b_inject_used;
  logic         a_inject;
  logic         b_inject;

  function automatic logic [1:0] worst(input logic [1:0] left, input logic [1:0] right);
    logic [1:0] left_level;
    logic [1:0] right_level;
    left_level  = (left == 2'b01) ? 2'b00 : left;
    right_level = (right == 2'b01) ? 2'b00 : right;
    return (left_level > right_level) ? left_level : right_level;
  endfunction

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= noc_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (noc_rsp_valid) begin
      tag_0    <= noc_rsp_tag;
      beat_0   <= noc_rsp_beat;
      write_0  <= noc_rsp_write;
      status_0 <= noc_rsp_status;
      data_0   <= noc_rsp_data;
    end
  end

  // QUIET WINDOW
  // After a core reset every response is dropped until 1,024 cycles in a row
  // have passed without one, so no response to an earlier tag can land.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_window <= 1'b1;
      quiet_count  <= '0;
    end else if (valid_0) begin
      quiet_count  <= '0;
    end else if (quiet_window) begin
      quiet_count  <= quiet_count + 10'd1;
      if (quiet_count == 10'd1023) begin
        quiet_window <= 1'b0;
      end
    end
  end

  // TAG LOOKUP
  assign lookup_tag = tag_0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1     <= 1'b0;
      rsp_dropped <= 1'b0;
    end else begin
      valid_1     <= valid_0 && !quiet_window;
      rsp_dropped <= valid_0 && quiet_window;
    end
  end

  always_ff @(posedge clk) begin
    tag_1          <= tag_0;
    beat_1         <= beat_0;
    write_1        <= write_0;
    status_1       <= status_0;
    busy_1         <= lookup_busy;
    complete_1     <= lookup_complete;
    port_1         <= lookup_port;
    entry_write_1  <= lookup_write;
    got_1          <= lookup_got;
    len_1          <= lookup_len;
    entry_status_1 <= lookup_status;
    slot_1         <= {lookup_first, 1'b0} + {2'b00, beat_0};
    data_1         <= data_0;
  end

  // CHECK
  // The two responses ahead may have changed the entry since its lookup.
  assign forward_2 = valid_2 && tag_2 == tag_1;
  assign forward_3 = valid_3 && tag_3 == tag_1;

  always_comb begin
    if (forward_2) begin
      got_now          = got_2;
      entry_status_now = entry_status_2;
      complete_now     = complete_2;
    end else if (forward_3) begin
      got_now          = got_3;
      entry_status_now = entry_status_3;
      complete_now     = complete_3;
    end else begin
      got_now          = got_1;
      entry_status_now = entry_status_1;
      complete_now     = complete_1;
    end
  end

  niu_beat_map #(
    .SLOTS (1024)
  ) u_map_a (
    .clk         (clk),
    .rst_n       (rst_n),
    .set_valid   (a_write_valid),
    .set_slot    (slot_2),
    .clear_valid (a_slot_clear_valid),
    .clear_slot  (a_slot_clear),
    .check_slot  (slot_1),
    .check_seen  (a_seen)
  );

  niu_beat_map #(
    .SLOTS (256)
  ) u_map_b (
    .clk         (clk),
    .rst_n       (rst_n),
    .set_valid   (b_write_valid),
    .set_slot    (slot_2[7:0]),
    .clear_valid (b_slot_clear_valid),
    .clear_slot  (b_slot_clear),
    .check_slot  (slot_1[7:0]),
    .check_seen  (b_seen)
  );

  always_comb begin
    if (port_1) begin
      seen = b_seen || (b_write_valid && slot_2[7:0] == slot_1[7:0]);
    end else begin
      seen = a_seen || (a_write_valid && slot_2 == slot_1);
    end
  end

  assign fits = busy_1
                && !complete_now
                && entry_write_1 == write_1
                && beat_1 <= len_1
                && (write_1 || !seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2        <= 1'b0;
      rsp_unexpected <= 1'b0;
    end else begin
      valid_2        <= valid_1 && fits;
      rsp_unexpected <= valid_1 && !fits;
    end
  end

  // ENCODE
  for (genvar lane = 0; lane < 4; lane++) begin : g_encode
    niu_secded_enc u_enc (
      .data  (data_1[lane * 64 +: 64]),
      .check (check_1[lane * 8 +: 8])
    );
  end

  always_ff @(posedge clk) begin
    tag_2          <= tag_1;
    write_2        <= write_1;
    port_2         <= port_1;
    slot_2         <= slot_1;
    status_2       <= status_1;
    got_2          <= got_now + 8'd1;
    entry_status_2 <= worst(entry_status_now, status_1);
    complete_2     <= (got_now == len_1);
    data_2         <= data_1;
    check_2        <= check_1;
  end

  // COMMIT AND WRITE
  assign commit_valid    = valid_2;
  assign commit_tag      = tag_2;
  assign commit_got      = got_2;
  assign commit_status   = entry_status_2;
  assign commit_complete = complete_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    tag_3          <= tag_2;
    got_3          <= got_2;
    entry_status_3 <= entry_status_2;
    complete_3     <= complete_2;
  end

  assign a_write_valid = valid_2 && !write_2 && !port_2;
  assign b_write_valid = valid_2 && !write_2 && port_2;

  // ERROR INJECTION
  // A request is used once. It stays in use until the register clears it, so
  // the beats behind the corrupted one are written as they are.
  assign a_inject = a_write_valid && (inject_a_single || inject_a_double) && !a_inject_used;
  assign b_inject = b_write_valid && (inject_b_single || inject_b_double) && !b_inject_used;
  assign inject_a_done = a_inject;
  assign inject_b_done = b_inject;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_inject_used <= 1'b0;
      b_inject_used <= 1'b0;
    end else begin
      a_inject_used <= (a_inject_used || a_inject) && (inject_a_single || inject_a_double);
      b_inject_used <= (b_inject_used || b_inject) && (inject_b_single || inject_b_double);
    end
  end

  assign a_write_slot  = slot_2;
  assign a_write_data  = {data_2[255:2],
                          data_2[1] ^ (a_inject && inject_a_double),
                          data_2[0] ^ a_inject};
  assign a_write_check = check_2;

  assign b_write_slot   = slot_2[7:0];
  assign b_write_data   = {data_2[127:2],
                           data_2[1] ^ (b_inject && inject_b_double),
                           data_2[0] ^ b_inject};
  assign b_write_check  = check_2[15:0];
  assign b_write_status = status_2;

endmodule
