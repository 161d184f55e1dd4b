// Attributes of the tracker entries in three two-port macros, with flops above entry 383.
module niu_tracker_ram #(
  parameter int ENTRIES = 416,
  localparam int UPPER = (ENTRIES > 384) ? ENTRIES - 384 : 1
) (
  input  logic                  clk,

  input  logic                  write_valid,
  input  logic [8:0]            write_entry,
  input  logic [4:0]            write_id,
  input  logic [7:0]            write_len,
  input  logic [8:0]            write_first,

  input  logic                  read_valid,
  input  logic [8:0]            read_entry,
  output logic [4:0]            read_id,       // one cycle after the read
  output logic [7:0]            read_len,
  output logic [8:0]            read_first,

  // Entries from 384 up take their first chunk from the tracker flops.
  input  logic [UPPER-1:0][8:0] upper_first
);

  logic             macro_write;
  logic [6:0]       write_word;
  logic [1:0]       write_macro;
  logic [1:0]       read_macro_q;
  logic             read_upper_q;
  logic [63:0]      write_data;
  logic [2:0][63:0] macro_data;
  logic [21:0]      macro_word;
  logic [21:0]      upper_word;

  // WRITE STAGE
  // The macro write is made one cycle after the grant, so that its word and
  // macro come from registers. An entry is read only after its responses
  // have arrived, long after this write.
  always_ff @(posedge clk) begin
    macro_write <= write_valid && write_entry[8:7] != 2'd3;
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      write_word  <= write_entry[6:0];
      write_macro <= write_entry[8:7];
      write_data  <= {42'd0, write_first, write_len, write_id};
    end
  end

  // MACROS
  // Entry e below 384 sits in macro e[8:7] at word e[6:0].
  for (genvar macro = 0; macro < 3; macro++) begin : g_macro
    niu_regfile_128x64 u_regfile (
      .clk   (clk),
      .wen   (macro_write && write_macro == 2'(macro)),
      .waddr (write_word),
      .wdata (write_data),
      .ren   (read_valid && read_entry[8:7] == 2'(macro)),
      .raddr (read_entry[6:0]),
      .rdata (macro_data[macro])
    );
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_macro_q <= read_entry[8:7];
      read_upper_q <= (read_entry[8:7] == 2'd3);
    end
  end

  always_comb begin
    case (read_macro_q)
      2'd1:    macro_word = macro_data[1][21:0];
      2'd2:    macro_word = macro_data[2][21:0];
      default: macro_word = macro_data[0][21:0];
    endcase
  end

  // UPPER ENTRIES
  if (ENTRIES > 384) begin : g_upper
    logic [UPPER-1:0][4:0] upper_id;
    logic [UPPER-1:0][7:0] upper_len;
    logic [4:0]            id_q;
    logic [7:0]            len_q;
    logic [8:0]            first_q;
    logic [8:0]            index;

    assign index = read_entry - 9'd384;

    always_ff @(posedge clk) begin
      for (int e = 0; e < UPPER; e++) begin
        if (write_valid && write_entry == 9'(384 + e)) begin
          upper_id[e]  <= write_id;
          upper_len[e] <= write_len;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int e = 0; e < UPPER; e++) begin
        if (read_valid && index == 9'(e)) begin
          id_q    <= upper_id[e];
          len_q   <= upper_len[e];
          first_q <= upper_first[e];
        end
      end
    end

    assign upper_word = {first_q, len_q, id_q};
  end else begin : g_no_upper
    assign upper_word = '0;
  end

  assign {read_first, read_len, read_id} = read_upper_q ? upper_word : macro_word;

endmodule
