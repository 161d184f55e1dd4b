  // COMMON STEPS
  // Requests accepted in the quiet window are granted as it ends, and are finished here.
  task automatic wait_admission_open();
    while (cycle < noc.no_request_until + 8) wait_cycles(8);
    noc.quiet_tracking = 0;
    wait_drain(4000, "transfers accepted in the quiet window");
  endtask

  // A transfer offered in the first port cycle with ready high is taken at the edge that ends it.
  task automatic first_transfer_expect(int port, bit read, bit write, string what);
    longint opened;
    int ratio;
    bit taken_ar;
    bit taken_aw;
    bit taken_w;
    ratio = (port == PORT_A) ? 2 : 4;
    do begin
      wait_cycles(1);
      opened = (port == PORT_A) ? master_a.opened_at : master_b.opened_at;
    end while (opened < 0 || cycle <= opened + ratio);
    taken_ar = (port == PORT_A) ? master_a.first_ar : master_b.first_ar;
    taken_aw = (port == PORT_A) ? master_a.first_aw : master_b.first_aw;
    taken_w = (port == PORT_A) ? master_a.first_w : master_b.first_w;
    if ((read && !taken_ar) || (write && !(taken_aw && taken_w)))
      fail($sformatf("%s: port %s took AR %b AW %b W %b in the first cycle after it opened at edge %0d",
                     what, port ? "B" : "A", taken_ar, taken_aw, taken_w, opened));
  endtask

  task automatic set_round_trip(int low, int high, bit ordered, int spread);
    noc.latency_min = low;
    noc.latency_max = high;
    noc.in_order = ordered;
    noc.beat_spread = spread;
  endtask

  task automatic wait_write_done(axi_txn t, int limit, string what);
    longint start;
    start = cycle;
    while (!t.b_seen) begin
      wait_cycles(4);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %s without its B response after %0d cycles (%0d beats accepted, %0d packets sent)",
                       what, t.describe(), limit, t.w_accepted, t.packets_sent));
        return;
      end
    end
  endtask

  task automatic wait_read_done(axi_txn t, int limit, string what);
    longint start;
    start = cycle;
    while (t.beats_out < t.beats()) begin
      wait_cycles(4);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %s not returned after %0d cycles", what, t.describe(), limit));
        return;
      end
    end
  endtask

  // A read is sent with its header, a write with its last packet.
  task automatic wait_sent(axi_txn t, int limit, string what);
    longint start;
    start = cycle;
    while (!t.sent || (t.write && t.packets_sent != t.packets_total)) begin
      wait_cycles(1);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %s not sent after %0d cycles", what, t.describe(), limit));
        return;
      end
    end
  endtask

  // Waits until no header has left for the given number of cycles.
  task automatic wait_headers_settle(int quiet);
    int last_count;
    longint last_change;
    last_count = -1;
    last_change = cycle;
    while (cycle - last_change < quiet) begin
      wait_cycles(8);
      if (model.headers_sent[0][0] + model.headers_sent[0][1] + model.headers_sent[1][0] + model.headers_sent[1][1] != last_count) begin
        last_count = model.headers_sent[0][0] + model.headers_sent[0][1] + model.headers_sent[1][0] + model.headers_sent[1][1];
        last_change = cycle;
      end
    end
  endtask

  // Uncontended read latency, from the response register to the R output register.
  task automatic latency_probe(int port);
    axi_txn t;
    longint response_cycle;
    longint seen;
    int limit;
    t = single_read(port, 3);
    push(t);
    while (!t.sent) wait_cycles(1);
    while (t.responses_left != 0) wait_cycles(1);
    response_cycle = noc.last_response_cycle;
    // the response sits in the NoC response register one edge after the bench drives it
    limit = (port == PORT_A) ? 12 : 14;
    seen = -1;
    while (seen < 0) begin
      wait_cycles(1);
      if ((port == PORT_A ? pa_rvalid : pb_rvalid) === 1'b1) seen = cycle;
      if (cycle - response_cycle > 100) begin
        fail("latency probe: no R beat");
        return;
      end
    end
    note($sformatf("port %s response to R register: %0d core cycles", port ? "B" : "A", seen - response_cycle - 1));
    if (seen - response_cycle - 1 > limit)
      fail($sformatf("port %s response reached the R register %0d cycles after the response register, limit %0d",
                     port ? "B" : "A", seen - response_cycle - 1, limit));
    wait_drain(2000, "latency probe");
  endtask

  // Random traffic on both ports until the given cycle.
  task automatic random_traffic(int until_cycle, int max_len, int error_percent, int write_percent, int outstanding);
    axi_txn t;
    int port;
    int region;
    while (cycle < until_cycle) begin
      port = traffic_random.below(2);
      if ((port == PORT_A && master_a.ar_queue.size() + master_a.aw_queue.size() < outstanding) ||
          (port == PORT_B && master_b.ar_queue.size() + master_b.aw_queue.size() < outstanding)) begin
        region = traffic_random.chance(error_percent) ? traffic_random.range(1, 6) : 0;
        t = random_txn(port, traffic_random.chance(write_percent), max_len, region, traffic_random);
        push(t);
      end
      wait_traffic_cycles(traffic_random.range(1, 12));
    end
  endtask

  bit traffic_done = 1;
  bit ring_done = 1;
  logic [31:0] ring_data;

  task automatic start_traffic(int until_cycle, int max_len, int error_percent, int write_percent, int outstanding);
    traffic_done = 0;
    fork
      begin
        random_traffic(until_cycle, max_len, error_percent, write_percent, outstanding);
        traffic_done = 1;
      end
    join_none
  endtask

  task automatic wait_traffic();
    while (!traffic_done) wait_cycles(8);
  endtask

  // WORKLOAD
  task automatic test_workload();
    set_round_trip(100, 500, 0, 0);
    noc.credit_delay = 19;
    stream_ids = 32;
    wait_admission_open();
    stream_a = 1;
    stream_b = 1;
    wait_cycles(1500);
    measure_rates(10000);
    stream_a = 0;
    stream_b = 0;
    $display("FIGURE read_rate_a_pct %0.2f", rate_a);
    $display("FIGURE read_rate_b_pct %0.2f", rate_b);
    $display("FIGURE round_trip_max_cycles %0d", noc.round_trip_max);
    // The goals judge these figures, while test_rt500 fails on any missed edge.
    if (rate_a < 99.0 || rate_b < 99.0) note("a read rate is below the 99% goal");
  endtask

  // STEADY-STATE WATCH
  // At every port edge of the window the port must take an R beat
  // (beat_watch) or an AR (ar_watch). The first misses fail at their cycle.
  bit     beat_watch[2] = '{0, 0};
  bit     ar_watch[2] = '{0, 0};
  int     beat_misses[2] = '{0, 0};
  int     ar_misses[2] = '{0, 0};
  longint watched_edges[2] = '{0, 0};
  longint beats_last[2] = '{0, 0};
  longint ars_last[2] = '{0, 0};

  function automatic void watch_edge(int port, longint beats, longint ars);
    if (beat_watch[port] || ar_watch[port]) watched_edges[port]++;
    if (beat_watch[port] && beats == beats_last[port]) begin
      beat_misses[port]++;
      if (beat_misses[port] <= 3) fail($sformatf("port %s edge without an R beat in the steady state", port ? "B" : "A"));
    end
    if (ar_watch[port] && ars == ars_last[port]) begin
      ar_misses[port]++;
      if (ar_misses[port] <= 3) fail($sformatf("port %s edge without an AR taken in the steady state", port ? "B" : "A"));
    end
    beats_last[port] = beats;
    ars_last[port] = ars;
  endfunction

  always @(negedge clk_core) begin
    #(period_ns * TEST_POINT);
    if (a_edge) watch_edge(PORT_A, master_a.r_beats, master_a.ar_taken);
    if (b_edge) watch_edge(PORT_B, master_b.r_beats, master_b.ar_taken);
  end

  function automatic void watch_clear();
    beat_watch = '{0, 0};
    ar_watch = '{0, 0};
    beat_misses = '{0, 0};
    ar_misses = '{0, 0};
    watched_edges = '{0, 0};
  endfunction

  // Round trip that a port's read quota carries at full rate (Specification, Recycling budget)
  function automatic int tolerated_round_trip(int port);
    int chunks_b;
    chunks_b = (quota_read_b < CHUNKS_B) ? quota_read_b : CHUNKS_B;
    return (port == PORT_A) ? quota_read_a * 2 - 11 : chunks_b * 4 - 11;
  endfunction

  // FIXED ROUND TRIP
  // Single-beat reads on random IDs at a fixed 500-cycle round trip, or at
  // port A's tolerated figure where the quotas carry less (111 cycles at 96
  // entries). Every edge of the window must carry a beat on each port whose
  // quota carries the round trip.
  localparam int RT500_WINDOW = 4000;

  task automatic test_rt500();
    int round_trip;
    int headers0;
    real grant_rate;
    bit judged[2];
    round_trip = (tolerated_round_trip(PORT_A) < 500) ? tolerated_round_trip(PORT_A) : 500;
    judged[PORT_A] = 1;
    judged[PORT_B] = tolerated_round_trip(PORT_B) >= round_trip;
    set_round_trip(round_trip, round_trip, 1, 0);
    noc.credit_delay = 2;
    stream_ids = 32;
    wait_admission_open();
    stream_a = 1;
    stream_b = 1;
    wait_cycles(1500);
    headers0 = model.headers_sent[0][0] + model.headers_sent[1][0];
    watch_clear();
    beat_watch = judged;
    measure_rates(RT500_WINDOW);
    beat_watch = '{0, 0};
    grant_rate = real'(model.headers_sent[0][0] + model.headers_sent[1][0] - headers0) / real'(RT500_WINDOW);
    $display("FIGURE grant_rate_rt500 %0.3f", grant_rate);
    stream_a = 0;
    stream_b = 0;
    $display("FIGURE read_rate_a_rt500_pct %0.2f", rate_a);
    $display("FIGURE read_rate_b_rt500_pct %0.2f", rate_b);
    $display("FIGURE round_trip_rt500_max_cycles %0d", noc.round_trip_max);
    for (int port = 0; port < 2; port++) begin
      if (judged[port] && beat_misses[port] > 0)
        fail($sformatf("port %s: %0d of %0d edges without an R beat at a fixed %0d-cycle round trip", port ? "B" : "A",
                       beat_misses[port], watched_edges[port], round_trip));
      if (!judged[port])
        note($sformatf("port %s not judged: its read quota carries %0d cycles, the round trip is %0d", port ? "B" : "A",
                       tolerated_round_trip(port), round_trip));
    end
    if (judged[PORT_A] && judged[PORT_B] && grant_rate < 0.74)
      fail($sformatf("%0.3f grants a cycle at full rate, expected 0.75", grant_rate));
    wait_drain(4000, "round trip stream");
    latency_probe(PORT_A);
    latency_probe(PORT_B);
  endtask

  // One ARID at full rate must keep port A busy every cycle.
  task automatic test_one_id();
    longint edges0;
    longint beats0;
    set_round_trip(100, 100, 1, 0);
    noc.credit_delay = 4;
    stream_ids = 1;
    wait_admission_open();
    latency_probe(PORT_A);
    stream_a = 1;
    wait_cycles(800);
    edges0 = master_a.edges;
    beats0 = master_a.r_beats;
    wait_cycles(10000);
    rate_a = 100.0 * real'(master_a.r_beats - beats0) / real'(master_a.edges - edges0);
    stream_a = 0;
    $display("FIGURE read_rate_a_one_id_pct %0.2f", rate_a);
    if (master_a.r_beats - beats0 != master_a.edges - edges0)
      fail($sformatf("one ID: %0d R beats in %0d port A cycles", master_a.r_beats - beats0, master_a.edges - edges0));

    // the same on port B
    wait_drain(2000, "one ID on port A");
    stream_b = 1;
    wait_cycles(800);
    edges0 = master_b.edges;
    beats0 = master_b.r_beats;
    wait_cycles(4000);
    stream_b = 0;
    if (master_b.r_beats - beats0 != master_b.edges - edges0)
      fail($sformatf("one ID: %0d R beats in %0d port B cycles", master_b.r_beats - beats0, master_b.edges - edges0));
  endtask

  // FOLLOWED LIST AND A WAITING HEAD
  // ID 0 streams single-beat reads at a fixed 300-cycle round trip, and a
  // pause of pa_rready piles up complete entries on its list. A read on ID 1
  // issued after the pause must not wait behind the whole pile. Its beat may
  // have ahead of it the 8 beats of port A's R queue and the one follower
  // that the release engine may release before turning to another list's
  // ready head, one clk_a cycle (2 core cycles) each, on top of the 12 core
  // cycles from the NoC response register to the R output register without
  // contention.
  localparam int R_QUEUE_A = 8;
  localparam int FOLLOW_WAIT_LIMIT = 12 + 2 * (R_QUEUE_A + 1);

  // Port A's R channel at full rate: a beat at every clk_a edge at which
  // pa_rready is high and some read has been owed for the 12 cycles of the
  // uncontended latency (its list head returned, at the start of its list).
  bit     full_rate_watch = 0;
  int     full_rate_misses = 0;
  longint full_rate_edges = 0;
  bit     owed_next;
  bit     rready_next;
  longint beats_seen;

  function automatic bit port_a_owes(int ids);
    axi_txn head;
    for (int id = 0; id < ids; id++)
      if (model.reads[PORT_A][id].size() > 0) begin
        head = model.reads[PORT_A][id][0];
        if (head.sent && head.responses_left == 0 && cycle - head.returned_cycle > 14) return 1;
      end
    return 0;
  endfunction

  always @(negedge clk_core) begin
    #(period_ns * TEST_POINT);
    if (a_edge) begin
      if (full_rate_watch && rready_next && owed_next) begin
        full_rate_edges++;
        if (master_a.r_beats == beats_seen) begin
          full_rate_misses++;
          if (full_rate_misses <= 4) fail("port A R channel idle at a clk_a edge with pa_rready high and a beat owed");
        end
      end
      beats_seen = master_a.r_beats;
      rready_next = (pa_rready === 1'b1);
      owed_next = port_a_owes(2);
    end
  end

  task automatic test_follow_wait();
    axi_txn waiting;
    longint seen;
    int wait_seen;

    set_round_trip(300, 300, 1, 0);
    noc.credit_delay = 4;
    master_a.rready_percent = 100;
    wait_admission_open();
    stream_ids = 1;
    stream_a = 1;
    wait_cycles(700);
    full_rate_watch = 1;
    wait_cycles(200);

    // 100 port cycles without pa_rready
    master_a.hold_r = 1;
    wait_cycles(200);
    master_a.hold_r = 0;
    waiting = single_read(PORT_A, 1);
    push(waiting);
    while (!waiting.sent || waiting.responses_left != 0) wait_cycles(1);
    seen = -1;
    while (seen < 0) begin
      wait_cycles(1);
      if (pa_rvalid === 1'b1 && pa_rid === 5'd1) seen = cycle;
      if (cycle - waiting.returned_cycle > 2000) break;
    end
    wait_seen = (seen < 0) ? -1 : int'(seen - waiting.returned_cycle - 1);
    note($sformatf("ID 1 behind a followed list: response register to R output register in %0d core cycles, limit %0d",
                   wait_seen, FOLLOW_WAIT_LIMIT));
    $display("FIGURE follow_wait_cycles %0d", wait_seen);
    if (seen < 0 || wait_seen > FOLLOW_WAIT_LIMIT)
      fail($sformatf("ID 1's beat reached port A's R output register %0d core cycles after the response register, limit %0d",
                     wait_seen, FOLLOW_WAIT_LIMIT));
    wait_cycles(400);
    stream_a = 0;
    wait_drain(4000, "followed list");
    full_rate_watch = 0;
    note($sformatf("port A R channel: %0d owed edges with pa_rready high, %0d without a beat", full_rate_edges, full_rate_misses));
  endtask

  // HEAD OF A LIST WITHOUT CONTENTION
  // Port A reads, one at a time and each alone on its ID. The NoC model
  // holds the responses, and the one that completes the read is sent at
  // each of the four phases of clk_b in turn. The latency is taken at the
  // ports, from the core edge that samples noc_rsp_valid to the core edge
  // (a clk_a edge) from which pa_rvalid is high.
  // Edge 0 loads the NoC response register and pa_rvalid is the R output register, so no port stage is added to the 12.
  localparam int HEAD_WAIT_LIMIT = 12;
  localparam int HEAD_WAIT_READS = 52;

  task automatic test_head_wait();
    axi_txn t;
    longint response_cycle;
    longint seen;
    int len;
    int phase;
    int worst;
    int latency;
    bit groups_seen[16];
    int groups;

    set_round_trip(20, 20, 1, 0);
    noc.credit_delay = 4;
    master_a.rready_percent = 100;
    master_a.hold_r = 0;
    wait_admission_open();
    noc.hold_responses = 1;
    worst = -1;
    foreach (groups_seen[i]) groups_seen[i] = 0;

    for (int i = 0; i < HEAD_WAIT_READS; i++) begin
      len = (i % 8 == 5) ? 1 : (i % 8 == 7) ? 3 : 0;
      t = make_txn(PORT_A, 0, i % 32, 40'h00_01C0_0000 + 40'(i) * 40'h100, len, 5, BURST_INCR);
      push(t);
      wait_sent(t, 2000, "head wait");
      if (!t.sent) break;
      groups_seen[t.tag / 32] = 1;

      // the other beats go first, and their buffer writes end long before
      for (int beat = 0; beat < len; beat++)
        if (!noc.release_response(t.tag, beat, 0)) fail($sformatf("head wait: no held response for beat %0d of %s", beat, t.describe()));
      wait_cycles(16);
      if (pa_rvalid !== 1'b0) fail($sformatf("head wait: pa_rvalid %b before the last response of %s", pa_rvalid, t.describe()));

      phase = i % 4;
      while ((cycle - divider_start) % 4 != phase) wait_cycles(1);
      if (!noc.release_response(t.tag, len, 0)) fail($sformatf("head wait: no held response for beat %0d of %s", len, t.describe()));

      // the response at the NoC port
      response_cycle = -1;
      for (int wait_count = 0; wait_count < 8 && response_cycle < 0; wait_count++) begin
        wait_cycles(1);
        if (noc_rsp_valid === 1'b1 && noc_rsp_write === 1'b0 && noc_rsp_tag === 9'(t.tag)) response_cycle = cycle;
      end
      if (response_cycle < 0) begin
        fail($sformatf("head wait: the last response of %s never reached the NoC port", t.describe()));
        break;
      end

      // the sampling edge is the next core edge, edge 0
      seen = -1;
      while (seen < 0 && cycle - response_cycle <= 64) begin
        if (pa_rready !== 1'b1) fail($sformatf("head wait: pa_rready %b while %s is owed", pa_rready, t.describe()));
        if (pa_rvalid === 1'b1 && pa_rid === 5'(t.id)) seen = cycle;
        else wait_cycles(1);
      end
      latency = (seen < 0) ? -1 : int'(seen - response_cycle - 1);
      if (trace) note($sformatf("head wait: %s, tag %0d, phase %0d, %0d core cycles", t.describe(), t.tag, phase, latency));
      if (seen < 0)
        fail($sformatf("head wait: no R beat of %s within 64 core cycles of its last response", t.describe()));
      else if (latency > HEAD_WAIT_LIMIT)
        fail($sformatf("head wait: %s on pa_rvalid %0d core edges after the edge that sampled its last response (tag %0d, phase %0d), limit %0d",
                       t.describe(), latency, t.tag, phase, HEAD_WAIT_LIMIT));
      if (latency > worst) worst = latency;
      wait_read_done(t, 200, "head wait");
      wait_cycles(4);
    end

    noc.hold_responses = 0;
    groups = 0;
    foreach (groups_seen[i]) groups += groups_seen[i];
    note($sformatf("head wait: %0d reads on entries of %0d selection groups, worst %0d core cycles, limit %0d",
                   HEAD_WAIT_READS, groups, worst, HEAD_WAIT_LIMIT));
    $display("FIGURE head_wait_cycles %0d", worst);
    wait_drain(2000, "head wait");
  endtask

  // WRITE HEAD WITHOUT CONTENTION
  // The write counterpart of head_wait. Port A writes, one at a time and
  // each alone on its ID, with the response of the last packet sent at each
  // phase of clk_b in turn. The latency runs from the core edge that samples
  // noc_rsp_valid to the core edge (a clk_a edge) from which pa_bvalid is
  // high, with pa_bready held high.
  localparam int WRITE_HEAD_WAIT_LIMIT = 12;
  localparam int WRITE_HEAD_WAIT_WRITES = 52;

  task automatic test_write_head_wait();
    axi_txn t;
    longint response_cycle;
    longint seen;
    int len;
    int last_packet;
    int phase;
    int worst;
    int latency;
    int count[64];
    bit groups_seen[16];
    int groups;

    set_round_trip(20, 20, 1, 0);
    noc.credit_delay = 4;
    master_a.bready_percent = 100;
    master_a.hold_b = 0;
    master_a.w_gap_percent = 0;
    wait_admission_open();
    noc.hold_responses = 1;
    worst = -1;
    foreach (count[i]) count[i] = 0;
    foreach (groups_seen[i]) groups_seen[i] = 0;

    for (int i = 0; i < WRITE_HEAD_WAIT_WRITES; i++) begin
      len = (i % 8 == 5) ? 7 : (i % 8 == 7) ? 15 : 0;
      t = make_txn(PORT_A, 1, i % 32, 40'h00_01D0_0000 + 40'(i) * 40'h400, len, 5, BURST_INCR);
      push(t);
      wait_sent(t, 2000, "write head wait");
      if (!t.sent) break;
      groups_seen[t.tag / 32] = 1;
      last_packet = t.packets_total - 1;

      // the earlier packets are answered well before the last one
      for (int packet = 0; packet < last_packet; packet++)
        if (!noc.release_response(t.tag, packet, 1))
          fail($sformatf("write head wait: no held response for packet %0d of %s", packet, t.describe()));
      wait_cycles(16);
      if (pa_bvalid !== 1'b0) fail($sformatf("write head wait: pa_bvalid %b before the last response of %s", pa_bvalid, t.describe()));

      phase = i % 4;
      while ((cycle - divider_start) % 4 != phase) wait_cycles(1);
      if (!noc.release_response(t.tag, last_packet, 1))
        fail($sformatf("write head wait: no held response for packet %0d of %s", last_packet, t.describe()));

      // the response at the NoC port
      response_cycle = -1;
      for (int wait_count = 0; wait_count < 8 && response_cycle < 0; wait_count++) begin
        wait_cycles(1);
        if (noc_rsp_valid === 1'b1 && noc_rsp_write === 1'b1 && noc_rsp_tag === 9'(t.tag)) response_cycle = cycle;
      end
      if (response_cycle < 0) begin
        fail($sformatf("write head wait: the last response of %s never reached the NoC port", t.describe()));
        break;
      end

      // the sampling edge is the next core edge, edge 0
      seen = -1;
      while (seen < 0 && cycle - response_cycle <= 64) begin
        if (pa_bready !== 1'b1) fail($sformatf("write head wait: pa_bready %b while %s is owed", pa_bready, t.describe()));
        if (pa_bvalid === 1'b1 && pa_bid === 5'(t.id)) seen = cycle;
        else wait_cycles(1);
      end
      latency = (seen < 0) ? -1 : int'(seen - response_cycle - 1);
      if (trace) note($sformatf("write head wait: %s, tag %0d, phase %0d, %0d core cycles", t.describe(), t.tag, phase, latency));
      if (seen < 0)
        fail($sformatf("write head wait: no B response of %s within 64 core cycles of its last response", t.describe()));
      else if (latency > WRITE_HEAD_WAIT_LIMIT)
        fail($sformatf("write head wait: %s on pa_bvalid %0d core edges after the edge that sampled its last response (tag %0d, phase %0d), limit %0d",
                       t.describe(), latency, t.tag, phase, WRITE_HEAD_WAIT_LIMIT));
      if (latency >= 0 && latency < 64) count[latency]++;
      if (latency > worst) worst = latency;
      wait_write_done(t, 200, "write head wait");
      wait_cycles(4);
    end

    noc.hold_responses = 0;
    groups = 0;
    foreach (groups_seen[i]) groups += groups_seen[i];
    foreach (count[i])
      if (count[i] > 0) note($sformatf("write head wait: %0d writes at %0d core cycles", count[i], i));
    note($sformatf("write head wait: %0d writes on entries of %0d selection groups, worst %0d core cycles, limit %0d",
                   WRITE_HEAD_WAIT_WRITES, groups, worst, WRITE_HEAD_WAIT_LIMIT));
    $display("FIGURE write_head_wait_cycles %0d", worst);
    wait_drain(2000, "write head wait");
  endtask

  // LOOKUP TURNS
  // Port B reads on every ID and single-beat writes on both ports, with no
  // port A read, so that the port B read engine and the write engines ask
  // for the shared lookup in the same cycles over and over. The turns
  // themselves are checked at the lookup arbiter by a check bound into the
  // design, which the simulator-only regression adds (tb/lookup_turn_check.sv).
  task automatic test_lookup_turns();
    axi_txn t;
    int port;
    set_round_trip(16, 40, 0, 0);
    noc.credit_delay = 4;
    master_a.bready_percent = 100;
    master_b.bready_percent = 100;
    master_a.w_gap_percent = 0;
    master_b.w_gap_percent = 0;
    wait_admission_open();
    stream_ids = 16;
    stream_b = 1;
    for (int i = 0; i < 1200; i++) begin
      port = i % 3 == 2 ? PORT_B : PORT_A;
      while ((port == PORT_A ? master_a.aw_queue.size() : master_b.aw_queue.size()) >= 2) wait_cycles(1);
      t = make_txn(port, 1, (i / 3) % (port == PORT_A ? 32 : 16), 40'h00_01A0_0000 + 40'(i) * 32, 0, full_size(port), BURST_INCR);
      push(t);
      wait_cycles(1);
    end
    stream_b = 0;
    wait_drain(4000, "lookup turns");
  endtask

  // CREDITS AND WRITE PACKETS
  // Longest wait of a packet from its last W beat to its header. The credit hold lets a
  // buffered packet wait about one credit loop, plus the crossing into the core.
  localparam int PACKET_WAIT_LIMIT = 64;

  function automatic int packet_wait(axi_txn t);
    int worst;
    int last_beat;
    worst = 0;
    for (int index = 0; index < t.packets_total; index++) begin
      last_beat = (8 * index + 7 < t.len) ? 8 * index + 7 : t.len;
      if (t.packet_cycle[index] - t.beat_cycle[last_beat] > worst) worst = int'(t.packet_cycle[index] - t.beat_cycle[last_beat]);
    end
    return worst;
  endfunction

  task automatic packet_wait_expect(axi_txn t, string what);
    int wait_cycles_seen;
    wait_cycles_seen = packet_wait(t);
    note($sformatf("%s: longest packet wait %0d core cycles", what, wait_cycles_seen));
    if (wait_cycles_seen > PACKET_WAIT_LIMIT)
      fail($sformatf("%s: a packet of %s waited %0d core cycles for its grant with all its beats buffered",
                     what, t.describe(), wait_cycles_seen));
  endtask
  task automatic test_credit_write();
    axi_txn write_b;
    axi_txn gate;
    axi_txn long_write;
    axi_txn packet_a;
    axi_txn packet_b;
    axi_txn multi;
    longint edges0;
    longint beats0;

    set_round_trip(100, 300, 0, 4);
    noc.credit_delay = 19;
    wait_admission_open();

    // a DMA write whose second half waits on a read issued after its eighth beat
    stream_ids = 32;
    stream_a = 1;
    write_b = make_txn(PORT_B, 1, 3, 40'h00_0010_0000, 15, 4, BURST_INCR);
    gate = make_txn(PORT_B, 0, 5, 40'h00_0020_0000, 3, 4, BURST_INCR);
    write_b.gate_read = gate;
    write_b.w_hold_from = 8;
    push(write_b);
    begin
      longint start;
      start = cycle;
      while (write_b.w_accepted < 8 && cycle - start < 3000) wait_cycles(4);
      if (write_b.w_accepted < 8) fail("first 8 beats of the DMA write not accepted");
    end
    push(gate);
    wait_read_done(gate, 4000, "read behind the open DMA write");
    wait_write_done(write_b, 4000, "DMA write");
    if (write_b.b_seen) packet_wait_expect(write_b, "DMA write");
    stream_a = 0;
    wait_drain(4000, "DMA write");

    // port A reads while port B writes 256 beats over a 21-cycle credit loop
    stream_a = 1;
    wait_cycles(600);
    long_write = make_txn(PORT_B, 1, 9, 40'h00_0030_0000, 255, 4, BURST_INCR);
    push(long_write);
    edges0 = master_a.edges;
    beats0 = master_a.r_beats;
    wait_write_done(long_write, 9000, "256-beat port B write");
    if (long_write.b_seen) packet_wait_expect(long_write, "256-beat port B write");
    $display("FIGURE read_rate_a_during_b_write_pct %0.2f",
             100.0 * real'(master_a.r_beats - beats0) / real'(master_a.edges - edges0));
    stream_a = 0;
    wait_drain(4000, "256-beat write");

    // packets needing 9 credits are granted while both ports stream reads
    stream_a = 1;
    stream_b = 1;
    wait_cycles(800);
    packet_a = make_txn(PORT_A, 1, 7, 40'h00_0040_0000, 7, 5, BURST_INCR);
    packet_b = make_txn(PORT_B, 1, 2, 40'h00_0050_0000, 7, 4, BURST_INCR);
    multi = make_txn(PORT_A, 1, 8, 40'h00_0060_0000, 63, 5, BURST_INCR);
    push(packet_a);
    push(packet_b);
    push(multi);
    wait_write_done(packet_a, 3000, "credit hold, port A packet");
    wait_write_done(packet_b, 3000, "credit hold, port B packet");
    wait_write_done(multi, 6000, "credit hold, 8-packet write");
    if (packet_a.b_seen) packet_wait_expect(packet_a, "credit hold, port A packet");
    if (packet_b.b_seen) packet_wait_expect(packet_b, "credit hold, port B packet");
    if (multi.b_seen) packet_wait_expect(multi, "credit hold, 8-packet write");
    stream_a = 0;
    stream_b = 0;
    wait_drain(4000, "credit hold");
  endtask

  // CORE RESET
  task automatic core_reset_pulse(int length, bit stretch);
    rst_core_n = 0;
    master_a.closing(3);
    master_b.closing(2);
    a_initiator_reset = 1;
    b_initiator_reset = 1;
    master_a.drop_all();
    master_b.drop_all();
    model.core_reset();
    noc.core_reset_begin();
    if (stretch) noc.delay_old(700, 900);
    wait_cycles(length);
    rst_core_n = 1;
    noc.core_reset_end();
    noc.pause_until = cycle + 8;
    noc.no_request_until = cycle + QUIET_CYCLES;
    noc.quiet_tracking = 1;
    // the second port edge at or after the third core edge that samples the pin high
    master_a.opening(divided_edge_after(cycle + 2, 2, 2));
    master_b.opening(divided_edge_after(cycle + 2, 4, 2));
    a_initiator_reset = 0;
    b_initiator_reset = 0;
  endtask

  task automatic test_reset_core();
    axi_txn after_a;
    axi_txn after_b;
    axi_txn write_a;
    int headers0;
    longint reopen;
    logic [31:0] data;

    set_round_trip(500, 500, 1, 0);
    noc.credit_delay = 19;
    stream_ids = 32;
    wait_admission_open();
    stream_a = 1;
    stream_b = 1;
    repeat (4) push(random_txn(PORT_A, 1, 16, 0));
    repeat (2) push(random_txn(PORT_B, 1, 16, 0));
    wait_cycles(1200);
    stream_a = 0;
    stream_b = 0;

    // core reset alone for 10 cycles with about 700 responses owed
    note($sformatf("core reset with %0d responses in the NoC", noc.pending_responses()));
    core_reset_pulse(10, 1);
    after_a = single_read(PORT_A, 17);
    after_b = single_read(PORT_B, 1);
    write_a = make_txn(PORT_A, 1, 4, 40'h00_0070_0000, 3, 5, BURST_INCR);
    push(after_a);
    push(after_b);
    push(write_a);
    headers0 = model.headers_sent[0][0] + model.headers_sent[1][0] + model.headers_sent[0][1];
    first_transfer_expect(PORT_A, 1, 1, "core reset");
    first_transfer_expect(PORT_B, 1, 0, "core reset");

    // quiet window: closed admission and counted drops
    wait_cycles(300);
    status_expect(0, 1, 1, 1);
    while (noc.pending_old() > 0) wait_cycles(16);
    reg_expect(REG_RSP_DROPPED, 32'(model.exp_dropped), 32'hFFFF_FFFF, "RSP_DROPPED in the quiet window");
    reopen = noc.last_old_response + QUIET_CYCLES;
    while (model.headers_sent[0][0] + model.headers_sent[1][0] + model.headers_sent[0][1] == headers0) begin
      wait_cycles(1);
      if (cycle > reopen + 64) begin
        fail($sformatf("admission still closed %0d cycles after the last dropped response", cycle - noc.last_old_response));
        break;
      end
    end
    note($sformatf("first request %0d cycles after the last of %0d dropped responses", cycle - noc.last_old_response, noc.old_sent));
    noc.quiet_tracking = 0;
    wait_read_done(after_a, 3000, "read after core reset");
    wait_read_done(after_b, 3000, "read after core reset");
    wait_write_done(write_a, 3000, "write after core reset");
    status_expect(0, 0, 1, 1);

    // traffic again, reusing the tags of the dropped responses
    stream_a = 1;
    stream_b = 1;
    wait_cycles(1500);
    stream_a = 0;
    stream_b = 0;
    wait_drain(4000, "traffic after core reset");
    reg_read(REG_RSP_DROPPED, data);
    if (data !== 32'(model.exp_dropped)) fail($sformatf("RSP_DROPPED %0d, expected %0d", data, model.exp_dropped));

    // a ring read that meets a long core reset is answered afterwards with the reset value
    reg_write(REG_RSP_UNEXPECTED, 32'h0000_0055);
    ring_done = 0;
    fork
      begin
        reg_read(REG_RSP_UNEXPECTED, ring_data);
        ring_done = 1;
      end
    join_none
    wait_cycles(4);
    core_reset_pulse(400, 0);
    while (!ring_done) wait_ring_cycles(1);
    if (ring_data !== 32'd0) fail($sformatf("ring read across a core reset returned %h, expected the reset value 0", ring_data));
    wait_admission_open();
  endtask

  // CORE RESET IN A WRITE PACKET
  // rst_core_n falls while each flit of a write packet is on the link, and
  // two and one cycles before its header. Every packet whose header left must
  // end with its tail, the flits sent once the reset has acted carry no
  // strobes (both checked by the NoC model), and after the quiet window the
  // block must use exactly its 16 credits and carry traffic again.
  task automatic aligned_write(int port, int len, int id, output axi_txn t, output longint pushed);
    while (!divided_edge(cycle + 1, 4)) wait_cycles(1);
    t = make_txn(port, 1, id, {4'h0, 20'h00190, 4'(port), 12'(len) << 5}, len, full_size(port), BURST_INCR);
    push(t);
    pushed = cycle;
  endtask

  task automatic credit_fill_expect(string what);
    int flits0;
    axi_txn reads[$];
    noc.hold_credits = 1;
    flits0 = model.flits_sent;
    for (int i = 0; i < 12; i++) reads.push_back(single_read(PORT_A, i));
    for (int i = 0; i < 8; i++) reads.push_back(single_read(PORT_B, i));
    foreach (reads[i]) push(reads[i]);
    wait_cycles(200);
    if (model.flits_sent - flits0 != NOC_CREDITS)
      fail($sformatf("%s: %0d flits sent while no credit returned, expected %0d", what, model.flits_sent - flits0, NOC_CREDITS));
    noc.hold_credits = 0;
    foreach (reads[i]) wait_read_done(reads[i], 2000, what);
  endtask

  task automatic test_reset_packet();
    axi_txn t;
    axi_txn after[$];
    longint pushed;
    longint header_delay;
    string what;

    set_round_trip(20, 40, 0, 0);
    noc.credit_delay = 4;
    master_a.w_gap_percent = 0;
    master_b.w_gap_percent = 0;
    master_a.bready_percent = 100;
    master_b.bready_percent = 100;
    wait_admission_open();

    for (int port = 0; port < 2; port++)
      for (int len = 7; len >= 0; len -= 7) begin
        // the cycle of the header after a push at a clk_b edge, on an idle block
        aligned_write(port, len, 7, t, pushed);
        wait_write_done(t, 2000, "reset in a packet, calibration");
        header_delay = t.packet_cycle[0] - pushed;

        for (int offset = -2; offset <= len + 1; offset++) begin
          what = $sformatf("core reset %0d cycles after the header of a %0d-beat port %s write", offset, len + 1, port ? "B" : "A");
          if (trace) note(what);
          aligned_write(port, len, 7, t, pushed);
          wait_cycles(int'(pushed + header_delay + offset - cycle));
          if (offset >= 0 && !(t.sent && t.packet_cycle[0] == pushed + header_delay))
            fail($sformatf("%s: the header left at cycle %0d, not at %0d as calibrated", what,
                           t.sent ? t.packet_cycle[0] : -1, pushed + header_delay));
          core_reset_pulse(8, 0);
          wait_admission_open();
          credit_fill_expect(what);

          // a little traffic on both ports
          after.delete();
          after.push_back(make_txn(PORT_A, 1, 8, 40'h00_0191_0000, 7, 5, BURST_INCR));
          after.push_back(make_txn(PORT_B, 1, 8, 40'h00_0192_0000, 7, 4, BURST_INCR));
          after.push_back(single_read(PORT_A, 9));
          after.push_back(single_read(PORT_B, 9));
          foreach (after[i]) push(after[i]);
          foreach (after[i]) begin
            if (after[i].write) wait_write_done(after[i], 2000, what);
            else wait_read_done(after[i], 2000, what);
          end
          wait_drain(2000, what);
        end
      end
  endtask

  // PORT RESETS
  task automatic port_reset_pulse(int port, int length, bit check_status);
    if (port == PORT_A) begin
      rst_a_n = 0;
      master_a.closing(3);
      a_initiator_reset = 1;
      master_a.drop_all();
    end else begin
      rst_b_n = 0;
      master_b.closing(2);
      b_initiator_reset = 1;
      master_b.drop_all();
    end
    model.port_reset(port);
    if (check_status) begin
      wait_cycles(20);
      reg_expect(REG_STATUS, {13'd0, port == PORT_A, port == PORT_B, 17'd0}, 32'hFFFF_FE00, "STATUS in a port reset");
    end else begin
      wait_cycles(length);
    end
    if (trace) note($sformatf("port %s reset pin rises", port ? "B" : "A"));
    if (port == PORT_A) begin
      rst_a_n = 1;
      master_a.opening(divided_edge_after(cycle, 2, 3));
      a_initiator_reset = 0;
    end else begin
      rst_b_n = 1;
      master_b.opening(divided_edge_after(cycle, 4, 3));
      b_initiator_reset = 0;
    end
    model.purge_awaiting(port);
  endtask

  task automatic test_reset_ports();
    axi_txn first;
    axi_txn second;
    axi_txn never;
    axi_txn after_read;
    axi_txn after_write;
    noc_memory expected;
    logic [39:0] address;
    int port;
    int headers0;

    set_round_trip(30, 80, 0, 4);
    noc.credit_delay = 4;
    wait_admission_open();

    // a granted split write is finished on the link, and the next write keeps its own beats
    expected = new();
    never = make_txn(PORT_A, 0, 0, 40'h0, 0, 5, BURST_INCR);
    first = make_txn(PORT_A, 1, 1, 40'h00_0080_0000, 23, 5, BURST_INCR);
    first.gate_read = never;
    first.w_hold_from = 10;
    first.keep_beats = 10;
    second = make_txn(PORT_A, 1, 1, 40'h00_0090_0000, 15, 5, BURST_INCR);
    for (int beat = 0; beat < 24; beat++) begin
      address = beat_address(first.address, beat, first.size, first.len, first.burst);
      expected.lines[address[39:5]] = model.memory.line_of(address[39:5]);
      if (beat < 10) expected.write_beat(PORT_A, address, first.wdata[beat], first.wstrb[beat]);
    end
    for (int beat = 0; beat < 16; beat++) begin
      address = beat_address(second.address, beat, second.size, second.len, second.burst);
      expected.lines[address[39:5]] = model.memory.line_of(address[39:5]);
      expected.write_beat(PORT_A, address, second.wdata[beat], second.wstrb[beat]);
    end
    stream_b = 1;
    push(first);
    while (!(first.sent && first.w_accepted == 10)) wait_cycles(2);
    wait_cycles(30);
    port_reset_pulse(PORT_A, 24, 0);
    push(second);
    first_transfer_expect(PORT_A, 0, 1, "split write finished after a port reset");
    wait_write_done(second, 3000, "write in the first cycle after a port A reset");
    stream_b = 0;
    wait_drain(3000, "writes around a port A reset");
    foreach (expected.lines[line])
      if (model.memory.line_of(line) !== expected.lines[line])
        fail($sformatf("memory line %h after the port A reset: %h, expected %h", {line, 5'd0}, model.memory.line_of(line), expected.lines[line]));
    if (first.packets_sent != 3) fail($sformatf("split write finished with %0d of 3 packets", first.packets_sent));

    // a write that was never granted is dropped with its buffered beats
    noc.hold_credits = 1;
    for (int i = 0; i < NOC_CREDITS; i++) push(single_read(PORT_B, i % 16));
    while (noc.credits != 0) wait_cycles(4);
    first = make_txn(PORT_A, 1, 5, 40'h00_0098_0000, 7, 5, BURST_INCR);
    push(first);
    while (first.w_accepted < 8) wait_cycles(2);
    wait_cycles(20);
    if (first.sent) fail("write granted without credits");
    port_reset_pulse(PORT_A, 24, 0);
    second = make_txn(PORT_A, 1, 5, 40'h00_0099_0000, 7, 5, BURST_INCR);
    push(second);
    first_transfer_expect(PORT_A, 0, 1, "ungranted write dropped at a port reset");
    noc.hold_credits = 0;
    wait_write_done(second, 3000, "write after a port A reset that dropped an ungranted write");
    wait_drain(3000, "ungranted write around a port A reset");
    if (first.sent) fail("a write that was not granted before the port reset was sent after it");

    // each port reset alone in mid-traffic, with an access in the first cycle after it
    for (int round = 0; round < 2; round++) begin
      port = round;
      set_round_trip(50, 400, 0, 16);
      start_traffic(int'(cycle) + 2500, 32, 10, 40, 4);
      stream_a = 1;
      stream_b = 1;
      stream_ids = 8;
      wait_cycles(1200);
      if (port == PORT_A) stream_a = 0;
      else stream_b = 0;
      port_reset_pulse(port, 0, 1);
      after_read = single_read(port, 2);
      after_write = make_txn(port, 1, 2, 40'h00_00A0_0000 + 40'(port) * 40'h1000, 5, full_size(port), BURST_INCR);
      push(after_read);
      push(after_write);
      first_transfer_expect(port, 1, 1, "port reset in mid-traffic");
      if (port == PORT_A) stream_a = 1;
      else stream_b = 1;
      wait_cycles(800);
      stream_a = 0;
      stream_b = 0;
      wait_traffic();
      wait_drain(8000, $sformatf("traffic around a port %s reset", port ? "B" : "A"));
      if (after_read.beats_out != 1) fail("read in the first cycle after the port reset not returned");
      if (!after_write.b_seen) fail("write in the first cycle after the port reset not answered");
      status_expect(0, 0, 1, 1);
      reg_expect(REG_RSP_UNEXPECTED, 32'(model.exp_unexpected), 32'hFFFF_FFFF, "RSP_UNEXPECTED after a port reset");
    end

    // B responses discarded at a port B reset give back their B slots
    set_round_trip(10, 30, 0, 0);
    master_b.hold_b = 1;
    headers0 = model.headers_sent[1][1];
    for (int i = 0; i < 10; i++) push(make_txn(PORT_B, 1, i % 16, 40'h00_00A8_0000 + 40'(i) * 16, 0, 4, BURST_INCR));
    wait_headers_settle(200);
    if (model.headers_sent[1][1] - headers0 != 10)
      fail($sformatf("%0d of 10 port B writes admitted before the port reset", model.headers_sent[1][1] - headers0));
    while (noc.pending_responses() != 0) wait_cycles(4);
    wait_cycles(40);
    if (pb_bvalid !== 1'b1) fail("no B response offered on port B with bready low");
    port_reset_pulse(PORT_B, 40, 0);
    headers0 = model.headers_sent[1][1];
    for (int i = 0; i < B_SLOTS_B + 4; i++) push(make_txn(PORT_B, 1, i % 16, 40'h00_00A9_0000 + 40'(i) * 16, 0, 4, BURST_INCR));
    wait_headers_settle(400);
    if (model.headers_sent[1][1] - headers0 != B_SLOTS_B)
      fail($sformatf("%0d port B writes admitted with bready low after a port B reset, expected %0d",
                     model.headers_sent[1][1] - headers0, B_SLOTS_B));
    master_b.hold_b = 0;
    wait_drain(4000, "B slots after a port B reset");
    status_expect(0, 0, 1, 1);

    // test mode with every reset pin high resets nothing, so a waiting B response stays
    master_a.hold_b = 1;
    first = make_txn(PORT_A, 1, 3, 40'h00_00AA_0000, 0, 5, BURST_INCR);
    push(first);
    while (!first.sent || first.responses_left != 0) wait_cycles(4);
    wait_cycles(40);
    if (pa_bvalid !== 1'b1) fail("no B response offered on port A with bready low");
    test_mode = 1;
    wait_cycles(24);
    test_mode = 0;
    wait_cycles(24);
    if (pa_bvalid !== 1'b1 || pa_bid !== 5'd3) fail($sformatf("B response on port A after test mode: bvalid %b bid %0d", pa_bvalid, pa_bid));
    master_a.hold_b = 0;
    wait_write_done(first, 2000, "write answered across test mode");
    wait_drain(2000, "write across test mode");
    status_expect(0, 0, 1, 1);
  endtask

  // PORT B RESET ON A W TRANSFER
  // The pin falls so that the core's run state for port B falls one core
  // cycle before a clk_b edge, with a beat of a later write in the boundary
  // buffer and the started write's last packet waiting for credits. That
  // beat belongs to a write that is discarded, so it must never reach the
  // W buffer, where it would be taken as the first beat of the next write.
  task automatic test_reset_w_edge();
    axi_txn started;
    axi_txn discarded;
    axi_txn after;
    axi_txn reads[$];
    longint start;

    set_round_trip(20, 40, 0, 0);
    noc.credit_delay = 4;
    master_b.w_gap_percent = 0;
    master_b.bready_percent = 100;
    wait_admission_open();

    // three reads leave 13 credits, enough for the first packet (9) of a 12-beat write but not its second (5)
    noc.hold_credits = 1;
    for (int i = 0; i < 3; i++) begin
      reads.push_back(single_read(PORT_A, 20 + i));
      push(reads[i]);
    end
    foreach (reads[i]) wait_sent(reads[i], 400, "credit use before the port B reset");
    started = make_txn(PORT_B, 1, 3, 40'h00_0160_0000, 11, 4, BURST_INCR);
    // the boundary buffer may still hold the last beat beside the next write's first
    started.keep_beats = 11;
    discarded = make_txn(PORT_B, 1, 4, 40'h00_0161_0000, 7, 4, BURST_INCR);
    push(started);
    push(discarded);
    start = cycle;
    while (!(started.packets_sent == 1 && discarded.w_accepted >= 1) && cycle - start < 1000) wait_cycles(1);
    if (started.packets_sent != 1 || discarded.w_accepted < 1)
      fail($sformatf("port B reset on a W transfer: %0d packets sent, %0d beats of the next write accepted",
                     started.packets_sent, discarded.w_accepted));

    // the run state falls at the third core edge after the pin
    while (!divided_edge(cycle + 4, 4)) wait_cycles(1);
    port_reset_pulse(PORT_B, 24, 0);
    after = make_txn(PORT_B, 1, 5, 40'h00_0162_0000, 7, 4, BURST_INCR);
    push(after);
    first_transfer_expect(PORT_B, 0, 1, "port B reset on a W transfer");

    // the started write finishes only once credits return, after the port has opened
    wait_cycles(60);
    noc.hold_credits = 0;
    wait_write_done(after, 3000, "write after a port B reset on a W transfer");
    wait_drain(3000, "port B reset on a W transfer");
    if (started.packets_sent != 2) fail($sformatf("started write finished with %0d of 2 packets", started.packets_sent));
    if (discarded.sent) fail("a write that was not granted before the port reset was sent after it");
  endtask

  // RING AND DIVIDER RESETS
  task automatic test_reset_ring_div();
    axi_txn after_a;
    axi_txn after_b;
    logic [31:0] data;

    set_round_trip(40, 300, 0, 16);
    noc.credit_delay = 8;
    wait_admission_open();

    // ring reset alone: registers keep their values and traffic goes on
    reg_write(REG_ECC_CORR_B, 32'h0000_00AB);
    model.exp_corr[PORT_B] = 32'hAB;
    reg_write(REG_RSP_UNEXPECTED, 32'h0000_0123);
    model.exp_unexpected = 32'h123;
    start_traffic(int'(cycle) + 3000, 32, 10, 40, 4);
    wait_cycles(600);
    @(posedge clk_ring);
    #1;
    rst_ring_n = 0;
    ring_in_reset = 1;
    wait_ring_cycles(6);
    @(posedge clk_ring);
    #1;
    rst_ring_n = 1;
    ring_in_reset = 0;
    ring.send_foreign({2'b01, 6'd5, 12'd0, 10'h3, 2'b00}, 32'h1234_5678);
    reg_expect(REG_ECC_CORR_B, 32'h0000_00AB, 32'hFFFF_FFFF, "ECC_CORR_B after a ring reset");
    reg_expect(REG_RSP_UNEXPECTED, 32'h0000_0123, 32'hFFFF_FFFF, "RSP_UNEXPECTED after a ring reset");
    wait_traffic();
    wait_drain(8000, "traffic around a ring reset");

    // divider reset alone: both ports count as in reset until the clocks run again
    start_traffic(int'(cycle) + 2500, 32, 10, 40, 4);
    stream_a = 1;
    stream_b = 1;
    stream_ids = 8;
    wait_cycles(1000);
    stream_a = 0;
    stream_b = 0;
    a_initiator_reset = 1;
    b_initiator_reset = 1;
    master_a.drop_all();
    master_b.drop_all();
    model.port_reset(PORT_A);
    model.port_reset(PORT_B);
    div_rst_n = 0;
    master_a.closing(1);
    master_b.closing(1);
    wait_cycles(8);
    if ({pa_awready, pa_wready, pa_arready, pa_rvalid, pa_bvalid, pb_awready, pb_wready, pb_arready, pb_rvalid, pb_bvalid} !== '0)
      fail($sformatf("ready and valid outputs %b %b with the divided clocks stopped",
                     {pa_awready, pa_wready, pa_arready, pa_rvalid, pa_bvalid}, {pb_awready, pb_wready, pb_arready, pb_rvalid, pb_bvalid}));
    wait_cycles(12);
    reg_expect(REG_STATUS, 32'd0, 32'hFFFF_FE00, "STATUS in a divider reset");
    div_rst_n = 1;
    // E0 is the next core edge, and each clock opens at its second edge after it
    master_a.opening(cycle + 1 + 4);
    master_b.opening(cycle + 1 + 8);
    model.purge_awaiting(PORT_A);
    model.purge_awaiting(PORT_B);
    a_initiator_reset = 0;
    b_initiator_reset = 0;
    after_a = single_read(PORT_A, 6);
    after_b = single_read(PORT_B, 6);
    push(after_a);
    push(after_b);
    push(make_txn(PORT_A, 1, 6, 40'h00_00B0_0000, 7, 5, BURST_INCR));
    push(make_txn(PORT_B, 1, 6, 40'h00_00B1_0000, 7, 4, BURST_INCR));
    first_transfer_expect(PORT_A, 1, 1, "divider reset");
    first_transfer_expect(PORT_B, 1, 1, "divider reset");
    stream_a = 1;
    stream_b = 1;
    wait_cycles(600);
    stream_a = 0;
    stream_b = 0;
    wait_traffic();
    wait_drain(8000, "traffic around a divider reset");
    if (after_a.beats_out != 1 || after_b.beats_out != 1) fail("reads in the first cycle after a divider reset not returned");
    reg_read(REG_RSP_UNEXPECTED, data);
    if (data !== 32'(model.exp_unexpected)) fail($sformatf("RSP_UNEXPECTED %h after the divider reset", data));
  endtask

  // ECC, REGISTERS AND RING
  // kind 0 single, 1 double, 2 both bits set, which makes the double injection
  task automatic ecc_case(int port, int kind, logic [39:0] address);
    axi_txn t;
    logic [31:0] bit_mask;
    bit_mask = (kind == 2) ? 32'(3) << (2 * port) : 32'(1) << (2 * port + kind);
    reg_write(REG_ECC_INJECT, bit_mask);
    reg_expect(REG_ECC_INJECT, bit_mask, 32'hFFFF_FFFF, "ECC_INJECT armed");
    if (kind != 0) model.inject_double[port] = 1;
    else model.inject_single[port] = 1;
    t = make_txn(port, 0, 9, address, 3, full_size(port), BURST_INCR);
    push(t);
    wait_drain(3000, "ECC read");
    counters_expect();
  endtask

  task automatic test_ecc_ring();
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    logic [11:0] counters[6];
    int events_before;
    int events_after;
    axi_txn t;
    axi_txn w;

    // reset values, with the quiet window of the power-on reset still running
    status_expect(0, 1, 1, 1);
    counters_expect();
    reg_expect(12'h00C, 0, 32'hFFFF_FFFF, "unused 0x00C");
    reg_expect(12'h02C, 0, 32'hFFFF_FFFF, "unused 0x02C");
    reg_expect(12'hFFC, 0, 32'hFFFF_FFFF, "unused 0xFFC");
    wait_admission_open();
    status_expect(0, 0, 1, 1);

    // read-only and unused registers ignore writes
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_expect(REG_ID, {8'h45, 2'b00, NODE_ID, 7'd0, 9'(entries)}, 32'hFFFF_FFFF, "ID after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    status_expect(0, 0, 1, 1);
    reg_write(12'h030, 32'hDEAD_BEEF);
    reg_expect(12'h030, 0, 32'hFFFF_FFFF, "unused 0x030 after a write");

    // counters take written values
    counters = '{REG_ECC_CORR_A, REG_ECC_UNCORR_A, REG_ECC_CORR_B, REG_ECC_UNCORR_B, REG_RSP_DROPPED, REG_RSP_UNEXPECTED};
    foreach (counters[i]) reg_write(counters[i], 32'h0000_5A00 + 32'(i * 32'h111));
    foreach (counters[i]) reg_expect(counters[i], 32'h0000_5A00 + 32'(i * 32'h111), 32'hFFFF_FFFF, "counter after a write");
    foreach (counters[i]) reg_write(counters[i], 32'hFFFF_0000 | 32'(i));
    foreach (counters[i]) reg_expect(counters[i], 32'(i), 32'hFFFF_FFFF, "counter after a write to bits above 15");
    foreach (counters[i]) reg_write(counters[i], 32'd0);
    counters_expect();

    // single and double errors on both ports; the log keeps the first error
    set_round_trip(20, 60, 0, 6);
    noc.credit_delay = 6;
    ecc_case(PORT_A, 0, 40'h00_00C0_0000);
    ecc_case(PORT_B, 1, 40'h00_00C1_0000);
    reg_write(REG_ERR_LOG, 32'd0);
    model.exp_err_log[31] = 0;
    counters_expect();
    ecc_case(PORT_A, 1, 40'h00_00C2_0040);
    reg_write(REG_ERR_LOG, 32'hFFFF_FFFF);
    model.exp_err_log[31] = 0;
    ecc_case(PORT_B, 0, 40'h00_00C3_0000);
    reg_write(REG_ERR_LOG, 32'd0);
    model.exp_err_log[31] = 0;
    // a corrected beat keeps its read's status
    ecc_case(PORT_A, 0, 40'h50_00C4_0000);
    ecc_case(PORT_B, 0, 40'h30_00C5_0000);
    // saturation
    reg_write(REG_ECC_CORR_A, 32'h0000_FFFF);
    model.exp_corr[PORT_A] = 65535;
    ecc_case(PORT_A, 0, 40'h00_00C6_0000);
    reg_write(REG_ECC_UNCORR_B, 32'h0000_FFFE);
    model.exp_uncorr[PORT_B] = 65534;
    ecc_case(PORT_B, 1, 40'h00_00C7_0000);
    ecc_case(PORT_B, 1, 40'h00_00C7_1000);
    reg_write(REG_ERR_LOG, 32'd0);
    model.exp_err_log[31] = 0;
    ecc_case(PORT_B, 1, 40'h00_00C7_2000);
    reg_expect(REG_ERR_LOG, 32'hE000_0000, 32'hE000_0000, "ERR_LOG flags after a port B double error");
    ecc_case(PORT_A, 2, 40'h00_00C8_0000);
    ecc_case(PORT_B, 2, 40'h00_00C8_1000);

    // responses that fit no entry, on an idle block
    noc.inject(511, 0, 0, RESP_OKAY, test_random.wide());
    noc.inject(entries - 1, 0, 1, RESP_OKAY, 0);
    noc.inject(0, 2, 0, RESP_SLVERR, test_random.wide());
    wait_cycles(20);
    reg_expect(REG_RSP_UNEXPECTED, 32'(model.exp_unexpected), 32'hFFFF_FFFF, "RSP_UNEXPECTED, idle");

    // a write-kind response to a read that has one beat in, and a read-kind one to a write
    noc.hold_responses = 1;
    t = make_txn(PORT_A, 0, 11, 40'h00_00D0_0000, 3, 5, BURST_INCR);
    push(t);
    while (!t.sent) wait_cycles(1);
    void'(noc.release_response(t.tag, 0, 0));
    wait_cycles(4);
    noc.inject(t.tag, 1, 1, RESP_DECERR, ~t.rdata[1]);
    wait_cycles(4);
    reg_expect(REG_RSP_UNEXPECTED, 32'(model.exp_unexpected), 32'hFFFF_FFFF, "RSP_UNEXPECTED after a write response to a read");
    noc.hold_responses = 0;
    wait_drain(2000, "read with a write-kind response");

    noc.hold_responses = 1;
    w = make_txn(PORT_B, 1, 12, 40'h00_00D1_0000, 15, 4, BURST_INCR);
    push(w);
    while (w.packets_sent < 2) wait_cycles(1);
    wait_cycles(4);
    void'(noc.release_response(w.tag, 0, 1));
    wait_cycles(4);
    noc.inject(w.tag, 1, 0, RESP_DECERR, test_random.wide());
    wait_cycles(4);
    reg_expect(REG_RSP_UNEXPECTED, 32'(model.exp_unexpected), 32'hFFFF_FFFF, "RSP_UNEXPECTED after a read response to a write");
    noc.hold_responses = 0;
    wait_drain(2000, "write with a read-kind response");

    // a response to a read that is complete but not yet released
    master_a.hold_r = 1;
    t = make_txn(PORT_A, 0, 13, 40'h00_00D2_0000, 15, 5, BURST_INCR);
    push(t);
    while (!t.sent || t.responses_left != 0) wait_cycles(1);
    wait_cycles(20);
    noc.inject(t.tag, 3, 0, RESP_SLVERR, ~t.rdata[3]);
    wait_cycles(8);
    reg_expect(REG_RSP_UNEXPECTED, 32'(model.exp_unexpected), 32'hFFFF_FFFF, "RSP_UNEXPECTED after a response to a complete read");
    master_a.hold_r = 0;
    wait_drain(2000, "complete read with a stray response");

    // and to a write whose B response waits on bready
    master_b.hold_b = 1;
    w = make_txn(PORT_B, 1, 14, 40'h00_00D3_0000, 15, 4, BURST_INCR);
    push(w);
    while (!w.sent || w.packets_sent < 2 || w.responses_left != 0) wait_cycles(1);
    wait_cycles(40);
    if (pb_bvalid !== 1'b1) fail("B response of a complete write not offered");
    noc.inject(w.tag, 1, 1, RESP_DECERR, 0);
    wait_cycles(8);
    reg_expect(REG_RSP_UNEXPECTED, 32'(model.exp_unexpected), 32'hFFFF_FFFF, "RSP_UNEXPECTED after a response to a complete write");
    master_b.hold_b = 0;
    wait_drain(2000, "complete write with a stray response");
    counters_expect();

    // frames for other nodes and words that are no request pass through unchanged
    ring.send_foreign({2'b01, 6'd5, 12'd0, 10'h001, 2'b00}, 32'd0);
    ring.send_foreign({2'b10, 6'd63, 12'd0, 10'h00A, 2'b00}, {2'b01, NODE_ID, 12'd0, 10'h001, 2'b00});
    ring.send_foreign({2'b00, NODE_ID, 12'd0, 10'h002, 2'b00}, 32'hCAFE_F00D);
    ring.send_foreign({2'b11, NODE_ID, 1'b1, 11'd0, 10'h00A, 2'b00}, 32'h0BAD_CAFE);
    ring.send_foreign({2'b10, 6'(NODE_ID + 1), 12'd0, 10'h00A, 2'b00}, 32'h1);
    wait_ring_cycles(12);
    reg_expect(REG_RSP_UNEXPECTED, 32'(model.exp_unexpected), 32'hFFFF_FFFF, "RSP_UNEXPECTED after foreign frames");

    // frames of other nodes stream past while this node answers, so its response meets them
    for (int round = 0; round < 3; round++) begin
      ring_done = 0;
      fork
        begin
          reg_read(REG_ID, ring_data);
          ring_done = 1;
        end
      join_none
      wait_ring_cycles(1);
      for (int i = 0; i < 24; i++) begin
        ring.send_foreign({2'b11, 6'(i + round), 1'b0, 11'd0, 10'(i), 2'b00}, 32'(i * 32'h0101_0101));
        if ((i + round) % 3 != 2) ring.send_gap();
      end
      while (!ring_done) wait_ring_cycles(1);
      if (ring_data !== {8'h45, 2'b00, NODE_ID, 7'd0, 9'(entries)}) fail($sformatf("ID read among foreign frames gave %h", ring_data));
      wait_ring_cycles(60);
    end
    note($sformatf("%0d forwarded words met a response data word", ring.held_words));

    // a ring write and a ring read racing a counter that counts every other cycle
    events_before = 0;
    traffic_done = 0;
    fork
      begin
        for (int i = 0; i < 700; i++) begin
          noc.inject(511, 0, 0, RESP_OKAY, 0);
          wait_cycles(2);
        end
        traffic_done = 1;
      end
    join_none
    wait_cycles(200);
    events_before = model.exp_unexpected;
    reg_write(REG_RSP_UNEXPECTED, 32'd1000);
    events_after = model.exp_unexpected;
    reg_read(REG_RSP_UNEXPECTED, data);
    low = 1000;
    high = 1000 + (model.exp_unexpected - events_before);
    if (data < low || data > high)
      fail($sformatf("RSP_UNEXPECTED %0d outside %0d..%0d while racing a ring write", data, low, high));
    wait_traffic();
    wait_cycles(8);
    reg_read(REG_RSP_UNEXPECTED, data);
    high = 1000 + (model.exp_unexpected - events_before);
    low = 1000 + (model.exp_unexpected - events_after);
    if (data < low || data > high)
      fail($sformatf("RSP_UNEXPECTED %0d outside %0d..%0d after the race", data, low, high));
    model.exp_unexpected = int'(data);
    reg_write(REG_RSP_UNEXPECTED, 32'hFFFE);
    model.exp_unexpected = 32'hFFFE;
    repeat (3) noc.inject(511, 1, 0, RESP_OKAY, 0);
    wait_cycles(10);
    counters_expect();
  endtask

  // BURSTS AND STATUSES
  task automatic test_bursts();
    set_round_trip(20, 300, 0, 40);
    noc.credit_delay = 8;
    master_a.rready_percent = 85;
    master_b.rready_percent = 85;
    master_a.bready_percent = 70;
    master_b.bready_percent = 70;
    master_a.w_gap_percent = 15;
    master_b.w_gap_percent = 15;
    wait_admission_open();

    // every type and length class on both ports
    for (int port = 0; port < 2; port++)
      for (int write = 0; write < 2; write++) begin
        push(make_txn(port, write, 1, 40'h00_00E0_0000 + 40'(port*2+write) * 40'h1000, 255, full_size(port), BURST_INCR));
        push(make_txn(port, write, 2, 40'h00_00E1_0003 + 40'(port*2+write) * 40'h1000, 15, 0, BURST_FIXED));
        push(make_txn(port, write, 3, 40'h00_00E2_0030 + 40'(port*2+write) * 40'h1000, 15, full_size(port), BURST_WRAP));
        push(make_txn(port, write, 4, 40'h00_00E3_0006 + 40'(port*2+write) * 40'h1000, 3, 1, BURST_WRAP));
        push(make_txn(port, write, 5, 40'h00_00E4_0005 + 40'(port*2+write) * 40'h1000, 9, 2, BURST_INCR));
      end
    random_traffic(int'(cycle) + 14000, 256, 30, 50, 3);
    wait_drain(12000, "burst mix");
  endtask

  // RESOURCE EXHAUSTION
  task automatic test_exhaust();
    int base[2][2];
    int expect_read_a;
    int expect_read_b;
    int expect_write_a;
    int expect_write_b;
    int flits0;
    int in_use;
    logic [31:0] data;

    set_round_trip(30, 120, 0, 8);
    noc.credit_delay = 4;
    wait_admission_open();

    // entries: every class fills to its quota, or to the resource behind it
    noc.hold_responses = 1;
    base = model.headers_sent;
    for (int i = 0; i < quota_read_a + 20; i++) push(single_read(PORT_A, i % 32));
    for (int i = 0; i < quota_read_b + 10; i++) push(single_read(PORT_B, i % 16));
    for (int i = 0; i < quota_write + 4; i++) push(make_txn(PORT_A, 1, i % 32, 40'h00_00F0_0000 + 40'(i) * 64, 0, 5, BURST_INCR));
    for (int i = 0; i < quota_write + 4; i++) push(make_txn(PORT_B, 1, i % 16, 40'h00_00F1_0000 + 40'(i) * 64, 0, 4, BURST_INCR));
    wait_headers_settle(400);
    expect_read_a = (quota_read_a < CHUNKS_A) ? quota_read_a : CHUNKS_A;
    expect_read_b = (quota_read_b < CHUNKS_B) ? quota_read_b : CHUNKS_B;
    expect_write_a = (quota_write < B_SLOTS_A) ? quota_write : B_SLOTS_A;
    expect_write_b = (quota_write < B_SLOTS_B) ? quota_write : B_SLOTS_B;
    if (model.headers_sent[0][0] - base[0][0] != expect_read_a)
      fail($sformatf("%0d port A reads admitted with responses held, expected %0d", model.headers_sent[0][0] - base[0][0], expect_read_a));
    if (model.headers_sent[1][0] - base[1][0] != expect_read_b)
      fail($sformatf("%0d port B reads admitted with responses held, expected %0d", model.headers_sent[1][0] - base[1][0], expect_read_b));
    if (model.headers_sent[0][1] - base[0][1] != expect_write_a)
      fail($sformatf("%0d port A writes admitted with responses held, expected %0d", model.headers_sent[0][1] - base[0][1], expect_write_a));
    if (model.headers_sent[1][1] - base[1][1] != expect_write_b)
      fail($sformatf("%0d port B writes admitted with responses held, expected %0d", model.headers_sent[1][1] - base[1][1], expect_write_b));
    in_use = expect_read_a + expect_read_b + expect_write_a + expect_write_b;
    $display("FIGURE entries_filled %0d", in_use);
    if (in_use != entries) note($sformatf("only %0d of %0d entries can be filled at this size", in_use, entries));
    status_expect(in_use, 0, 1, 1);
    noc.hold_responses = 0;
    wait_drain(6000, "entry fill");
    status_expect(0, 0, 1, 1);

    // chunks: four 256-beat reads fill port A, one fills port B
    noc.hold_responses = 1;
    base = model.headers_sent;
    for (int i = 0; i < 5; i++) push(make_txn(PORT_A, 0, i, 40'h00_0100_0000 + 40'(i) * 40'h2000, 255, 5, BURST_INCR));
    push(single_read(PORT_A, 20));
    for (int i = 0; i < 2; i++) push(make_txn(PORT_B, 0, i, 40'h00_0110_0000 + 40'(i) * 40'h1000, 255, 4, BURST_INCR));
    wait_headers_settle(300);
    if (model.headers_sent[0][0] - base[0][0] != 4)
      fail($sformatf("%0d port A reads admitted into 512 chunks, expected 4", model.headers_sent[0][0] - base[0][0]));
    if (model.headers_sent[1][0] - base[1][0] != 1)
      fail($sformatf("%0d port B reads admitted into 128 chunks, expected 1", model.headers_sent[1][0] - base[1][0]));
    status_expect(5, 0, 1, 1);
    noc.hold_responses = 0;
    wait_drain(12000, "chunk fill");

    // B slots: responses waiting on bready hold them
    set_round_trip(10, 30, 0, 0);
    master_a.hold_b = 1;
    master_b.hold_b = 1;
    base = model.headers_sent;
    for (int i = 0; i < B_SLOTS_A + 6; i++) push(make_txn(PORT_A, 1, i % 32, 40'h00_0120_0000 + 40'(i) * 32, 0, 5, BURST_INCR));
    for (int i = 0; i < B_SLOTS_B + 6; i++) push(make_txn(PORT_B, 1, i % 16, 40'h00_0121_0000 + 40'(i) * 16, 0, 4, BURST_INCR));
    wait_headers_settle(400);
    if (model.headers_sent[0][1] - base[0][1] != B_SLOTS_A)
      fail($sformatf("%0d port A writes admitted with bready low, expected %0d", model.headers_sent[0][1] - base[0][1], B_SLOTS_A));
    if (model.headers_sent[1][1] - base[1][1] != B_SLOTS_B)
      fail($sformatf("%0d port B writes admitted with bready low, expected %0d", model.headers_sent[1][1] - base[1][1], B_SLOTS_B));
    status_expect(0, 0, 1, 1);
    master_a.hold_b = 0;
    master_b.hold_b = 0;
    wait_drain(4000, "B slot fill");

    // credits: exactly sixteen flits leave while none return
    noc.hold_credits = 1;
    flits0 = model.flits_sent;
    for (int i = 0; i < 12; i++) push(single_read(PORT_A, i));
    for (int i = 0; i < 8; i++) push(single_read(PORT_B, i));
    wait_cycles(400);
    if (model.flits_sent - flits0 != NOC_CREDITS)
      fail($sformatf("%0d flits sent without returned credits, expected %0d", model.flits_sent - flits0, NOC_CREDITS));
    noc.hold_credits = 0;
    wait_drain(4000, "credit exhaustion");

    // a port that stalls its R channel fills only its own class
    master_a.hold_r = 1;
    base = model.headers_sent;
    for (int i = 0; i < quota_read_a + 16; i++) push(single_read(PORT_A, i % 32));
    wait_cycles(1500);
    push(make_txn(PORT_B, 1, 1, 40'h00_0140_0000, 7, 4, BURST_INCR));
    for (int i = 0; i < 40; i++) push(single_read(PORT_B, i % 16));
    push(make_txn(PORT_A, 1, 2, 40'h00_0141_0000, 7, 5, BURST_INCR));
    wait_cycles(2000);
    if (trace) note($sformatf("stalled port A: write %s, %0d packets sent", model.writes[PORT_A][2].size() ? "outstanding" : "done",
                              model.writes[PORT_A][2].size() ? model.writes[PORT_A][2][0].packets_sent : 0));
    if (!master_b.quiet() || model.outstanding(PORT_B) != 0) fail("port B stopped behind port A's stalled reads");
    if (model.writes[PORT_A][2].size() != 0) fail("port A write stopped behind port A's stalled reads");
    master_a.hold_r = 0;
    wait_drain(8000, "stalled port A");
  endtask

  // LIST HEADS ON EVERY ENTRY
  // A single-beat A write alone on its ID starts a list, so only the port A
  // write selector can release it. The test sweeps such writes over the
  // entries: held reads and writes fill the entries one row (index mod 32)
  // at a time, and each row first gets its A writes. Admission finds free
  // entries two at a time ahead of a grant, so two more A writes take the
  // pair found while the row was busy before the row is filled.
  int heads_started;
  bit head_seen[512];
  int holders[4];                // A reads, A writes, B reads, B writes

  function automatic int row_size(int row);
    int count;
    count = 0;
    for (int index = row; index < entries; index += 32) count++;
    return count;
  endfunction

  // Statuses change from each write to the next, so every write must return its own.
  task automatic start_heads(int count, int first_id, ref axi_txn heads[$]);
    axi_txn t;
    heads.delete();
    for (int i = 0; i < count; i++) begin
      t = make_txn(PORT_A, 1, first_id + i, {4'((heads_started + i) % 3), 20'h00170, 16'(heads_started + i) << 5}, 0, 5, BURST_INCR);
      heads.push_back(t);
      push(t);
    end
    foreach (heads[i]) begin
      wait_sent(heads[i], 2000, "list head");
      if (heads[i].sent) head_seen[heads[i].tag] = 1;
    end
    heads_started += count;
  endtask

  // Each write's response is followed by one that fits no entry and carries
  // another status, and the next write waits until the first is released.
  task automatic finish_heads(axi_txn heads[$]);
    logic [1:0] other;
    foreach (heads[i]) begin
      if (!noc.release_response(heads[i].tag, 0, 1)) fail($sformatf("no held response for %s", heads[i].describe()));
      other = (heads[i].worst == RESP_OKAY) ? RESP_DECERR : RESP_OKAY;
      noc.inject(511, 0, 1, other, 0);
      wait_cycles(10);
    end
    foreach (heads[i]) wait_write_done(heads[i], 2000, "list head");
  endtask

  // Two-beat reads, then single-beat writes, as their quotas and resources allow.
  function automatic axi_txn next_holder(int a_write_room);
    axi_txn t;
    int serial;
    serial = holders[0] + holders[1] + holders[2] + holders[3];
    t = null;
    if (holders[0] < quota_read_a && holders[0] < CHUNKS_A) begin
      t = make_txn(PORT_A, 0, serial % 32, {4'(serial % 3), 20'h00180, 16'(serial) << 5}, 1, 5, BURST_INCR);
      holders[0]++;
    end else if (holders[2] < quota_read_b && holders[2] < CHUNKS_B) begin
      t = make_txn(PORT_B, 0, serial % 16, {4'(serial % 3), 20'h00190, 16'(serial) << 5}, 1, 4, BURST_INCR);
      holders[2]++;
    end else if (holders[3] < quota_write && holders[3] < B_SLOTS_B) begin
      t = make_txn(PORT_B, 1, holders[3], {4'(serial % 3), 20'h001A0, 16'(serial) << 4}, 0, 4, BURST_INCR);
      holders[3]++;
    end else if (holders[1] < a_write_room) begin
      t = make_txn(PORT_A, 1, 20 + holders[1], {4'(serial % 3), 20'h001B0, 16'(serial) << 5}, 0, 5, BURST_INCR);
      holders[1]++;
    end
    return t;
  endfunction

  task automatic test_list_heads();
    axi_txn heads[$];
    axi_txn ahead[$];
    axi_txn filled[$];
    axi_txn t;
    int widest;
    int missed;

    set_round_trip(8, 16, 1, 0);
    noc.credit_delay = 4;
    master_a.rready_percent = 100;
    master_b.rready_percent = 100;
    master_a.bready_percent = 100;
    master_b.bready_percent = 100;
    master_a.w_gap_percent = 0;
    master_b.w_gap_percent = 0;
    wait_admission_open();
    noc.hold_responses = 1;
    heads_started = 0;
    holders = '{0, 0, 0, 0};
    foreach (head_seen[i]) head_seen[i] = 0;
    widest = row_size(0);

    // the pair found before the sweep
    start_heads(2, widest, ahead);
    finish_heads(ahead);

    for (int row = 0; row < 32; row++) begin
      start_heads(row_size(row), 0, heads);
      finish_heads(heads);

      // fill the row once the pair found in the next row is taken
      start_heads(2, widest, ahead);
      filled.delete();
      for (int i = 0; i < row_size(row); i++) begin
        t = next_holder(quota_write - widest);
        if (t == null) break;
        filled.push_back(t);
        push(t);
      end
      foreach (filled[i]) wait_sent(filled[i], 2000, "held request");
      finish_heads(ahead);
    end

    noc.hold_responses = 0;
    wait_drain(8000, "list heads");
    missed = 0;
    for (int index = 0; index < entries; index++)
      if (!head_seen[index]) begin
        missed++;
        if (trace) note($sformatf("entry %0d never started a list with an A write", index));
      end
    note($sformatf("A writes started lists on %0d of %0d entries, with %0d reads and %0d writes held",
                   entries - missed, entries, holders[0] + holders[2], holders[1] + holders[3]));
  endtask

  // MIXED TRAFFIC
  task automatic test_mixed();
    set_round_trip(10, 500, 0, 24);
    noc.credit_delay = 12;
    master_a.rready_percent = 90;
    master_b.rready_percent = 75;
    master_a.bready_percent = 80;
    master_b.bready_percent = 60;
    master_a.w_gap_percent = 10;
    master_b.w_gap_percent = 25;
    master_a.ar_gap_percent = 10;
    master_b.aw_gap_percent = 10;
    wait_admission_open();
    start_traffic(int'(cycle) + 16000, 64, 15, 45, 6);
    stream_ids = 4;
    stream_a = 1;
    wait_cycles(5000);
    stream_a = 0;
    stream_b = 1;
    wait_cycles(5000);
    stream_b = 0;
    wait_traffic();
    wait_drain(10000, "mixed traffic");

    // deep port A read lists wait on a slow R channel while port B writes on two IDs
    // finish out of order, so write successors become list heads over many entries
    master_a.rready_percent = 20;
    stream_ids = 2;
    stream_a = 1;
    wait_cycles(1500);
    for (int i = 0; i < 300; i++) begin
      while (master_b.aw_queue.size() >= 4) wait_cycles(2);
      push(make_txn(PORT_B, 1, i % 2, 40'h00_0150_0000 + 40'(i) * 16, 0, 4, BURST_INCR));
      wait_cycles(test_random.range(1, 6));
    end
    stream_a = 0;
    master_a.rready_percent = 90;
    wait_drain(10000, "read lists with port B writes");
  endtask

  // NEXT-FIT CHUNK ALLOCATION
  localparam int LAP_B = 4 * CHUNKS_B;           // cycles of port B grants at full rate in one lap of its ring

  // Waits until port B has held no AR edge for the given number of cycles.
  task automatic wait_ar_steady(int quiet, int limit, string what);
    longint held;
    longint since;
    longint start;
    held = master_b.ar_held;
    since = cycle;
    start = cycle;
    while (cycle - since < quiet) begin
      wait_cycles(4);
      if (master_b.ar_held != held) begin
        held = master_b.ar_held;
        since = cycle;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s: port B still holds AR edges after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic arm_late_read(int port, int round_trip, output axi_txn late, input int limit, input string what);
    longint start;
    noc.late_read[port] = null;
    noc.late_round_trip[port] = round_trip;
    noc.late_reads[port] = 1;
    start = cycle;
    while (noc.late_read[port] == null && cycle - start < limit) wait_cycles(1);
    late = noc.late_read[port];
    if (late == null) fail($sformatf("%s: no port %s read sent within %0d cycles", what, port ? "B" : "A", limit));
  endtask

  // LATE RESPONSE IN THE STEADY STATE
  // Port B alone streams single-beat reads on 16 IDs at a fixed 500-cycle
  // round trip, where each chunk comes back a few cycles before the
  // allocation pointer needs it again. One response is then sent 1 cycle
  // late, and once port B has taken every AR edge for a lap, another one
  // 4 cycles late. The chunk of the late read is needed a lap after its
  // grant, so the held AR edges are counted over a lap and a half from it.
  task automatic test_late_b();
    int delays[2];
    axi_txn late;
    longint held0;
    int lost;
    int bound;

    delays = '{1, 4};
    if (quota_read_b < CHUNKS_B) begin
      note($sformatf("late response: left out, since port B's read quota of %0d entries binds before its chunks", quota_read_b));
      return;
    end
    set_round_trip(500, 500, 1, 0);
    noc.credit_delay = 19;
    wait_admission_open();
    stream_ids = 16;
    stream_b = 1;
    foreach (delays[i]) begin
      wait_ar_steady(LAP_B, 8 * LAP_B, "late response");
      held0 = master_b.ar_held;
      arm_late_read(PORT_B, 500 + delays[i], late, 100, "late response");
      if (late == null) break;
      wait_cycles(int'(late.sent_cycle + LAP_B + LAP_B / 2 - cycle));
      lost = int'(master_b.ar_held - held0);
      bound = (delays[i] + 3) / 4 + 1;
      note($sformatf("port B response %0d cycles late (%s, tag %0d): %0d AR edges held, limit %0d",
                     delays[i], late.describe(), late.tag, lost, bound));
      $display("FIGURE late_b_%0d_held_edges %0d", delays[i], lost);
      if (lost > bound)
        fail($sformatf("a port B response %0d cycles late in the 500-cycle steady state held %0d AR edges, limit %0d",
                       delays[i], lost, bound));
    end
    stream_b = 0;
    wait_drain(4000, "late response");
  endtask

  // IDLE PORT B INTO FULL RATE
  // From an idle port B, whose free run is the whole ring, single-beat
  // reads at full rate and a fixed 500-cycle round trip run for more than
  // two laps. Right after a grant its chunk still shows free in the bitmap,
  // and the look-ahead, which starts behind the first grant's chunk, reads
  // the second grant's chunk in that cycle. A wrong reuse would come a lap
  // later, when the run ends, while that read is still out. With every
  // round trip equal the two reads' beats never share the buffer, so a
  // second pass makes it visible in the data: the first read takes 1,500
  // cycles, so the scan stays behind it, and the second read returns 200
  // cycles late while pb_rready is held low and the R queue is full. Its
  // beat then waits in the buffer until after the response of the grant a
  // lap later would have landed on the same chunk.
  localparam int IDLE_RING_GRANTS = 2 * CHUNKS_B + CHUNKS_B / 4;

  // A port B read quota below the chunks lowers the rate, so it stretches the limit.
  task automatic stream_grants_b(int grants, string what);
    int headers0;
    int limit;
    longint start;
    headers0 = model.headers_sent[PORT_B][0];
    limit = 8 * grants * CHUNKS_B / ((quota_read_b < CHUNKS_B) ? quota_read_b : CHUNKS_B);
    start = cycle;
    while (model.headers_sent[PORT_B][0] - headers0 < grants && cycle - start < limit) wait_cycles(4);
    if (model.headers_sent[PORT_B][0] - headers0 < grants)
      fail($sformatf("%s: %0d of %0d port B reads granted in %0d cycles", what,
                     model.headers_sent[PORT_B][0] - headers0, grants, limit));
    note($sformatf("%s: %0d port B reads granted in %0d cycles, %0.2f laps of the ring", what,
                   model.headers_sent[PORT_B][0] - headers0, cycle - start,
                   real'(model.headers_sent[PORT_B][0] - headers0) / real'(CHUNKS_B)));
  endtask

  task automatic test_idle_ring_b();
    axi_txn first;
    axi_txn second;
    axi_txn late;

    set_round_trip(500, 500, 1, 0);
    noc.credit_delay = 19;
    wait_admission_open();

    stream_ids = 16;
    stream_b = 1;
    stream_grants_b(IDLE_RING_GRANTS, "idle port B into full rate");
    stream_b = 0;
    wait_drain(4000, "idle port B into full rate");

    // the first two reads alone on their IDs
    stream_ids = 14;
    first = single_read(PORT_B, 14);
    second = single_read(PORT_B, 15);
    push(first);
    arm_late_read(PORT_B, 1500, late, 100, "idle port B, first read");
    if (late != first) fail("idle port B: the first late read is not the first read after idle");
    push(second);
    arm_late_read(PORT_B, 700, late, 100, "idle port B, second read");
    if (late != second) fail("idle port B: the second late read is not the second read after idle");
    stream_b = 1;
    wait_cycles(int'(first.sent_cycle + 400 - cycle));
    master_b.hold_r = 1;
    wait_cycles(int'(first.sent_cycle + 1100 - cycle));
    master_b.hold_r = 0;
    stream_grants_b(CHUNKS_B, "after the held R channel");
    stream_b = 0;
    wait_drain(6000, "idle port B, late first reads");
  endtask

  // BUSY BLOCK AHEAD OF THE POINTER
  // Port B streams at a fixed 100-cycle round trip, so its run reaches far
  // ahead of the allocation pointer, and 24 consecutive reads in the middle
  // take 1,500 cycles. The scan stops at that block a lap after it was
  // granted, long before the pointer gets there, and the look-ahead has
  // found the free chunk behind it by then. The pointer jumps there
  // when the run ends, and the port holds no AR edge at either lap.
  localparam int BUSY_BLOCK = 24;

  task automatic test_skip_b();
    axi_txn block[$];
    longint held0;
    longint start;
    int held;

    if (quota_read_b < CHUNKS_B) begin
      note($sformatf("busy block: left out, since port B's read quota of %0d entries binds before its chunks", quota_read_b));
      return;
    end
    set_round_trip(100, 100, 1, 0);
    noc.credit_delay = 19;
    wait_admission_open();
    stream_ids = 15;
    stream_b = 1;
    wait_cycles(400);
    stream_b = 0;
    start = cycle;
    while ((!master_b.quiet() || model.awaiting_count() != 0) && cycle - start < 200) wait_cycles(1);

    noc.late_read[PORT_B] = null;
    noc.late_round_trip[PORT_B] = 1500;
    noc.late_reads[PORT_B] = BUSY_BLOCK;
    for (int i = 0; i < BUSY_BLOCK; i++) begin
      block.push_back(single_read(PORT_B, 15));
      push(block[i]);
    end
    foreach (block[i]) wait_sent(block[i], 400, "busy block");
    if (noc.late_reads[PORT_B] != 0) fail("busy block: another port B read took the late round trip");

    held0 = master_b.ar_held;
    stream_b = 1;
    stream_grants_b(2 * CHUNKS_B + BUSY_BLOCK, "port B past a busy block");
    stream_b = 0;
    held = int'(master_b.ar_held - held0);
    note($sformatf("port B past a block of %0d busy chunks, twice: %0d AR edges held", BUSY_BLOCK, held));
    $display("FIGURE skip_b_held_edges %0d", held);
    if (held != 0) fail($sformatf("port B held %0d AR edges at a block of %0d busy chunks with free chunks behind it", held, BUSY_BLOCK));
    wait_drain(4000, "busy block");
  endtask

  // LONG READ BEHIND A FRAGMENTED BUFFER
  // Single-beat reads with round trips of 100 to 500 cycles leave the
  // port's free chunks scattered. On port B one of them takes 900 cycles.
  // Port A has room for four 256-beat reads, so there eight reads 100
  // cycles apart take 900 cycles, which leaves no free stretch of 128
  // chunks until they return. A 256-beat read then needs 128 consecutive
  // chunks, and its header must leave within 2 x chunks + 3 core cycles of
  // the last R beat of the reads that were admitted before it.
  task automatic long_read_case(int port);
    axi_txn late;
    axi_txn long_read;
    axi_txn earlier[$];
    longint reference;
    int chunks;
    int bound;
    int waited;
    string name;

    name = port ? "B" : "A";
    chunks = (port == PORT_A) ? CHUNKS_A : CHUNKS_B;
    bound = 2 * chunks + 3;
    set_round_trip(100, 500, 0, 0);
    noc.credit_delay = 19;
    stream_ids = (port == PORT_A) ? 32 : 16;
    if (port == PORT_A) stream_a = 1;
    else stream_b = 1;
    wait_cycles(800);
    for (int i = 0; i < (port == PORT_A ? 8 : 1); i++) begin
      arm_late_read(port, 900, late, 100, "long read");
      wait_cycles(100);
    end
    wait_cycles(100);
    stream_a = 0;
    stream_b = 0;
    long_read = make_txn(port, 0, 1, 40'h00_01E0_0000 + 40'(port) * 40'h1000, 255, full_size(port), BURST_INCR);
    push(long_read);
    wait_sent(long_read, 4000, "long read");
    if (!long_read.sent) return;

    // the reads admitted before it, and the last R beat among them
    reference = model.last_r_cycle[port];
    for (int id = 0; id < 32; id++)
      foreach (model.reads[port][id][i])
        if (model.reads[port][id][i].sent && model.reads[port][id][i].sent_cycle < long_read.sent_cycle)
          earlier.push_back(model.reads[port][id][i]);
    foreach (earlier[i]) begin
      wait_read_done(earlier[i], 4000, "read ahead of the long read");
      if (earlier[i].last_beat_cycle > reference) reference = earlier[i].last_beat_cycle;
    end
    waited = int'(long_read.sent_cycle - reference);
    note($sformatf("port %s 256-beat read: header %0d cycles after the last R beat of the %0d reads still out at its grant, limit %0d",
                   name, waited, earlier.size(), bound));
    $display("FIGURE long_read_%s_cycles %0d", port ? "b" : "a", waited);
    if (waited > bound)
      fail($sformatf("port %s 256-beat read: header %0d core cycles after the last R beat of the reads admitted before it, limit %0d",
                     name, waited, bound));
    wait_read_done(long_read, 4000, "long read");
    wait_drain(4000, "long read");
  endtask

  task automatic test_long_read();
    wait_admission_open();
    long_read_case(PORT_A);
    long_read_case(PORT_B);
  endtask

  // RESETS WITH A FRAGMENTED BUFFER
  // Reads of 1 to 8 beats with round trips of 50 to 500 cycles scatter the
  // free chunks, and a late read holds one of them across the reset. The
  // chunks of discarded responses must come back: after a port B reset a
  // 256-beat port B read needs all 128, and after a core reset four
  // 256-beat port A reads and one port B read must all be admitted with
  // their responses held.
  task automatic fragment_buffers(bit both, output axi_txn late[2]);
    set_round_trip(50, 500, 0, 8);
    noc.credit_delay = 8;
    stream_ids = 16;
    start_traffic(int'(cycle) + 1400, 8, 0, 30, 4);
    stream_b = 1;
    stream_a = both;
    wait_cycles(1000);
    late = '{null, null};
    if (both) arm_late_read(PORT_A, 900, late[PORT_A], 200, "fragmented buffer");
    arm_late_read(PORT_B, 900, late[PORT_B], 200, "fragmented buffer");
    wait_cycles(200);
    stream_a = 0;
    stream_b = 0;
  endtask

  task automatic test_reset_b_fragmented();
    axi_txn late[2];
    longint opened;
    longint pushed;
    axi_txn after_read;
    axi_txn after_write;
    axi_txn long_read;

    wait_admission_open();
    fragment_buffers(0, late);
    note($sformatf("port B reset with %0d port B transactions out, the late read's response due at cycle %0d",
                   model.outstanding(PORT_B), late[PORT_B] == null ? -1 : late[PORT_B].sent_cycle + 900));
    port_reset_pulse(PORT_B, 0, 1);
    opened = cycle;
    after_read = single_read(PORT_B, 3);
    after_write = make_txn(PORT_B, 1, 3, 40'h00_01F0_0000, 3, 4, BURST_INCR);
    push(after_read);
    push(after_write);
    first_transfer_expect(PORT_B, 1, 1, "port B reset with a fragmented buffer");
    wait_traffic();
    wait_drain(6000, "traffic around a port B reset with a fragmented buffer");
    if (after_read.beats_out != 1) fail("read in the first cycle after the port B reset not returned");
    if (!after_write.b_seen) fail("write in the first cycle after the port B reset not answered");

    // every chunk back, the late read's included
    if (late[PORT_B] != null && late[PORT_B].returned_cycle < opened)
      fail("port B reset with a fragmented buffer: the late response came before the port reopened");
    long_read = make_txn(PORT_B, 0, 4, 40'h00_01F1_0000, 255, 4, BURST_INCR);
    pushed = cycle;
    push(long_read);
    wait_sent(long_read, 400, "256-beat port B read after a port B reset");
    note($sformatf("256-beat port B read sent %0d cycles after its push", long_read.sent_cycle - pushed));
    wait_drain(4000, "256-beat port B read after a port B reset");
    status_expect(0, 0, 1, 1);
  endtask

  task automatic test_reset_core_fragmented();
    axi_txn late[2];
    longint pushed;
    axi_txn after_a;
    axi_txn after_b;
    axi_txn write_b;
    axi_txn fill[$];

    wait_admission_open();
    fragment_buffers(1, late);
    wait_traffic();
    note($sformatf("core reset with %0d responses in the NoC", noc.pending_responses()));
    core_reset_pulse(10, 0);
    after_a = single_read(PORT_A, 5);
    after_b = single_read(PORT_B, 5);
    write_b = make_txn(PORT_B, 1, 5, 40'h00_01F2_0000, 3, 4, BURST_INCR);
    push(after_a);
    push(after_b);
    push(write_b);
    first_transfer_expect(PORT_A, 1, 0, "core reset with fragmented buffers");
    first_transfer_expect(PORT_B, 1, 1, "core reset with fragmented buffers");
    wait_admission_open();
    if (after_a.beats_out != 1 || after_b.beats_out != 1) fail("reads in the first cycle after the core reset not returned");
    if (!write_b.b_seen) fail("write in the first cycle after the core reset not answered");

    // all 512 and 128 chunks free
    noc.hold_responses = 1;
    for (int i = 0; i < 4; i++) fill.push_back(make_txn(PORT_A, 0, 10 + i, 40'h00_01F3_0000 + 40'(i) * 40'h2000, 255, 5, BURST_INCR));
    fill.push_back(make_txn(PORT_B, 0, 10, 40'h00_01F4_0000, 255, 4, BURST_INCR));
    pushed = cycle;
    foreach (fill[i]) push(fill[i]);
    foreach (fill[i]) wait_sent(fill[i], 400, "256-beat reads after a core reset");
    note($sformatf("four 256-beat port A reads and one port B read sent within %0d cycles of their push", cycle - pushed));
    noc.hold_responses = 0;
    wait_drain(12000, "256-beat reads after a core reset");
  endtask

  // PORT B WRITE HEAD SETS
  // Every entry but a chain of port B writes on one ID holds a complete
  // follower behind a held list head. The chain's responses are released
  // one at a time, so each successor is still incomplete when its
  // predecessor leaves, and the port B write engine makes it a list head.
  // A head set that reached another entry would release a follower ahead of
  // its list head, which the scoreboard rejects. The chain is granted alone,
  // after 13 more followers in each round, so that its writes take entries
  // of consecutive groups one row further on.
  localparam int HEAD_SET_ROUNDS = 16;

  task automatic test_b_write_heads();
    axi_txn blockers[$];
    axi_txn followers[$];
    axi_txn chain[$];
    bit     head_set[512];
    int     read_a;
    int     read_b;
    int     write_a;
    int     write_b;
    int     lead;
    int     covered;

    set_round_trip(8, 16, 1, 0);
    noc.credit_delay = 4;
    wait_admission_open();
    read_a = (quota_read_a < CHUNKS_A) ? quota_read_a : CHUNKS_A;
    read_b = (quota_read_b < CHUNKS_B) ? quota_read_b : CHUNKS_B;
    write_a = quota_write;
    write_b = (quota_write < B_SLOTS_B) ? quota_write : B_SLOTS_B;
    foreach (head_set[i]) head_set[i] = 0;

    for (int round = 0; round < HEAD_SET_ROUNDS; round++) begin
      noc.hold_responses = 1;
      blockers.delete();
      followers.delete();
      chain.delete();

      // list heads, then their followers mixed in the ratio of the quotas
      blockers.push_back(single_read(PORT_A, 3));
      blockers.push_back(make_txn(PORT_A, 1, 7, 40'h00_0160_0000, 0, 5, BURST_INCR));
      blockers.push_back(single_read(PORT_B, 5));
      foreach (blockers[i]) push(blockers[i]);
      foreach (blockers[i]) wait_sent(blockers[i], 2000, "list head");
      for (int i = 1; i < read_a; i++) begin
        followers.push_back(single_read(PORT_A, 3));
        if (i < read_b) followers.push_back(single_read(PORT_B, 5));
        if (i < write_a) followers.push_back(make_txn(PORT_A, 1, 7, 40'h00_0160_0000 + 40'(i) * 32, 0, 5, BURST_INCR));
      end

      lead = (round * 13) % followers.size();
      for (int i = 0; i < lead; i++) push(followers[i]);
      for (int i = 0; i < lead; i++) wait_sent(followers[i], 4000, "follower");
      for (int i = 0; i < write_b; i++) begin
        chain.push_back(make_txn(PORT_B, 1, 9, 40'h00_0161_0000 + 40'(i) * 16, 0, 4, BURST_INCR));
        push(chain[i]);
      end
      foreach (chain[i]) wait_sent(chain[i], 4000, "port B write chain");
      for (int i = lead; i < followers.size(); i++) push(followers[i]);
      foreach (followers[i]) wait_sent(followers[i], 4000, "follower");

      foreach (followers[i])
        if (!noc.release_response(followers[i].tag, 0, followers[i].write))
          fail($sformatf("no held response for %s", followers[i].describe()));
      wait_cycles(40);

      foreach (chain[i]) begin
        if (!noc.release_response(chain[i].tag, 0, 1)) fail($sformatf("no held response for %s", chain[i].describe()));
        wait_write_done(chain[i], 2000, "port B write chain");
        if (i > 0) head_set[chain[i].tag] = 1;
      end
      if (trace) begin
        string tags = "";
        foreach (chain[i]) tags = {tags, $sformatf(" %0d", chain[i].tag)};
        note($sformatf("round %0d: port B write chain on entries%s", round, tags));
      end

      foreach (blockers[i])
        if (!noc.release_response(blockers[i].tag, 0, blockers[i].write))
          fail($sformatf("no held response for %s", blockers[i].describe()));
      noc.hold_responses = 0;
      wait_drain(6000, "port B write head sets");
    end

    covered = 0;
    foreach (head_set[i]) covered += head_set[i];
    note($sformatf("port B write successors made list heads on %0d of %0d entries", covered, entries));
  endtask

  // WRAPPED GRANTS
  // Port A reads of one or two chunks with round trips of 20 to 200 cycles
  // take the allocation pointer about four times around the ring, so that
  // reads of two chunks cross its end while chunks freed out of order lie
  // beyond the scan. A clear that reached past a wrapped grant's chunks
  // would lose those chunks for good, so afterwards four 256-beat port A
  // reads with their responses held must take all 512.
  task automatic test_wrap_fill();
    axi_txn fill[$];

    set_round_trip(20, 200, 0, 0);
    noc.credit_delay = 4;
    wait_admission_open();
    for (int i = 0; i < 1400; i++)
      push(make_txn(PORT_A, 0, i % 32, 40'h00_0170_0000 + 40'(i) * 64, traffic_random.range(0, 3), 5, BURST_INCR));
    wait_drain(20000, "wrapped grants");

    noc.hold_responses = 1;
    for (int i = 0; i < 4; i++)
      fill.push_back(make_txn(PORT_A, 0, i, 40'h00_0180_0000 + 40'(i) * 40'h2000, 255, 5, BURST_INCR));
    foreach (fill[i]) push(fill[i]);
    foreach (fill[i]) wait_sent(fill[i], 1500, "256-beat port A reads after wrapped grants");
    noc.hold_responses = 0;
    wait_drain(12000, "256-beat port A reads after wrapped grants");
  endtask

  // ONE ID ON BOTH PORTS
  // Single-beat reads on one ARID on each port at once, at a fixed 60-cycle
  // round trip. Both ports must take an AR at every edge of the steady state.
  task automatic test_one_id_both();
    set_round_trip(60, 60, 1, 0);
    noc.credit_delay = 2;
    stream_ids = 1;
    wait_admission_open();
    stream_a = 1;
    stream_b = 1;
    wait_cycles(600);
    watch_clear();
    ar_watch = '{1, 1};
    wait_cycles(4000);
    ar_watch = '{0, 0};
    stream_a = 0;
    stream_b = 0;
    for (int port = 0; port < 2; port++) begin
      $display("FIGURE ar_rate_%s_one_id_both_pct %0.2f", port ? "b" : "a",
               100.0 * real'(watched_edges[port] - ar_misses[port]) / real'(watched_edges[port]));
      if (ar_misses[port] > 0)
        fail($sformatf("one ID on both ports: port %s took no AR at %0d of %0d edges", port ? "B" : "A",
                       ar_misses[port], watched_edges[port]));
    end
    wait_drain(2000, "one ID on both ports");
  endtask

  // RESPONSES QUEUED AT A RESET
  // A response queued at a port reset or a divider stop belongs to a
  // transaction accepted before it, so nothing may leave the port after it
  // reopens until a new transfer is accepted. No transfer is offered in the
  // watch, which starts as the reset pin rises.
  localparam int STALE_WATCH = 120;

  task automatic stale_watch(bit [1:0] ports, string what);
    bit [1:0] seen;
    seen = 0;
    for (int i = 0; i < STALE_WATCH; i++) begin
      wait_cycles(1);
      if (ports[PORT_A] && !seen[PORT_A] && (pa_rvalid === 1'b1 || pa_bvalid === 1'b1)) begin
        seen[PORT_A] = 1;
        if (pa_rvalid === 1'b1) fail($sformatf("%s: port A R beat id %0d after the reset, with no transfer accepted since", what, pa_rid));
        else fail($sformatf("%s: port A B response id %0d after the reset, with no transfer accepted since", what, pa_bid));
      end
      if (ports[PORT_B] && !seen[PORT_B] && (pb_rvalid === 1'b1 || pb_bvalid === 1'b1)) begin
        seen[PORT_B] = 1;
        if (pb_rvalid === 1'b1) fail($sformatf("%s: port B R beat id %0d after the reset, with no transfer accepted since", what, pb_rid));
        else fail($sformatf("%s: port B B response id %0d after the reset, with no transfer accepted since", what, pb_bid));
      end
    end
  endtask

  // divider stop of the given number of core cycles, with both initiators reset
  task automatic stop_divider(int length);
    a_initiator_reset = 1;
    b_initiator_reset = 1;
    master_a.drop_all();
    master_b.drop_all();
    model.port_reset(PORT_A);
    model.port_reset(PORT_B);
    div_rst_n = 0;
    master_a.closing(1);
    master_b.closing(1);
    wait_cycles(length);
    div_rst_n = 1;
    master_a.opening(cycle + 1 + 4);
    master_b.opening(cycle + 1 + 8);
    model.purge_awaiting(PORT_A);
    model.purge_awaiting(PORT_B);
    a_initiator_reset = 0;
    b_initiator_reset = 0;
  endtask

  // a port reset of the given number of port cycles, or a divider stop of that many core cycles
  task automatic reset_or_stop(int port, bit divider, int length);
    if (divider) stop_divider(length);
    else port_reset_pulse(port, length * (port == PORT_A ? 2 : 4), 0);
  endtask

  // Writes of 1 to max_len beats on random IDs with bready low, all answered.
  task automatic fill_b_queue(int port, int count, int max_len, logic [39:0] base, output int admitted);
    int headers0;
    if (port == PORT_A) master_a.hold_b = 1;
    else master_b.hold_b = 1;
    headers0 = model.headers_sent[port][1];
    for (int i = 0; i < count; i++)
      push(make_txn(port, 1, test_random.below(port == PORT_A ? 32 : 16), base + 40'(i) * 128,
                    test_random.range(0, max_len - 1), full_size(port), BURST_INCR));
    wait_headers_settle(100);
    admitted = model.headers_sent[port][1] - headers0;
    while (noc.pending_responses() != 0) wait_cycles(4);
    wait_cycles(40);
  endtask

  // bready high on 30% of the port's edges for up to the given number of core cycles
  task automatic take_some_b(int port, int most);
    if (port == PORT_A) begin
      master_a.bready_percent = 30;
      master_a.hold_b = 0;
    end else begin
      master_b.bready_percent = 30;
      master_b.hold_b = 0;
    end
    wait_cycles(test_random.range(0, most));
  endtask

  // The pin falls at the given phase, in core cycles before a clk_b (port B
  // and divider) or clk_a edge, since the run state's time low depends on it.
  task automatic queued_case(int port, bit read, bit divider, int length, int phase);
    string what;
    string queue;
    string kind;
    string unit;
    axi_txn t;
    int admitted;
    int ratio;
    ratio = (port == PORT_A) ? 2 : 4;
    queue = read ? "R beats" : "B responses";
    kind = divider ? "divider stop" : "port reset";
    unit = divider ? "core" : (port == PORT_A) ? "clk_a" : "clk_b";
    what = $sformatf("%s queued on port %s at a %s of %0d %s cycles, phase %0d", queue, port ? "B" : "A", kind, length,
                     unit, phase);
    if (trace) note(what);
    if (read) begin
      // a long read with all its responses in, leaving at full rate or held after a few beats
      if (port == PORT_A) master_a.hold_r = 1;
      else master_b.hold_r = 1;
      t = make_txn(port, 0, test_random.below(port == PORT_A ? 32 : 16), 40'h00_01C0_0000 + 40'(port) * 40'h1000,
                   port == PORT_A ? 15 : 27, full_size(port), BURST_INCR);
      push(t);
      while (!t.sent || t.responses_left != 0) wait_cycles(4);
      wait_cycles(40);
      if (port == PORT_A) master_a.hold_r = 0;
      else master_b.hold_r = 0;
      wait_cycles(ratio * test_random.range(2, 4));
      if (!divider) begin
        if (port == PORT_A) master_a.hold_r = 1;
        else master_b.hold_r = 1;
        wait_cycles(4 * ratio);
      end
    end else begin
      fill_b_queue(port, (port == PORT_A ? B_SLOTS_A : B_SLOTS_B) + 4, 3, 40'h00_01C8_0000 + 40'(port) * 40'h2000, admitted);
      take_some_b(port, port == PORT_A ? 40 : 8);
    end

    while (!divided_edge(cycle + 1 + phase, (divider || port == PORT_B) ? 4 : 2)) wait_cycles(1);
    reset_or_stop(port, divider, length);
    master_a.hold_r = 0;
    master_b.hold_r = 0;
    master_a.hold_b = 0;
    master_b.hold_b = 0;
    master_a.bready_percent = 100;
    master_b.bready_percent = 100;
    stale_watch(divider ? 2'b11 : (port == PORT_A ? 2'b01 : 2'b10), what);
    wait_drain(3000, what);
  endtask

  // Every phase at the shortest length, and one random phase at longer ones.
  task automatic queued_cases(int port, bit read, bit divider, int longer[]);
    for (int phase = 0; phase < ((divider || port == PORT_B) ? 4 : 2); phase++) queued_case(port, read, divider, 4, phase);
    foreach (longer[i]) queued_case(port, read, divider, longer[i], test_random.below(4));
  endtask

  task automatic test_reset_queues();
    set_round_trip(5, 30, 0, 0);
    noc.credit_delay = 4;
    wait_admission_open();

    // port resets, in port cycles
    queued_cases(PORT_A, 0, 0, '{5, 8});
    queued_cases(PORT_A, 1, 0, '{6});
    queued_cases(PORT_B, 1, 0, '{5, 8});
    queued_cases(PORT_B, 0, 0, '{6});

    // divider stops, in core cycles
    queued_cases(PORT_A, 1, 1, '{6});
    queued_cases(PORT_A, 0, 1, '{7});
    queued_cases(PORT_B, 1, 1, '{5});
    queued_cases(PORT_B, 0, 1, '{6});
  endtask

  // B SLOTS AFTER REPEATED RESETS
  // Each round fills the port's B slots with bready low, takes a few
  // responses, resets the port and drains. After every reset the port must
  // admit its full number of writes with bready low again.
  localparam int SLOT_ROUNDS = 5;

  task automatic b_slot_series(int port, bit divider);
    int admitted;
    int slots;
    string counts;
    string what;
    slots = (port == PORT_A) ? B_SLOTS_A : B_SLOTS_B;
    if (divider) what = "divider stop";
    else what = $sformatf("port %s reset", port ? "B" : "A");
    counts = "";
    for (int round = 0; round <= SLOT_ROUNDS; round++) begin
      fill_b_queue(port, slots + 6, 2, 40'h00_01D0_0000 + 40'(port) * 40'h4000 + 40'(round) * 40'h400, admitted);
      counts = {counts, $sformatf(" %0d", admitted)};
      if (admitted != slots)
        fail($sformatf("%0d port %s writes admitted with bready low after %0d of %0d %ss, expected %0d", admitted,
                       port ? "B" : "A", round, SLOT_ROUNDS, what, slots));
      if (round == SLOT_ROUNDS) break;
      take_some_b(port, 30);
      reset_or_stop(port, divider, divider ? test_random.range(4, 7) : test_random.range(4, 8));
      master_a.hold_b = 0;
      master_b.hold_b = 0;
      master_a.bready_percent = 100;
      master_b.bready_percent = 100;
      wait_drain(3000, $sformatf("B slots after a %s", what));
    end
    note($sformatf("port %s writes admitted with bready low, before and after each %s:%s", port ? "B" : "A", what, counts));
    if (port == PORT_A) master_a.hold_b = 0;
    else master_b.hold_b = 0;
    wait_drain(3000, $sformatf("B slots after %0d %ss", SLOT_ROUNDS, what));
  endtask

  // A core reset between the series frees every B slot, so that each series shows its own losses.
  task automatic slots_renewed();
    core_reset_pulse(8, 0);
    wait_admission_open();
  endtask

  task automatic test_reset_b_slots();
    set_round_trip(5, 30, 0, 0);
    noc.credit_delay = 4;
    wait_admission_open();
    b_slot_series(PORT_A, 0);
    slots_renewed();
    b_slot_series(PORT_A, 1);
    slots_renewed();
    b_slot_series(PORT_B, 1);
    slots_renewed();
    b_slot_series(PORT_B, 0);
  endtask

  // RING READ ACROSS A CORE RESET
  // A ring read of ECC_CORR_A, holding 0x1234, meets a core reset whose pin
  // falls at a sweep of offsets after the read is issued, so that some fall
  // between the acknowledge and the ring node's capture. The read returns
  // the value at the acknowledge or the reset value. The bound check
  // tb/ring_capture_check.sv judges the capture window itself, which the
  // ports can't show in simulation.
  localparam int RING_RESET_STEPS = 24;
  localparam int RING_RESET_STRIDE = 5;

  task automatic test_ring_read_reset();
    int offset;
    for (int step = 0; step < RING_RESET_STEPS; step++) begin
      reg_write(REG_ECC_CORR_A, 32'h0000_1234);
      model.exp_corr[PORT_A] = 32'h1234;
      offset = 40 + step * RING_RESET_STRIDE;
      ring_done = 0;
      fork
        begin
          reg_read(REG_ECC_CORR_A, ring_data);
          ring_done = 1;
        end
      join_none
      wait_cycles(offset);
      core_reset_pulse(8, 0);
      while (!ring_done) wait_ring_cycles(1);
      if (trace) note($sformatf("ring read with the core reset %0d cycles after it began: %h", offset, ring_data));
      if (ring_data !== 32'h0000_1234 && ring_data !== 32'd0)
        fail($sformatf("ring read with a core reset %0d cycles after it began returned %h, expected 1234 or 0", offset, ring_data));
    end
    wait_admission_open();
  endtask
