// Response space of one port, counted in 2-beat chunks and allocated next fit around a ring.
module niu_chunk_alloc #(
  parameter int CHUNKS = 512,
  localparam int CW = $clog2(CHUNKS),
  localparam int LOW_W = 5,
  localparam int BLOCKS = CHUNKS >> LOW_W
) (
  input  logic          clk,
  input  logic          rst_n,

  // ALLOCATION
  input  logic          alloc_valid,
  input  logic [7:0]    alloc_count_m1,   // chunks of the granted read minus one
  output logic [CW-1:0] alloc_ptr,
  output logic [CW:0]   free_run,
  output logic          free_bonus,       // the chunk at the scan pointer joins the run this cycle

  // HEAD READ
  input  logic          want_valid,
  input  logic [7:0]    want_count_m1,

  // RELEASE
  input  logic          free_valid,
  input  logic [CW-1:0] free_chunk
);

  logic [CHUNKS-1:0] free_bits;
  logic [CW-1:0]     scan_ptr;
  logic              scan_ready;
  logic [CW-1:0]     read_ptr;          // scan_ptr + 1 while scanning, the look-ahead otherwise
  logic              searching;
  logic              found;

  logic              clear_valid;
  logic [CW-1:0]     clear_first;
  logic [CW-1:0]     clear_last;
  logic [CHUNKS-1:0] in_clear;

  logic              read_free;
  logic              read_ok;
  logic              scan_hit;
  logic              lapped;
  logic [CW:0]       run_kept;
  logic              full;
  logic              short_run;
  logic              jump;

  // BITMAP READ
  // One read a cycle, shared by the scan and the look-ahead. The first chunk
  // of the last grant still shows free until the clear a cycle later, so it
  // reads as busy.
  assign read_free = free_bits[read_ptr] && !(clear_valid && read_ptr == clear_first);
  assign read_ok   = read_free || (free_valid && free_chunk == read_ptr);
  assign scan_hit  = free_valid && free_chunk == scan_ptr;
  assign lapped    = read_ptr == alloc_ptr;

  // RUN
  assign run_kept  = free_run + (CW+1)'(scan_ready);
  assign full      = run_kept == (CW+1)'(CHUNKS);
  assign short_run = want_valid && ((CW+1)'(want_count_m1) >= run_kept);
  assign jump      = short_run && (found || (searching && !lapped && read_free));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_run  <= (CW+1)'(CHUNKS);
      alloc_ptr <= '0;
    end else if (alloc_valid) begin
      free_run  <= run_kept - (CW+1)'(alloc_count_m1) - (CW+1)'(1);
      alloc_ptr <= alloc_ptr + CW'(alloc_count_m1) + CW'(1);
    end else if (jump) begin
      free_run  <= '0;
      alloc_ptr <= read_ptr;
    end else begin
      free_run  <= run_kept;
    end
  end

  assign free_bonus = scan_ready;

  // SCAN AND LOOK-AHEAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_ptr   <= '0;
      scan_ready <= 1'b0;
      read_ptr   <= CW'(1);
      searching  <= 1'b0;
      found      <= 1'b0;
    end else if (jump) begin
      scan_ptr   <= read_ptr;
      scan_ready <= 1'b1;
      read_ptr   <= read_ptr + CW'(1);
      searching  <= 1'b0;
      found      <= 1'b0;
    end else if (scan_ready) begin
      scan_ptr   <= read_ptr;
      read_ptr   <= read_ptr + CW'(1);
      scan_ready <= !full && read_ok;
      searching  <= !full && !read_ok;
    end else if (scan_hit) begin
      scan_ready <= 1'b1;
      read_ptr   <= scan_ptr + CW'(1);
      searching  <= 1'b0;
      found      <= 1'b0;
    end else if (searching && !found) begin
      if (lapped) begin
        read_ptr <= scan_ptr + CW'(1);
      end else if (read_ok) begin
        found    <= 1'b1;
      end else begin
        read_ptr <= read_ptr + CW'(1);
      end
    end else if (!searching && free_run != (CW+1)'(CHUNKS)) begin
      searching  <= 1'b1;
      read_ptr   <= scan_ptr + CW'(1);
    end
  end

  // GRANT CLEAR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      clear_first <= alloc_ptr;
      clear_last  <= alloc_ptr + CW'(alloc_count_m1);
    end
  end

  // The range is decoded in 32-chunk blocks, so each chunk needs one gate
  // per bound rather than a comparator.
  always_comb begin
    logic [BLOCKS-1:0] block_after_first;
    logic [BLOCKS-1:0] block_at_first;
    logic [BLOCKS-1:0] block_before_last;
    logic [BLOCKS-1:0] block_at_last;
    logic [31:0]       word_from_first;
    logic [31:0]       word_to_last;
    logic              wrapped;
    logic              from_first;
    logic              to_last;

    for (int block = 0; block < BLOCKS; block++) begin
      block_after_first[block] = block > int'(clear_first[CW-1:LOW_W]);
      block_at_first[block]    = block == int'(clear_first[CW-1:LOW_W]);
      block_before_last[block] = block < int'(clear_last[CW-1:LOW_W]);
      block_at_last[block]     = block == int'(clear_last[CW-1:LOW_W]);
    end

    for (int word = 0; word < 32; word++) begin
      word_from_first[word] = word >= int'(clear_first[LOW_W-1:0]);
      word_to_last[word]    = word <= int'(clear_last[LOW_W-1:0]);
    end

    wrapped = clear_last < clear_first;

    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      from_first      = block_after_first[chunk >> LOW_W] || (block_at_first[chunk >> LOW_W] && word_from_first[chunk % 32]);
      to_last         = block_before_last[chunk >> LOW_W] || (block_at_last[chunk >> LOW_W] && word_to_last[chunk % 32]);
      in_clear[chunk] = wrapped ? (from_first || to_last) : (from_first && to_last);
    end
  end

  // BITMAP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_bits <= '1;
    end else begin
      for (int chunk = 0; chunk < CHUNKS; chunk++) begin
        if (free_valid && free_chunk == CW'(chunk)) begin
          free_bits[chunk] <= 1'b1;
        end else if (clear_valid && in_clear[chunk]) begin
          free_bits[chunk] <= 1'b0;
        end
      end
    end
  end

endmodule
