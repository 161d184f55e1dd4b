// Port B response buffer in one data macro and one macro of check bits and status.
module niu_rsp_buffer_b (
  input  logic         clk,

  input  logic         write_valid,
  input  logic [7:0]   write_slot,
  input  logic [127:0] write_data,
  input  logic [15:0]  write_check,
  input  logic [1:0]   write_status,

  input  logic         read_valid,
  input  logic [7:0]   read_slot,
  output logic         read_ready,     // no response write in this cycle
  output logic [127:0] read_data,      // one cycle after an accepted read
  output logic [15:0]  read_check,
  output logic [1:0]   read_status
);

  logic        enable;
  logic [7:0]  address;
  logic [31:0] side_data;

  assign read_ready = !write_valid;
  assign enable     = write_valid || read_valid;
  assign address    = write_valid ? write_slot : read_slot;

  // MACROS
  niu_sram_256x128 u_data (
    .clk   (clk),
    .ce    (enable),
    .we    (write_valid),
    .addr  (address),
    .wdata (write_data),
    .rdata (read_data)
  );

  niu_sram_256x32 u_side (
    .clk   (clk),
    .ce    (enable),
    .we    (write_valid),
    .addr  (address),
    .wdata ({14'd0, write_status, write_check}),
    .rdata (side_data)
  );

  assign read_check  = side_data[15:0];
  assign read_status = side_data[17:16];

endmodule
