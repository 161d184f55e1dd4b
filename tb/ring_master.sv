`timescale 1ns / 1ps

module ring_master
  import niu_reference_model::*;
(
  input  logic        clk_ring,
  input  logic        in_reset,
  input  logic [5:0]  node_id,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  // Ring cycles from a word on ring_in to the same word on ring_out.
  int forward_latency = 1;
  int response_timeout = 400;

  typedef struct {
    logic [31:0] data;
    bit          forwarded;
    bit          idle;
  } ring_word_t;

  typedef struct {
    longint      due;
    logic [31:0] data;
  } expected_word_t;

  longint         ring_cycle;
  ring_word_t     send_queue[$];
  expected_word_t expected[$];
  bit             awaiting_response;
  bit             response_write;
  logic [9:0]     response_address;
  int             response_words;
  logic [31:0]    response_data;
  int             reset_cycles;
  int             holdoff;         // cycles after a reset before the synchronizer has released
  int             held_words;

  initial begin
    ring_in_valid = 0;
    ring_in_data = 0;
    ring_cycle = 0;
    awaiting_response = 0;
    response_words = 0;
    reset_cycles = 0;
    holdoff = 0;
    held_words = 0;
  end

  function automatic logic [31:0] request_header(bit write, logic [5:0] node, logic [9:0] word);
    return {write ? 2'b10 : 2'b01, node, 12'd0, word, 2'b00};
  endfunction

  function automatic void send_foreign(logic [31:0] header, logic [31:0] data);
    send_queue.push_back('{header, 1'b1, 1'b0});
    send_queue.push_back('{data, 1'b1, 1'b0});
  endfunction

  function automatic void send_gap();
    send_queue.push_back('{32'd0, 1'b0, 1'b1});
  endfunction

  // the words behind a held word: each is one cycle later, up to the first gap
  function automatic void shift_expected();
    longint next_due;
    next_due = ring_cycle + 1;
    foreach (expected[i]) begin
      if (expected[i].due > next_due) break;
      expected[i].due = next_due;
      next_due++;
    end
  endfunction

  always @(negedge clk_ring) begin
    ring_word_t word;
    ring_cycle++;

    // ring output
    // A forwarded word that meets the node's own response data word is held one cycle,
    // and the words behind it follow one cycle late until the next gap.
    if (in_reset) begin
      if (reset_cycles > 3 && ring_out_valid !== 1'b0) fail("ring output valid while the ring is in reset");
      expected.delete();
    end else if (awaiting_response && response_words == 1) begin
      if (ring_out_valid !== 1'b1) fail("ring response frame without its data word");
      if (expected.size() > 0 && expected[0].due < ring_cycle)
        fail($sformatf("ring word %h held twice behind a response", expected[0].data));
      if (expected.size() > 0 && expected[0].due == ring_cycle) begin
        held_words++;
        shift_expected();
      end
      response_data = ring_out_data;
      response_words = 2;
      awaiting_response = 0;
    end else if (expected.size() > 0 && expected[0].due <= ring_cycle) begin
      if (ring_out_valid !== 1'b1 || ring_out_data !== expected[0].data)
        fail($sformatf("ring word %h not forwarded (out valid %b data %h)", expected[0].data, ring_out_valid, ring_out_data));
      void'(expected.pop_front());
    end else if (ring_out_valid === 1'b1) begin
      if (awaiting_response && response_words == 0) begin
        response_words = 1;
        if (ring_out_data !== {2'b11, node_id, response_write, 11'd0, response_address, 2'b00})
          fail($sformatf("ring response header %h, expected %h", ring_out_data,
                         {2'b11, node_id, response_write, 11'd0, response_address, 2'b00}));
      end else begin
        fail($sformatf("ring word %h out of nowhere", ring_out_data));
      end
    end else if (ring_out_valid !== 1'b0) begin
      fail("ring_out_valid unknown");
    end

    // ring input
    if (in_reset) begin
      reset_cycles++;
      holdoff = 2;
      ring_in_valid <= 0;
      ring_in_data <= 0;
    end else if (holdoff > 0) begin
      holdoff--;
      reset_cycles = 0;
      ring_in_valid <= 0;
      ring_in_data <= 0;
    end else begin
      reset_cycles = 0;
      if (send_queue.size() > 0) begin
        word = send_queue.pop_front();
        ring_in_valid <= !word.idle;
        ring_in_data <= word.idle ? 32'd0 : word.data;
        if (word.forwarded && !word.idle) expected.push_back('{ring_cycle + forward_latency, word.data});
      end else begin
        ring_in_valid <= 0;
        ring_in_data <= 0;
      end
    end
  end

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] write_data, output logic [31:0] read_data);
    longint start;
    // The caller waits on the rising edge, so its steps never meet those of the block above.
    while (awaiting_response || send_queue.size() != 0) @(posedge clk_ring);
    response_write = write;
    response_address = address[11:2];
    response_words = 0;
    awaiting_response = 1;
    send_queue.push_back('{request_header(write, node_id, address[11:2]), 1'b0, 1'b0});
    send_queue.push_back('{write ? write_data : 32'd0, 1'b0, 1'b0});
    start = ring_cycle;
    while (awaiting_response) begin
      @(posedge clk_ring);
      if (ring_cycle - start > response_timeout) begin
        fail($sformatf("no ring response to the %s of register %h", write ? "write" : "read", address));
        awaiting_response = 0;
        response_data = 'x;
      end
    end
    if (write && response_data !== write_data)
      fail($sformatf("ring write response data %h, expected %h", response_data, write_data));
    read_data = response_data;
  endtask

endmodule
