// Random grants and frees on one chunk allocator, checked against a shadow of chunk ownership.
module chunk_alloc_tb;

  parameter int CHUNKS = `CHUNK_COUNT;
  localparam int CW = $clog2(CHUNKS);
  localparam int CYCLES = 200000;
  localparam int WAIT_LIMIT = 3000;      // longest hold (700) and free queueing, plus two laps

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          alloc_valid;
  logic [7:0]    alloc_count_m1;
  logic [CW-1:0] alloc_ptr;
  logic [CW:0]   free_run;
  logic          free_bonus;
  logic          want_valid;
  logic [7:0]    want_count_m1;
  logic          free_valid;
  logic [CW-1:0] free_chunk;

  niu_chunk_alloc #(.CHUNKS(CHUNKS)) dut (.*);

  always #1 clk = ~clk;

  bit     owned [CHUNKS];
  int     release_at [CHUNKS];
  int     cycle;
  int     grants;
  int     errors;
  int     waited;
  int     longest_wait;
  int     seed;

  function automatic void error(string text);
    errors++;
    if (errors <= 5) $error("cycle %0d: %s", cycle, text);
  endfunction

  // The run that the check counts must lie on chunks that no read owns.
  function automatic void check_run();
    int counted = int'(free_run) + int'(free_bonus);
    for (int offset = 0; offset < counted; offset++) begin
      if (owned[(int'(alloc_ptr) + offset) % CHUNKS]) begin
        error($sformatf("run of %0d from chunk %0d covers owned chunk %0d", counted, alloc_ptr,
                        (int'(alloc_ptr) + offset) % CHUNKS));
        break;
      end
    end
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    alloc_valid = 1'b0;
    alloc_count_m1 = '0;
    want_valid = 1'b0;
    want_count_m1 = '0;
    free_valid = 1'b0;
    free_chunk = '0;
    foreach (release_at[chunk]) release_at[chunk] = -1;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    repeat (CYCLES) begin
      @(negedge clk);
      cycle++;

      // one free a cycle, the lowest due chunk first
      free_valid = 1'b0;
      for (int chunk = 0; chunk < CHUNKS; chunk++) begin
        if (owned[chunk] && release_at[chunk] >= 0 && release_at[chunk] <= cycle) begin
          free_valid = 1'b1;
          free_chunk = CW'(chunk);
          owned[chunk] = 1'b0;
          release_at[chunk] = -1;
          break;
        end
      end

      // head read: mostly one or two chunks, now and then a long one
      if (!want_valid && $urandom_range(0, 3) == 0) begin
        want_valid = 1'b1;
        want_count_m1 = ($urandom_range(0, 99) < 3) ? 8'($urandom_range(0, (CHUNKS > 128) ? 127 : CHUNKS - 1))
                                                    : 8'($urandom_range(0, 1));
        waited = 0;
      end

      check_run();
      alloc_valid = want_valid && (int'(want_count_m1) < int'(free_run) + int'(free_bonus))
                    && ($urandom_range(0, 3) != 0);
      alloc_count_m1 = want_count_m1;

      if (want_valid && !alloc_valid) begin
        waited++;
        if (waited > longest_wait) longest_wait = waited;
        if (waited == WAIT_LIMIT) error($sformatf("read of %0d chunks waits %0d cycles", want_count_m1 + 1, waited));
      end

      if (alloc_valid) begin
        for (int offset = 0; offset <= int'(alloc_count_m1); offset++) begin
          int chunk = (int'(alloc_ptr) + offset) % CHUNKS;
          if (owned[chunk]) error($sformatf("chunk %0d granted while owned", chunk));
          owned[chunk] = 1'b1;
          release_at[chunk] = cycle + $urandom_range(20, 700);
        end
        grants++;
      end
    end

    $display("FIGURE chunks %0d grants %0d longest_wait %0d", CHUNKS, grants, longest_wait);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL, %0d errors", errors);
    $finish;
  end

  always @(posedge clk) begin
    if (alloc_valid && dut.jump) error("jump in a grant cycle");
    if (alloc_valid) want_valid <= 1'b0;
  end

endmodule
