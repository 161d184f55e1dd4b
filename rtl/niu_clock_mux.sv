// Static clock select between a functional and a test clock.
//
// The select is a test-mode strap and never changes while the clocks run, so
// a plain AND-OR is enough. It is built of named library cells, not left to
// synthesis: a synthesized multiplexer may carry a consensus term (clk0 AND
// clk1) that keeps the unselected clock on the output for static timing,
// whatever value case analysis gives the select.
module niu_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  logic select_n;

  INVx2_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk)
  );

endmodule
