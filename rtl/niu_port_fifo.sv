// Core-side queue of a port with clock-gated slots and tail discard.
module niu_port_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,                      // a power of two
  parameter bit HEAD_REG = 1'b0,                // head_data comes from a register
  localparam int PTR_W = $clog2(DEPTH),
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  input  logic [COUNT_W-1:0] drop,              // entries removed from the tail

  output logic [COUNT_W-1:0] count,
  output logic [WIDTH-1:0]   head_data
);

  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count_step;
  logic [DEPTH-1:0]   slot_clk;
  logic [WIDTH-1:0]   slot [DEPTH];

  // POINTERS
  // The count steps are formed from the register, so that push and pop
  // only select among them.
  always_comb begin
    case ({push, pop})
      2'b10:   count_step = count + COUNT_W'(1);
      2'b01:   count_step = count - COUNT_W'(1);
      default: count_step = count;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(push) - PTR_W'(drop);
      read_ptr  <= read_ptr + PTR_W'(pop);
      count     <= count_step - drop;
    end
  end

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    niu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_ptr == PTR_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge slot_clk[i]) begin
      value <= push_data;
    end

    assign slot[i] = value;
  end

  // HEAD
  // The registered head is loaded with the slot that becomes the head, or
  // with the pushed word when it is written into that slot.
  if (HEAD_REG) begin : g_head_reg
    logic [PTR_W-1:0] read_next;
    logic [WIDTH-1:0] head_q;

    assign read_next = read_ptr + PTR_W'(pop);

    always_ff @(posedge clk) begin
      if (push && write_ptr == read_next) begin
        head_q <= push_data;
      end else begin
        head_q <= slot[read_next];
      end
    end

    assign head_data = head_q;
  end else begin : g_head_mux
    assign head_data = slot[read_ptr];
  end

endmodule
