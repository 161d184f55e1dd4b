`timescale 1ns / 1ps

// Missed R edges, AR edges held for response space and the age of the ready ID heads at each miss.
module read_rate_probe #(
  parameter int ENTRIES = 416
) (
  input logic       clk,
  input logic       rst_n,
  input logic       window,        // the testbench's rate window
  input logic [1:0] port_edge,     // this core cycle ends on a port clock edge, [0] A, [1] B

  // PORTS
  input logic [1:0] arvalid,
  input logic [1:0] arready,
  input logic [1:0] rvalid,
  input logic [1:0] rready,
  input logic [1:0] rlast,
  input logic [4:0] rid_a,
  input logic [3:0] rid_b,

  // ADMISSION
  input logic [1:0] head_valid,    // a read waits at the head of the port's read queue
  input logic [1:0] chunks_ok,
  input logic [1:0] chunk_free,    // a chunk of the port is freed in this cycle

  // GRANT REGISTER
  input logic       grant_new,
  input logic       grant_write,
  input logic       grant_port,
  input logic [8:0] grant_entry,
  input logic [4:0] grant_id,
  input logic [7:0] grant_len,

  // NOC RESPONSES
  input logic       rsp_valid,
  input logic       rsp_write,
  input logic [8:0] rsp_tag
);

  localparam int AGES = 64;

  longint cycle = 0;

  // Reads of each port and ID in AXI order, by tracker entry.
  int     order [2][32][$];
  int     beats_due [ENTRIES];
  longint returned [ENTRIES];
  longint left_returned [2][32];   // latest return among the reads that have left
  longint left_at [2][32];         // edge at which the last of them left

  // WINDOW COUNTS
  int edges [2];
  int beats [2];
  int missed [2];
  int ar_stalled [2];
  int ar_held [2];                 // stalled while the head read lacks response space
  int cycles_held [2];
  int no_head [2];
  int age_count [2][AGES];
  int backlog [2];                 // misses with two or more late heads
  int chunks_used [2];             // granted and not yet freed
  int chunks_peak [2];
  longint chunks_sum [2];
  int window_cycles;

  bit was_window = 0;
  bit trace;

  initial trace = $test$plusargs("rate_trace");

  initial begin
    foreach (returned[entry]) returned[entry] = -1;
    foreach (left_returned[port, id]) left_returned[port][id] = -1;
    foreach (left_at[port, id]) left_at[port][id] = -1;
  end

  function automatic void clear_counts();
    window_cycles = 0;
    for (int port = 0; port < 2; port++) begin
      edges[port] = 0;
      beats[port] = 0;
      missed[port] = 0;
      ar_stalled[port] = 0;
      ar_held[port] = 0;
      cycles_held[port] = 0;
      no_head[port] = 0;
      backlog[port] = 0;
      chunks_peak[port] = 0;
      chunks_sum[port] = 0;
      for (int age = 0; age < AGES; age++) age_count[port][age] = 0;
    end
  endfunction

  // The ID head that has waited longest, counted from the cycle by which
  // its data and that of every earlier read of its ID had returned. Heads
  // older than the uncontended path plus one port cycle (14 core cycles on
  // port A, 18 on port B) are counted as late.
  function automatic int oldest_age(int port, output int late);
    int oldest = -1;
    int oldest_id = -1;
    late = 0;
    for (int id = 0; id < 32; id++) begin
      longint ready_at;
      if (order[port][id].size() == 0) continue;
      if (returned[order[port][id][0]] < 0) continue;
      ready_at = returned[order[port][id][0]];
      if (left_returned[port][id] > ready_at) ready_at = left_returned[port][id];
      if (int'(cycle - ready_at) >= (port ? 18 : 14)) late++;
      if (int'(cycle - ready_at) > oldest) begin
        oldest = int'(cycle - ready_at);
        oldest_id = id;
      end
    end
    if (trace)
      $display("RATE PROBE cycle %0d port %s missed edge: %0s", cycle, port ? "B" : "A",
               (oldest < 0) ? "no ID head returned"
                            : $sformatf("ID %0d head entry %0d waiting %0d cycles, %0d late heads, the ID's last read left %0d cycles ago",
                                        oldest_id, order[port][oldest_id][0], oldest, late,
                                        cycle - left_at[port][oldest_id]));
    return oldest;
  endfunction

  function automatic void report();
    string name [2] = '{"A", "B"};
    for (int port = 0; port < 2; port++) begin
      string ages = "";
      for (int age = 0; age < AGES; age++) begin
        if (age_count[port][age] != 0) ages = {ages, $sformatf(" %0d:%0d", age, age_count[port][age])};
      end
      $display("RATE PROBE port %s edges %0d beats %0d missed %0d ar_stalled %0d ar_held_chunks %0d cycles_without_chunks %0d",
               name[port], edges[port], beats[port], missed[port], ar_stalled[port], ar_held[port], cycles_held[port]);
      $display("RATE PROBE port %s chunks_mean %0.1f chunks_peak %0d", name[port],
               real'(chunks_sum[port]) / real'(window_cycles), chunks_peak[port]);
      $display("RATE PROBE port %s misses no_head %0d backlog %0d ages%s", name[port], no_head[port], backlog[port], ages);
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      for (int port = 0; port < 2; port++) begin
        for (int id = 0; id < 32; id++) begin
          order[port][id].delete();
          left_returned[port][id] = -1;
        end
      end
    end else begin
      if (window && !was_window) clear_counts();

      // grants and returns
      if (grant_new && !grant_write && grant_entry < ENTRIES) begin
        order[grant_port][grant_id].push_back(int'(grant_entry));
        beats_due[grant_entry] = int'(grant_len) + 1;
        returned[grant_entry] = -1;
      end
      if (rsp_valid && !rsp_write && rsp_tag < ENTRIES && beats_due[rsp_tag] > 0) begin
        beats_due[rsp_tag]--;
        if (beats_due[rsp_tag] == 0) returned[rsp_tag] = cycle;
      end

      // chunks in use
      if (grant_new && !grant_write) chunks_used[grant_port] += int'(grant_len[7:1]) + 1;
      for (int port = 0; port < 2; port++) begin
        if (chunk_free[port]) chunks_used[port]--;
        if (window) begin
          chunks_sum[port] += chunks_used[port];
          if (chunks_used[port] > chunks_peak[port]) chunks_peak[port] = chunks_used[port];
        end
      end
      if (window) window_cycles++;

      for (int port = 0; port < 2; port++) begin
        if (window && head_valid[port] && !chunks_ok[port]) cycles_held[port]++;
        if (!port_edge[port]) continue;

        if (window) begin
          edges[port]++;
          if (arvalid[port] && !arready[port]) begin
            ar_stalled[port]++;
            if (head_valid[port] && !chunks_ok[port]) ar_held[port]++;
          end
        end

        if (rvalid[port] && rready[port]) begin
          int id = (port == 0) ? int'(rid_a) : int'(rid_b);
          if (window) beats[port]++;
          if (rlast[port] && order[port][id].size() != 0) begin
            int entry = order[port][id].pop_front();
            if (returned[entry] > left_returned[port][id]) left_returned[port][id] = returned[entry];
            left_at[port][id] = cycle;
          end
        end else if (window && rready[port]) begin
          int late;
          int age = oldest_age(port, late);
          missed[port]++;
          if (late >= 2) backlog[port]++;
          if (age < 0) no_head[port]++;
          else age_count[port][(age < AGES) ? age : AGES - 1]++;
        end
      end

      if (was_window && !window) report();
    end
    was_window = window;
  end

endmodule

bind etsch_niu read_rate_probe #(
  .ENTRIES (TRACKER_ENTRIES)
) u_read_rate_probe (
  .clk         (clk_core),
  .rst_n       (core_rst_n),
  .window      ($root.etsch_niu_tb.rate_window),
  .port_edge   ({b_edge_core, a_edge_core}),
  .arvalid     ({pb_arvalid, pa_arvalid}),
  .arready     ({pb_arready, pa_arready}),
  .rvalid      ({pb_rvalid, pa_rvalid}),
  .rready      ({pb_rready, pa_rready}),
  .rlast       ({pb_rlast, pa_rlast}),
  .rid_a       (pa_rid),
  .rid_b       (pb_rid),
  .head_valid  ({u_admission.b_ar_valid, u_admission.a_ar_valid}),
  .chunks_ok   ({u_admission.b_chunks_ok, u_admission.a_chunks_ok}),
  .chunk_free  ({u_admission.b_chunk_free_valid, u_admission.a_chunk_free_valid}),
  .grant_new   (u_admission.gr_new),
  .grant_write (u_admission.gr_write),
  .grant_port  (u_admission.gr_port),
  .grant_entry (u_admission.gr_entry),
  .grant_id    (u_admission.gr_id),
  .grant_len   (u_admission.gr_len),
  .rsp_valid   (noc_rsp_valid),
  .rsp_write   (noc_rsp_write),
  .rsp_tag     (noc_rsp_tag)
);
