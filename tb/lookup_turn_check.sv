`timescale 1ns / 1ps

// Writes and port B reads take turns where they meet at the shared tracker lookup.
module lookup_turn_check (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] request,       // release engines: 0 port A reads, 1 port A writes, 2 port B reads, 3 port B writes
  input logic [3:0] pick
);

  int meetings = 0;
  int faults = 0;
  bit last_known = 0;
  bit last_read;
  int least = 0;

  initial void'($value$plusargs("lookup_meetings=%d", least));

  // The request and the pick are sampled at the falling edge, between the
  // rising edges that change them.
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      last_known = 0;
    end else if (request[2] && (request[1] || request[3]) && !request[0]) begin
      meetings++;
      if (!(pick[2] || pick[1] || pick[3])) begin
        faults++;
        $error("lookup: no engine picked where a port B read and a write meet (request %b)", request);
      end else if (last_known && last_read == pick[2]) begin
        faults++;
        if (faults <= 4)
          $error("lookup: the %s won two meetings of a port B read and a write in a row (meeting %0d, request %b)",
                 pick[2] ? "port B read" : "write", meetings, request);
      end
      last_known = 1;
      last_read = pick[2];
    end
  end

  final begin
    $display("lookup turns: %0d meetings of a port B read and a write, %0d out of turn", meetings, faults);
    if (meetings < least) $error("lookup: %0d meetings of a port B read and a write, at least %0d expected", meetings, least);
  end

endmodule

bind etsch_niu lookup_turn_check u_lookup_turn_check (
  .clk     (clk_core),
  .rst_n   (core_rst_n),
  .request (look_request),
  .pick    (look_pick)
);
