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
  logic        syndrome_odd;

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

  assign data_out = data ^ flip;

  // CLASSIFICATION
  // Every column has odd weight, so the parity of the syndrome separates one
  // flipped bit from two. An odd syndrome that matches no column (three or
  // more flipped bits) is counted as a single error and corrects nothing.
  assign syndrome_odd = ^syndrome;
  assign single_error = syndrome_odd;
  assign double_error = (syndrome != 8'd0) && !syndrome_odd;

endmodule
