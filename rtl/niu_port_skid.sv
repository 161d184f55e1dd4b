// Two-entry buffer in a port clock domain with registered ready and valid.
module niu_port_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             open,       // port and everything behind it out of reset
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_pop,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             write_select;
  logic             read_select;
  logic             push;
  logic             pop;
  logic [1:0]       slot_clk;
  logic [WIDTH-1:0] slot [2];

  assign push = in_valid && in_ready;
  assign pop  = out_pop && out_valid;

  // CONTROL
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!open) begin
      count        <= 2'd0;
      write_select <= 1'b0;
      read_select  <= 1'b0;
      in_ready     <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      count        <= count_next;
      write_select <= write_select ^ push;
      read_select  <= read_select ^ pop;
      in_ready     <= (count_next != 2'd2);
      out_valid    <= (count_next != 2'd0);
    end
  end

  // STORAGE
  for (genvar i = 0; i < 2; i++) begin : g_slot
    niu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_select == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge slot_clk[i]) begin
      value <= in_data;
    end

    assign slot[i] = value;
  end

  assign out_data = read_select ? slot[1] : slot[0];

endmodule
