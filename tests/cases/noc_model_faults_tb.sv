`timescale 1ns / 1ps

module noc_model_faults_tb;
  import niu_reference_model::*;

  localparam logic [5:0] NODE_ID = 6'd37;

  logic         clk_core;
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

  noc_responder noc (
    .clk_core (clk_core), .node_id (NODE_ID),
    .noc_req_valid (noc_req_valid), .noc_req_flit (noc_req_flit), .noc_req_strb (noc_req_strb),
    .noc_req_head (noc_req_head), .noc_req_tail (noc_req_tail), .noc_req_credit (noc_req_credit),
    .noc_rsp_valid (noc_rsp_valid), .noc_rsp_tag (noc_rsp_tag), .noc_rsp_beat (noc_rsp_beat),
    .noc_rsp_write (noc_rsp_write), .noc_rsp_status (noc_rsp_status), .noc_rsp_data (noc_rsp_data));

  initial begin
    clk_core = 0;
    forever #0.5 clk_core = !clk_core;
  end

  always @(posedge clk_core) cycle++;

  // LINK DRIVER
  // Flits change after the rising edge, and the model samples them at the falling one.
  task automatic idle(int count);
    repeat (count) begin
      @(posedge clk_core);
      noc_req_valid <= 0;
      noc_req_head <= 0;
      noc_req_tail <= 0;
      noc_req_strb <= '0;
    end
  endtask

  task automatic flit(logic [255:0] data, logic [31:0] strobe, bit head, bit tail);
    @(posedge clk_core);
    noc_req_valid <= 1;
    noc_req_flit <= data;
    noc_req_strb <= strobe;
    noc_req_head <= head;
    noc_req_tail <= tail;
  endtask

  function automatic axi_txn waiting(bit write, int id, int tag_base, int len);
    axi_txn t;
    t = new();
    t.port = PORT_A;
    t.write = write;
    t.id = id;
    t.address = 40'h00_0010_0000 + 40'(tag_base) * 40'h100;
    t.len = len;
    t.size = 5;
    t.burst = BURST_INCR;
    t.wdata = new[len + 1];
    t.wstrb = new[len + 1];
    t.beat_cycle = new[len + 1];
    for (int beat = 0; beat <= len; beat++) begin
      t.wdata[beat] = {8{32'(beat + 1)}};
      t.wstrb[beat] = '1;
    end
    model.awaiting[PORT_A][write][id].push_back(t);
    return t;
  endfunction

  function automatic logic [255:0] header(axi_txn t, int tag, int index, int beats);
    logic [255:0] data;
    data = '0;
    data[8:0] = 9'(tag);
    data[9] = t.write;
    data[10] = 1'(t.port);
    data[16:11] = NODE_ID;
    data[21:17] = 5'(t.id);
    data[61:22] = t.address;
    data[69:62] = 8'(t.len);
    data[72:70] = 3'(t.size);
    data[74:73] = 2'(t.burst);
    data[91:87] = 5'(index);
    data[94:92] = 3'(beats - 1);
    return data;
  endfunction

  task automatic send_read(int id, int tag);
    axi_txn t;
    t = waiting(0, id, tag, 0);
    flit(header(t, tag, 0, 1), '0, 1, 1);
  endtask

  // a write packet of its first data beats, with or without the tail
  task automatic send_write(int id, int tag, int len, int data_flits, bit tail);
    axi_txn t;
    t = waiting(1, id, tag, len);
    t.w_accepted = len + 1;
    flit(header(t, tag, 0, len + 1), '0, 1, 0);
    for (int beat = 0; beat < data_flits; beat++)
      flit(t.wdata[beat], t.wstrb[beat], 0, tail && beat == data_flits - 1);
  endtask

  // CASES
  string test_case;

  initial begin
    model = new();
    run_seed = 1;
    noc.request_random = agent_random(AGENT_NOC_REQUEST);
    noc.response_random = agent_random(AGENT_NOC_RESPONSE);
    noc.latency_min = 10;
    noc.latency_max = 20;
    noc.credit_delay = 4;
    error_limit = 100;
    noc_req_valid = 0;
    noc_req_flit = '0;
    noc_req_strb = '0;
    noc_req_head = 0;
    noc_req_tail = 0;
    test_case = "good";
    void'($value$plusargs("case=%s", test_case));
    idle(8);
    noc.core_reset_end();
    idle(4);

    case (test_case)
      // an 8-beat write and two reads, every flit with a credit
      "good": begin
        send_write(1, 4, 7, 8, 1);
        send_read(2, 5);
        send_read(3, 6);
      end
      "header_in_packet": begin
        send_write(1, 4, 7, 3, 0);
        send_read(2, 5);
      end
      "open_at_end": begin
        send_write(1, 4, 7, 3, 0);
      end
      "no_credit": begin
        noc.hold_credits = 1;
        for (int i = 0; i < NOC_CREDITS + 1; i++) send_read(i, i);
      end
      // The block's counter restarts at 16 after a core reset, but the NoC's
      // count must not: the credits of the flits before it have not returned.
      "credit_across_reset": begin
        noc.hold_credits = 1;
        noc.hold_responses = 1;
        for (int i = 0; i < 10; i++) send_read(i, i);
        idle(1);
        noc.core_reset_begin();
        idle(8);
        noc.core_reset_end();
        for (int i = 10; i < NOC_CREDITS + 1; i++) send_read(i, i);
      end
      default: $fatal(1, "unknown case %s", test_case);
    endcase

    idle(1);
    noc.hold_credits = 0;
    idle(100);
    noc.end_of_run_check();
    $display("NOC MODEL CASE %s ENDED, %0d errors", test_case, error_count);
    $finish;
  end

endmodule
