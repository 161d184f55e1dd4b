// Received flags of the response buffer beats of one port.
module niu_beat_map #(
  parameter int SLOTS = 1024,
  localparam int SW = $clog2(SLOTS)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          set_valid,
  input  logic [SW-1:0] set_slot,
  input  logic          clear_valid,
  input  logic [SW-1:0] clear_slot,
  input  logic [SW-1:0] check_slot,
  output logic          check_seen
);

  logic [SLOTS-1:0] seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (set_valid && set_slot == SW'(slot)) begin
          seen[slot] <= 1'b1;
        end else if (clear_valid && clear_slot == SW'(slot)) begin
          seen[slot] <= 1'b0;
        end
      end
    end
  end

  assign check_seen = seen[check_slot];

endmodule
