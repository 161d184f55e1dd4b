`timescale 1ns / 1ps

// The register read data and its acknowledge hold while the ring node's request is high.
module ring_capture_check (
  input logic        clk,            // clk_core
  input logic        rst_n,          // synchronized core reset
  input logic        request,        // ring domain level
  input logic        write,
  input logic        ack,
  input logic [31:0] rdata
);

  longint cycle = 0;
  int captures = 0;
  int reset_captures = 0;            // acknowledged reads that met a core reset before the request fell
  int faults = 0;
  int least = 0;
  bit held = 0;
  bit met_reset = 0;
  bit broken = 0;                    // this request has already failed
  logic [31:0] rdata_held;

  initial void'($value$plusargs("reset_captures=%d", least));

  always @(posedge clk) cycle++;

  // Sampled at the falling core edge, between the rising edges that change
  // the acknowledge and the data. The request is a ring-domain level, so
  // this sees it up to half a core cycle late.
  always @(negedge clk) begin
    if (held && request === 1'b1) begin
      if (rst_n !== 1'b1) met_reset = 1;
      if (ack !== 1'b1 || rdata !== rdata_held) begin
        faults++;
        if (faults <= 4 && ack !== 1'b1)
          $error("ring capture, cycle %0d: the acknowledge fell while the ring node's request is high (data %h, core reset %b)",
                 cycle, rdata, !rst_n);
        else if (faults <= 4)
          $error("ring capture, cycle %0d: the read data changed from %h to %h while the ring node's request is high (core reset %b)",
                 cycle, rdata_held, rdata, !rst_n);
        held = 0;
        broken = 1;
      end
    end else if (held) begin
      captures++;
      reset_captures += met_reset;
      held = 0;
    end
    if (request !== 1'b1) broken = 0;
    if (!held && !broken && request === 1'b1 && write === 1'b0 && ack === 1'b1) begin
      held = 1;
      met_reset = rst_n !== 1'b1;
      rdata_held = rdata;
    end
  end

  final begin
    $display("ring capture: %0d reads captured, %0d of them across a core reset, %0d changed in the capture window",
             captures, reset_captures, faults);
    if (reset_captures + faults < least)
      $error("ring capture: %0d reads met a core reset in the capture window, at least %0d expected", reset_captures + faults, least);
  end

endmodule

bind niu_regs ring_capture_check u_ring_capture_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .request (access_req),
  .write   (access_write),
  .ack     (access_ack),
  .rdata   (access_rdata)
);
