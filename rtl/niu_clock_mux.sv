// Static clock select between a functional and a test clock.
module niu_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  // The select is a test-mode strap and never changes while clocks run, so a
  // plain multiplexer is enough.
  assign clk = select ? clk1 : clk0;

endmodule
