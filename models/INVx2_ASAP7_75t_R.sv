// Behavioural model of the INVx2_ASAP7_75t_R inverter for the project's own
// simulations of the RTL.
module INVx2_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = !A;

endmodule
