// Syndrome decode and single-bit correction of the (72,64) Hsiao code.
module niu_secded_dec (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] data_out,
  output logic        single_error,
  output logic        double_error
);

  logic [7:0]  expected;
  logic [7:0]  syndrome;
  logic [63:0] flip;
  logic        check_bit_error;

  niu_secded_enc u_enc (
    .data  (data),
    .check (expected)
  );

  // SYNDROME
  assign syndrome = expected ^ check;

  // PARITY CHECK MATRIX
  // Same columns as the encoder.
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

  // CORRECTION
  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      flip[bit_index] = (syndrome == COLUMNS[bit_index]);
    end
  end

  assign check_bit_error = (syndrome != 8'd0) && ((syndrome & (syndrome - 8'd1)) == 8'd0);
  assign data_out = data ^ flip;

  // CLASSIFICATION
  // A syndrome of odd weight that matches no column is treated as uncorrectable.
  assign single_error = (|flip) || check_bit_error;
  assign double_error = (syndrome != 8'd0) && !single_error;

endmodule
