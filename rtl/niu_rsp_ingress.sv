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
  input  logic [7:0]   lookup_left,
  input  logic [8:0]   lookup_first,
  input  logic [1:0]   lookup_status,
  output logic         commit_valid,
  output logic [8:0]   commit_tag,
  output logic [7:0]   commit_left,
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
  logic         write_1;
  logic [1:0]   status_1;
  logic         busy_1;
  logic         complete_1;
  logic         port_1;
  logic         entry_write_1;
  logic [7:0]   left_1;
  logic [1:0]   entry_status_1;
  logic [8:0]   first_1;
  logic [7:0]   beat_1;
  logic [255:0] data_1;

  // Check stage
  logic         valid_2;
  logic [8:0]   tag_2;
  logic         write_2;
  logic         port_2;
  logic [9:0]   slot_2;
  logic [1:0]   status_2;
  logic [7:0]   left_2;
  logic [1:0]   entry_status_2;
  logic         complete_2;
  logic [255:0] data_2;
  logic [31:0]  check_2;

  // Last commit, for forwarding
  logic         valid_3;
  logic [8:0]   tag_3;
  logic [7:0]   left_3;
  logic [1:0]   entry_status_3;
  logic         complete_3;

  logic         forward_2;
  logic         forward_3;
  logic [7:0]   left_now;
  logic [1:0]   entry_status_now;
  logic         complete_now;
  logic         fits;
  logic [31:0]  check_1;
  logic         a_inject;
  logic         b_inject;

  function automatic logic [1:0] worst(input logic [1:0] kept, input logic [1:0] incoming);
    logic [1:0] kept_level;
    logic [1:0] incoming_level;
    kept_level     = (kept == 2'b01) ? 2'b00 : kept;
    incoming_level = (incoming == 2'b01) ? 2'b00 : incoming;
    return (kept_level > incoming_level) ? kept_level : incoming_level;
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
    write_1        <= write_0;
    status_1       <= status_0;
    busy_1         <= lookup_busy;
    complete_1     <= lookup_complete;
    port_1         <= lookup_port;
    entry_write_1  <= lookup_write;
    left_1         <= lookup_left;
    entry_status_1 <= lookup_status;
    first_1        <= lookup_first;
    beat_1         <= beat_0;
    data_1         <= data_0;
  end

  // CHECK
  // The two responses ahead may have changed the entry since its lookup.
  assign forward_2 = valid_2 && tag_2 == tag_1;
  assign forward_3 = valid_3 && tag_3 == tag_1;

  always_comb begin
    if (forward_2) begin
      left_now         = left_2;
      entry_status_now = entry_status_2;
      complete_now     = complete_2;
    end else if (forward_3) begin
      left_now         = left_3;
      entry_status_now = entry_status_3;
      complete_now     = complete_3;
    end else begin
      left_now         = left_1;
      entry_status_now = entry_status_1;
      complete_now     = complete_1;
    end
  end

  // The beat or packet index is not checked against the entry. The NoC
  // returns exactly one response per read beat and per write packet.
  assign fits = busy_1
                && !complete_now
                && entry_write_1 == write_1;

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
    slot_2         <= {first_1, 1'b0} + {2'b00, beat_1};
    status_2       <= status_1;
    left_2         <= left_now - 8'd1;
    entry_status_2 <= worst(entry_status_now, status_1);
    complete_2     <= (left_now == 8'd0);
    data_2         <= data_1;
    check_2        <= check_1;
  end

  // COMMIT AND WRITE
  assign commit_valid    = valid_2;
  assign commit_tag      = tag_2;
  assign commit_left     = left_2;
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
    left_3         <= left_2;
    entry_status_3 <= entry_status_2;
    complete_3     <= complete_2;
  end

  assign a_write_valid = valid_2 && !write_2 && !port_2;
  assign b_write_valid = valid_2 && !write_2 && port_2;

  // ERROR INJECTION
  // The register clears a request at the end of the cycle that uses it. A
  // write in that cycle is a new request and corrupts the next beat.
  assign a_inject = a_write_valid && (inject_a_single || inject_a_double);
  assign b_inject = b_write_valid && (inject_b_single || inject_b_double);
  assign inject_a_done = a_inject;
  assign inject_b_done = b_inject;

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
