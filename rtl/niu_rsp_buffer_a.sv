// Port A response buffer in four banks, each of four data macros and one check macro.
module niu_rsp_buffer_a (
  input  logic         clk,

  input  logic         write_valid,
  input  logic [9:0]   write_slot,
  input  logic [255:0] write_data,
  input  logic [31:0]  write_check,

  input  logic         read_valid,
  input  logic [9:0]   read_slot,
  output logic         read_ready,     // no response write to the bank in this cycle
  output logic [255:0] read_data,      // one cycle after an accepted read
  output logic [31:0]  read_check
);

  // Slot s is beat s mod 2 of chunk s / 2. Chunks are interleaved over the
  // banks, so a bank holds word (chunk / 4) * 2 + beat.
  logic [1:0]            write_bank;
  logic [7:0]            write_word;
  logic [1:0]            read_bank;
  logic [7:0]            read_word;
  logic [1:0]            read_bank_q;
  logic [3:0][255:0]     bank_data;
  logic [3:0][31:0]      bank_check;

  assign write_bank = write_slot[2:1];
  assign write_word = {write_slot[9:3], write_slot[0]};
  assign read_bank  = read_slot[2:1];
  assign read_word  = {read_slot[9:3], read_slot[0]};
  assign read_ready = !(write_valid && write_bank == read_bank);

  // BANKS
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       write_hit;
    logic       read_hit;
    logic       enable;
    logic [7:0] address;

    assign write_hit = write_valid && write_bank == 2'(bank);
    assign read_hit  = read_valid && read_bank == 2'(bank) && !write_hit;
    assign enable    = write_hit || read_hit;
    assign address   = write_hit ? write_word : read_word;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      niu_sram_256x64 u_data (
        .clk   (clk),
        .ce    (enable),
        .we    (write_hit),
        .addr  (address),
        .wdata (write_data[lane * 64 +: 64]),
        .rdata (bank_data[bank][lane * 64 +: 64])
      );
    end

    niu_sram_256x32 u_check (
      .clk   (clk),
      .ce    (enable),
      .we    (write_hit),
      .addr  (address),
      .wdata (write_check),
      .rdata (bank_check[bank])
    );
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (read_valid && read_ready) begin
      read_bank_q <= read_bank;
    end
  end

  assign read_data  = bank_data[read_bank_q];
  assign read_check = bank_check[read_bank_q];

endmodule
