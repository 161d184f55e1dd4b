// Response space of one port, counted in 2-beat chunks and allocated around a ring.
module niu_chunk_alloc #(
  parameter int CHUNKS = 512,
  localparam int CW = $clog2(CHUNKS),
  localparam int QUARTER = CHUNKS / 4
) (
  input  logic          clk,
  input  logic          rst_n,

  // ALLOCATION
  input  logic          alloc_valid,
  input  logic [7:0]    alloc_count_m1,   // chunks of the request minus one
  output logic [CW-1:0] alloc_ptr,
  output logic [CW:0]   free_run,
  output logic          free_bonus,       // the chunk at the reclaim pointer returns this cycle

  // RELEASE
  input  logic          free_valid,
  input  logic [CW-1:0] free_chunk
);

  logic [CHUNKS-1:0]  freed;
  logic [CW-1:0]      reclaim_ptr;
  logic [CW-1:0]      reclaim_next;
  logic               reclaim_ready;
  logic [3:0][CW-1:0] reclaim_copy;     // reclaim_next, one copy per quarter of the bitmap
  logic [3:0]         quarter_freed;
  logic               next_freed;
  logic               hit_ptr;
  logic               hit_next;
  logic [CW:0]        run_kept;
  logic [CW:0]        run_taken;

  // RECLAIM
  // The ready flag is kept one cycle ahead, so a chunk freed in this cycle
  // counts in the next cycle's check without a bitmap read in the loop.
  assign hit_ptr  = free_valid && (free_chunk == reclaim_ptr);
  assign hit_next = free_valid && (free_chunk == reclaim_next);

  // The bitmap read at reclaim_next is split in quarters, each addressed by
  // its own copy of the pointer, to keep the fan-out of one pointer off
  // this loop.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    logic [QUARTER-1:0] bits;

    assign bits                   = freed[quarter * QUARTER +: QUARTER];
    assign quarter_freed[quarter] = bits[reclaim_copy[quarter][CW-3:0]];
  end

  assign next_freed = quarter_freed[reclaim_next[CW-1:CW-2]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reclaim_ptr   <= '0;
      reclaim_next  <= CW'(1);
      reclaim_copy  <= {4{CW'(1)}};
      reclaim_ready <= 1'b0;
    end else if (reclaim_ready) begin
      reclaim_ptr   <= reclaim_next;
      reclaim_next  <= reclaim_next + CW'(1);
      reclaim_copy  <= {4{reclaim_next + CW'(1)}};
      reclaim_ready <= next_freed || hit_next;
    end else begin
      reclaim_ready <= hit_ptr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed <= '0;
    end else begin
      for (int chunk = 0; chunk < CHUNKS; chunk++) begin
        if (free_valid && free_chunk == CW'(chunk)) begin
          freed[chunk] <= 1'b1;
        end else if (reclaim_ready && reclaim_ptr == CW'(chunk)) begin
          freed[chunk] <= 1'b0;
        end
      end
    end
  end

  assign free_bonus = reclaim_ready;

  // FREE RUN
  assign run_kept  = free_run + {{CW{1'b0}}, reclaim_ready};
  assign run_taken = run_kept - (CW+1)'(alloc_count_m1) - (CW+1)'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_run  <= (CW+1)'(CHUNKS);
      alloc_ptr <= '0;
    end else if (alloc_valid) begin
      free_run  <= run_taken;
      alloc_ptr <= alloc_ptr + CW'(alloc_count_m1) + CW'(1);
    end else begin
      free_run  <= run_kept;
    end
  end

endmodule
