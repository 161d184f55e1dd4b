// Header and data flits of granted requests on the NoC request link.
module niu_packetizer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [5:0]   node_id,

  // GRANT REGISTER
  input  logic         gr_valid,
  input  logic [8:0]   gr_entry,
  input  logic         gr_port,
  input  logic         gr_write,
  input  logic [4:0]   gr_id,
  input  logic [39:0]  gr_addr,
  input  logic [7:0]   gr_len,
  input  logic [2:0]   gr_size,
  input  logic [1:0]   gr_burst,
  input  logic         gr_lock,
  input  logic [3:0]   gr_cache,
  input  logic [2:0]   gr_prot,
  input  logic [3:0]   gr_qos,
  input  logic [4:0]   gr_index,
  input  logic [3:0]   gr_beats,
  output logic         header_taken,
  output logic         data_busy,

  // WRITE BEATS
  input  logic [255:0] a_wd_data,
  input  logic [31:0]  a_wd_strb,
  output logic         a_wd_pop,
  input  logic [127:0] b_wd_data,
  input  logic [15:0]  b_wd_strb,
  output logic         b_wd_pop,

  // NOC REQUEST
  output logic         noc_req_valid,
  output logic [255:0] noc_req_flit,
  output logic [31:0]  noc_req_strb,
  output logic         noc_req_head,
  output logic         noc_req_tail
);

  logic [3:0]   data_left;
  logic         data_port;
  logic         packet_cut;    // a core reset came while the packet was open
  logic [255:0] header;

  // HEADER FLIT
  assign header = {161'd0,
                   gr_beats[2:0] - 3'd1,
                   gr_index,
                   gr_qos,
                   gr_prot,
                   gr_cache,
                   gr_lock,
                   gr_burst,
                   gr_size,
                   gr_len,
                   gr_addr,
                   gr_id,
                   node_id,
                   gr_port,
                   gr_write,
                   gr_entry};

  assign data_busy    = (data_left != 4'd0);
  assign header_taken = gr_valid && !data_busy;
  assign a_wd_pop     = data_busy && !data_port && !packet_cut;
  assign b_wd_pop     = data_busy && data_port && !packet_cut;

  // DATA BEATS
  // A core reset never cuts a packet whose header is on the link, since the
  // NoC runs on and would take the next header as part of it. The missing
  // flits follow with zero strobes on the credits taken at the grant. The
  // busy test comes first, so the reset does not clear a count of 1 to 15
  // left from power-up either. That count runs down one flit a cycle, and
  // its data flits leave with zero strobes, no header and no credit. A
  // four-state simulation does not show this, since an unknown count takes
  // the reset branch.
  always_ff @(posedge clk) begin
    if (data_busy) begin
      data_left <= data_left - 4'd1;
    end else if (!rst_n) begin
      data_left <= 4'd0;
    end else if (header_taken && gr_write) begin
      data_left <= gr_beats;
    end
  end

  // The W buffers are cleared by the reset, so a cut packet pops nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_cut <= 1'b1;
    end else if (!data_busy) begin
      packet_cut <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_taken) begin
      data_port <= gr_port;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (data_busy) begin
      noc_req_valid <= 1'b1;
      noc_req_head  <= 1'b0;
      noc_req_tail  <= (data_left == 4'd1);
    end else if (!rst_n) begin
      noc_req_valid <= 1'b0;
      noc_req_head  <= 1'b0;
      noc_req_tail  <= 1'b0;
    end else begin
      noc_req_valid <= header_taken;
      noc_req_head  <= header_taken;
      noc_req_tail  <= header_taken && !gr_write;
    end
  end

  // The flit register has no enable, so that no clock gate delays its clock
  // into the output budget. Between flits it loads the header of the grant
  // register, which the link ignores while noc_req_valid is low.
  always_ff @(posedge clk) begin
    if (data_busy) begin
      noc_req_flit <= data_port ? {128'd0, b_wd_data} : a_wd_data;
      noc_req_strb <= (packet_cut || !rst_n) ? '0 : (data_port ? {16'd0, b_wd_strb} : a_wd_strb);
    end else begin
      noc_req_flit <= header;
      noc_req_strb <= '0;
    end
  end

endmodule
