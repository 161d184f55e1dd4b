// Check bits of the (72,64) Hsiao SEC-DED code.
module niu_secded_enc (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // PARITY CHECK MATRIX
  // Column i is the check pattern of data bit i: all 56 patterns of weight
  // three, then the first eight of weight five.
  function automatic logic [63:0][7:0] hsiao_columns();
    logic [63:0][7:0] columns;
    int count;
    count = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int pattern = 0; pattern < 256; pattern++) begin
        if ($countones(pattern) == weight && count < 64) begin
          columns[count] = 8'(pattern);
          count++;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [63:0][7:0] COLUMNS = hsiao_columns();

  // ROW PARITY
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      check[row] = 1'b0;
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (COLUMNS[bit_index][row]) begin
          check[row] = check[row] ^ data[bit_index];
        end
      end
    end
  end

endmodule
