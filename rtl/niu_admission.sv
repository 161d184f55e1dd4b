// One-cycle admission of read requests and write packets from both ports.
module niu_admission #(
  parameter int ENTRIES     = 416,
  parameter int NOC_CREDITS = 16,
  localparam int CREDIT_W = $clog2(NOC_CREDITS + 2)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               quiet_window,

  // PORT A
  input  logic               a_active,
  input  logic               a_ar_valid,
  input  logic [4:0]         a_ar_id,
  input  logic [39:0]        a_ar_addr,
  input  logic [7:0]         a_ar_len,
  input  logic [2:0]         a_ar_size,
  input  logic [1:0]         a_ar_burst,
  input  logic               a_ar_lock,
  input  logic [3:0]         a_ar_cache,
  input  logic [2:0]         a_ar_prot,
  input  logic [3:0]         a_ar_qos,
  output logic               a_ar_pop,
  input  logic               a_wp_valid,
  input  logic [4:0]         a_wp_id,
  input  logic [39:0]        a_wp_addr,
  input  logic [7:0]         a_wp_len,
  input  logic [2:0]         a_wp_size,
  input  logic [1:0]         a_wp_burst,
  input  logic               a_wp_lock,
  input  logic [3:0]         a_wp_cache,
  input  logic [2:0]         a_wp_prot,
  input  logic [3:0]         a_wp_qos,
  input  logic [4:0]         a_wp_index,
  input  logic [3:0]         a_wp_beats,
  input  logic               a_wp_first,
  output logic               a_wp_grant,
  input  logic               a_b_slot_free,
  input  logic               a_b_slot_return,
  input  logic               a_chunk_free_valid,
  input  logic [8:0]         a_chunk_free,

  // PORT B
  input  logic               b_active,
  input  logic               b_ar_valid,
  input  logic [3:0]         b_ar_id,
  input  logic [39:0]        b_ar_addr,
  input  logic [7:0]         b_ar_len,
  input  logic [2:0]         b_ar_size,
  input  logic [1:0]         b_ar_burst,
  input  logic               b_ar_lock,
  input  logic [3:0]         b_ar_cache,
  input  logic [2:0]         b_ar_prot,
  input  logic [3:0]         b_ar_qos,
  output logic               b_ar_pop,
  input  logic               b_wp_valid,
  input  logic [3:0]         b_wp_id,
  input  logic [39:0]        b_wp_addr,
  input  logic [7:0]         b_wp_len,
  input  logic [2:0]         b_wp_size,
  input  logic [1:0]         b_wp_burst,
  input  logic               b_wp_lock,
  input  logic [3:0]         b_wp_cache,
  input  logic [2:0]         b_wp_prot,
  input  logic [3:0]         b_wp_qos,
  input  logic [4:0]         b_wp_index,
  input  logic [3:0]         b_wp_beats,
  input  logic               b_wp_first,
  output logic               b_wp_grant,
  input  logic               b_b_slot_free,
  input  logic               b_b_slot_return,
  input  logic               b_chunk_free_valid,
  input  logic [6:0]         b_chunk_free,

  // TRACKER
  input  logic [ENTRIES-1:0] busy,
  input  logic [3:0]         entry_free_valid,   // one per release engine, in class order
  output logic [8:0]         entries_in_use,

  // NOC CREDITS
  input  logic               noc_req_credit,

  // GRANT REGISTER
  input  logic               header_taken,       // the packetizer sends the granted header in this cycle
  input  logic               data_busy,          // the packetizer is sending data flits
  output logic               gr_valid,
  output logic               gr_new,
  output logic               gr_alloc,           // the grant takes an entry
  output logic [8:0]         gr_entry,
  output logic               gr_port,
  output logic               gr_write,
  output logic [8:0]         gr_chunk,
  output logic [4:0]         gr_id,
  output logic [39:0]        gr_addr,
  output logic [7:0]         gr_len,
  output logic [2:0]         gr_size,
  output logic [1:0]         gr_burst,
  output logic               gr_lock,
  output logic [3:0]         gr_cache,
  output logic [2:0]         gr_prot,
  output logic [3:0]         gr_qos,
  output logic [4:0]         gr_index,
  output logic [3:0]         gr_beats
);

  // QUOTAS
  localparam int QUOTA_WRITE  = (ENTRIES / 26 > 2) ? ENTRIES / 26 : 2;
  localparam int QUOTA_B_READ = ENTRIES * 4 / 13;
  localparam int QUOTA_A_READ = ENTRIES - 2 * QUOTA_WRITE - QUOTA_B_READ;
  localparam logic [3:0][8:0] QUOTA = {9'(QUOTA_WRITE), 9'(QUOTA_B_READ), 9'(QUOTA_WRITE), 9'(QUOTA_A_READ)};

  // Sources and entry classes share one numbering:
  // 0 port A read, 1 port A write, 2 port B read, 3 port B write.
  logic [3:0][8:0]      in_use;
  logic [3:0]           entry_freed;       // registered entry frees
  logic [3:0]           room;
  logic [CREDIT_W-1:0]  credits;
  logic [5:0]           a_slots;
  logic [4:0]           b_slots;
  logic [1:0]           pointer;
  logic [8:0]           a_write_entry;
  logic [8:0]           b_write_entry;

  logic                 entry_found;
  logic [8:0]           entry_next;
  logic                 entry_take;
  logic [9:0]           a_run;
  logic                 a_bonus;
  logic [8:0]           a_alloc_ptr;
  logic [7:0]           b_run;
  logic                 b_bonus;
  logic [6:0]           b_alloc_ptr;
  logic                 a_chunks_ok;
  logic                 b_chunks_ok;

  logic [3:0]           request;
  logic [3:0]           other_ok;
  logic [3:0]           credit_ok;
  logic [3:0]           candidate;
  logic [3:0]           pick;
  logic                 open;
  logic [3:0]           grant;
  logic [3:0]           takes_entry;

  // FREE ENTRIES
  niu_entry_finder #(
    .ENTRIES (ENTRIES)
  ) u_finder (
    .clk           (clk),
    .rst_n         (rst_n),
    .busy          (busy),
    .take          (entry_take),
    .found         (entry_found),
    .entry         (entry_next)
  );

  // RESPONSE SPACE
  niu_chunk_alloc #(
    .CHUNKS (512)
  ) u_chunks_a (
    .clk            (clk),
    .rst_n          (rst_n),
    .alloc_valid    (grant[0]),
    .alloc_count_m1 ({1'b0, a_ar_len[7:1]}),
    .alloc_ptr      (a_alloc_ptr),
    .free_run       (a_run),
    .free_bonus     (a_bonus),
    .want_valid     (a_ar_valid),
    .want_count_m1  ({1'b0, a_ar_len[7:1]}),
    .free_valid     (a_chunk_free_valid),
    .free_chunk     (a_chunk_free)
  );

  niu_chunk_alloc #(
    .CHUNKS (128)
  ) u_chunks_b (
    .clk            (clk),
    .rst_n          (rst_n),
    .alloc_valid    (grant[2]),
    .alloc_count_m1 ({1'b0, b_ar_len[7:1]}),
    .alloc_ptr      (b_alloc_ptr),
    .free_run       (b_run),
    .free_bonus     (b_bonus),
    .want_valid     (b_ar_valid),
    .want_count_m1  ({1'b0, b_ar_len[7:1]}),
    .free_valid     (b_chunk_free_valid),
    .free_chunk     (b_chunk_free)
  );

  // A read of len + 1 beats needs len / 2 + 1 chunks. The chunk that the
  // scan passes in this cycle already counts.
  assign a_chunks_ok = a_bonus ? ({3'b000, a_ar_len[7:1]} <= a_run) : ({3'b000, a_ar_len[7:1]} < a_run);
  assign b_chunks_ok = b_bonus ? ({1'b0, b_ar_len[7:1]} <= b_run) : ({1'b0, b_ar_len[7:1]} < b_run);

  // CHECKS
  // An entry freed in the last cycle makes room before it leaves the count,
  // which never exceeds the quota.
  always_comb begin
    for (int class_index = 0; class_index < 4; class_index++) begin
      room[class_index] = (in_use[class_index] < QUOTA[class_index]) || entry_freed[class_index];
    end
  end

  assign request = {b_wp_valid, b_ar_valid, a_wp_valid, a_ar_valid};

  assign other_ok[0] = a_active && entry_found && room[0] && a_chunks_ok;
  assign other_ok[1] = !a_wp_first || (a_active && entry_found && room[1] && a_slots != 6'd0);
  assign other_ok[2] = b_active && entry_found && room[2] && b_chunks_ok;
  assign other_ok[3] = !b_wp_first || (b_active && entry_found && room[3] && b_slots != 5'd0);

  assign credit_ok[0] = (credits != '0);
  assign credit_ok[1] = (credits > CREDIT_W'(a_wp_beats));
  assign credit_ok[2] = (credits != '0);
  assign credit_ok[3] = (credits > CREDIT_W'(b_wp_beats));

  assign candidate = request & other_ok;

  // ARBITRATION
  // The round-robin pick ignores credits. A picked source that lacks only
  // credits holds every other source off until its credits have returned,
  // and the pointer stays on it meanwhile.
  always_comb begin
    pick = '0;
    for (int step = 3; step >= 0; step--) begin
      if (candidate[2'(pointer + 2'(step))]) begin
        pick = '0;
        pick[2'(pointer + 2'(step))] = 1'b1;
      end
    end
  end

  assign open  = !quiet_window && !(gr_valid && data_busy);
  assign grant = open ? (pick & credit_ok) : '0;

  assign takes_entry = {b_wp_first, 1'b1, a_wp_first, 1'b1};
  assign entry_take  = |(grant & takes_entry);

  assign a_ar_pop   = grant[0];
  assign a_wp_grant = grant[1];
  assign b_ar_pop   = grant[2];
  assign b_wp_grant = grant[3];

  // RESOURCE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 2'd0;
    end else if (grant != '0) begin
      pointer <= grant[0] ? 2'd1 : grant[1] ? 2'd2 : grant[2] ? 2'd3 : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use      <= '0;
      entry_freed <= '0;
    end else begin
      entry_freed <= entry_free_valid;
      for (int class_index = 0; class_index < 4; class_index++) begin
        in_use[class_index] <= in_use[class_index]
                               + 9'(grant[class_index] && takes_entry[class_index])
                               - 9'(entry_freed[class_index]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries_in_use <= '0;
    end else begin
      entries_in_use <= in_use[0] + in_use[1] + in_use[2] + in_use[3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_slots <= 6'd32;
      b_slots <= 5'd16;
    end else begin
      a_slots <= a_slots - 6'(grant[1] && a_wp_first) + 6'(a_b_slot_free) + 6'(a_b_slot_return);
      b_slots <= b_slots - 5'(grant[3] && b_wp_first) + 5'(b_b_slot_free) + 5'(b_b_slot_return);
    end
  end

  // The credits left by each kind of grant are formed ahead of the grant,
  // once with and once without a credit returned in this cycle. The credit
  // input comes late in the cycle (its budget from the NoC takes most of
  // it), so it only selects between the two results.
  function automatic logic [CREDIT_W-1:0] credits_after(
    input logic [CREDIT_W-1:0] base,
    input logic [3:0]          grant_now,
    input logic [CREDIT_W-1:0] a_beats,
    input logic [CREDIT_W-1:0] b_beats
  );
    if (grant_now[0] || grant_now[2]) begin
      return base - CREDIT_W'(1);
    end else if (grant_now[1]) begin
      return base - a_beats - CREDIT_W'(1);
    end else if (grant_now[3]) begin
      return base - b_beats - CREDIT_W'(1);
    end else begin
      return (base > CREDIT_W'(NOC_CREDITS)) ? CREDIT_W'(NOC_CREDITS) : base;
    end
  endfunction

  logic [CREDIT_W-1:0] credits_kept;      // no credit returned this cycle
  logic [CREDIT_W-1:0] credits_returned;  // one credit returned this cycle

  assign credits_kept     = credits_after(credits, grant, CREDIT_W'(a_wp_beats), CREDIT_W'(b_wp_beats));
  assign credits_returned = credits_after(credits + CREDIT_W'(1), grant,
                                          CREDIT_W'(a_wp_beats), CREDIT_W'(b_wp_beats));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(NOC_CREDITS);
    end else begin
      credits <= noc_req_credit ? credits_returned : credits_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (grant[1] && a_wp_first) begin
      a_write_entry <= entry_next;
    end
    if (grant[3] && b_wp_first) begin
      b_write_entry <= entry_next;
    end
  end

  // GRANT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gr_valid <= 1'b0;
      gr_new   <= 1'b0;
    end else begin
      gr_valid <= (grant != '0) || (gr_valid && !header_taken);
      gr_new   <= (grant != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (grant != '0) begin
      gr_alloc <= |(grant & takes_entry);
      gr_port  <= grant[2] || grant[3];
      gr_write <= grant[1] || grant[3];
    end
    if (grant[0]) begin
      gr_entry <= entry_next;
      gr_chunk <= a_alloc_ptr;
      gr_id    <= a_ar_id;
      gr_addr  <= a_ar_addr;
      gr_len   <= a_ar_len;
      gr_size  <= a_ar_size;
      gr_burst <= a_ar_burst;
      gr_lock  <= a_ar_lock;
      gr_cache <= a_ar_cache;
      gr_prot  <= a_ar_prot;
      gr_qos   <= a_ar_qos;
      gr_index <= '0;
      gr_beats <= 4'd1;
    end else if (grant[1]) begin
      gr_entry <= a_wp_first ? entry_next : a_write_entry;
      gr_id    <= a_wp_id;
      gr_addr  <= a_wp_addr;
      gr_len   <= a_wp_len;
      gr_size  <= a_wp_size;
      gr_burst <= a_wp_burst;
      gr_lock  <= a_wp_lock;
      gr_cache <= a_wp_cache;
      gr_prot  <= a_wp_prot;
      gr_qos   <= a_wp_qos;
      gr_index <= a_wp_index;
      gr_beats <= a_wp_beats;
    end else if (grant[2]) begin
      gr_entry <= entry_next;
      gr_chunk <= {2'b00, b_alloc_ptr};
      gr_id    <= {1'b0, b_ar_id};
      gr_addr  <= b_ar_addr;
      gr_len   <= b_ar_len;
      gr_size  <= b_ar_size;
      gr_burst <= b_ar_burst;
      gr_lock  <= b_ar_lock;
      gr_cache <= b_ar_cache;
      gr_prot  <= b_ar_prot;
      gr_qos   <= b_ar_qos;
      gr_index <= '0;
      gr_beats <= 4'd1;
    end else if (grant[3]) begin
      gr_entry <= b_wp_first ? entry_next : b_write_entry;
      gr_id    <= {1'b0, b_wp_id};
      gr_addr  <= b_wp_addr;
      gr_len   <= b_wp_len;
      gr_size  <= b_wp_size;
      gr_burst <= b_wp_burst;
      gr_lock  <= b_wp_lock;
      gr_cache <= b_wp_cache;
      gr_prot  <= b_wp_prot;
      gr_qos   <= b_wp_qos;
      gr_index <= b_wp_index;
      gr_beats <= b_wp_beats;
    end
  end

endmodule
