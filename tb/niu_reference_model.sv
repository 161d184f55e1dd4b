`timescale 1ns / 1ps

package niu_reference_model;

  // CONSTANTS
  localparam int PORT_A = 0;
  localparam int PORT_B = 1;
  localparam int BURST_FIXED = 0;
  localparam int BURST_INCR = 1;
  localparam int BURST_WRAP = 2;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_EXOKAY = 2'b01;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;
  localparam int NOC_CREDITS = 16;
  localparam int CHUNKS_A = 512;
  localparam int CHUNKS_B = 128;
  localparam int B_SLOTS_A = 32;
  localparam int B_SLOTS_B = 16;
  localparam int QUIET_CYCLES = 1024;

  // RUN STATE
  longint cycle;                 // core rising edges since time zero
  int     error_count;
  int     error_limit = 8;
  bit     trace;                 // +trace prints every request and response

  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    error_count++;
    if (error_count >= error_limit) begin
      $display("BENCH FAIL %0d errors, run stopped", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic int port_bytes(int port);
    return (port == PORT_A) ? 32 : 16;
  endfunction

  // The NoC status 01 counts as OKAY everywhere.
  function automatic logic [1:0] fold_status(logic [1:0] status);
    return (status == RESP_EXOKAY) ? RESP_OKAY : status;
  endfunction

  function automatic logic [1:0] worse(logic [1:0] first, logic [1:0] second);
    logic [1:0] a;
    logic [1:0] b;
    a = fold_status(first);
    b = fold_status(second);
    return (a > b) ? a : b;
  endfunction

  // AXI beat address, as the NoC target computes it from the header
  function automatic logic [39:0] beat_address(logic [39:0] address, int beat, int size, int len, int burst);
    longint unsigned bytes;
    longint unsigned aligned;
    longint unsigned span;
    longint unsigned lower;
    longint unsigned result;
    bytes = 64'd1 << size;
    aligned = (longint'(address) / bytes) * bytes;
    if (burst == BURST_FIXED || beat == 0) return address;
    if (burst == BURST_INCR) return 40'(aligned + longint'(beat) * bytes);
    span = bytes * longint'(len + 1);
    lower = (longint'(address) / span) * span;
    result = aligned + longint'(beat) * bytes;
    if (result >= lower + span) result = result - span;
    return 40'(result);
  endfunction

  // PSEUDO-RANDOM SOURCES
  // The bench keeps its own generators because a gate-level run reseeds
  // $urandom. Each agent draws from a generator of its own, so the order in
  // which a simulator runs the blocks of one clock edge can't change the
  // stimulus.
  class tb_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h632BE59BD9B4E019;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int below(int limit);
      longint unsigned value;
      if (limit <= 1) return 0;
      value = next() >> 16;
      return int'(value % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] wide();
      logic [255:0] value;
      for (int i = 0; i < 4; i++) value[i*64 +: 64] = next();
      return value;
    endfunction
  endclass

  localparam int AGENT_TEST = 1;
  localparam int AGENT_TRAFFIC = 2;
  localparam int AGENT_STREAM_A = 3;
  localparam int AGENT_STREAM_B = 4;
  localparam int AGENT_MASTER_A = 5;
  localparam int AGENT_MASTER_B = 6;
  localparam int AGENT_NOC_REQUEST = 7;
  localparam int AGENT_NOC_RESPONSE = 8;

  longint run_seed;

  function automatic tb_random agent_random(int agent);
    tb_random generator;
    generator = new(run_seed ^ 64'h0BADC0DE ^ (longint'(agent) << 40));
    return generator;
  endfunction

  // TRANSACTION
  class axi_txn;
    static int serials;
    int serial;
    bit write;
    int port;
    int id;
    logic [39:0] address;
    int len;
    int size;
    int burst;
    bit lock;
    logic [3:0] cache;
    logic [2:0] prot;
    logic [3:0] qos;
    logic [255:0] wdata[];
    logic [31:0] wstrb[];

    // port side
    int w_accepted;
    int keep_beats;              // accepted beats that must reach memory even after a port reset
    int w_hold_from;             // first beat that waits for gate_read
    axi_txn gate_read;
    int beats_out;
    longint last_beat_cycle;     // R handshake of the last beat
    bit b_seen;
    bit abandoned;
    longint abandoned_cycle;

    // NoC side
    bit sent;
    int tag;
    longint sent_cycle;
    int packets_sent;
    longint packet_cycle[32];    // header of each packet on the link
    longint beat_cycle[];        // W handshake of each beat
    int packets_total;
    int responses_left;
    longint returned_cycle;      // the last response on the link
    logic [255:0] rdata[];
    logic [1:0] rstatus[];
    bit ecc_single[];
    bit ecc_double[];
    bit beat_returned[];
    logic [1:0] worst;

    function new();
      serial = serials++;
      tag = -1;
      worst = RESP_OKAY;
      cache = 0;
      prot = 0;
      qos = 0;
    endfunction

    function int beats();
      return len + 1;
    endfunction

    function string describe();
      return $sformatf("%s port %s id %0d addr %h len %0d size %0d burst %0d #%0d",
                       write ? "write" : "read", port == PORT_A ? "A" : "B", id, address, len, size, burst, serial);
    endfunction
  endclass

  // NOC RESPONSE
  class noc_response;
    longint due;
    int tag;
    int beat;
    bit write;
    logic [1:0] status;
    logic [255:0] data;
    axi_txn txn;                 // null for a response that fits no request
    bit old;                     // issued before the last core reset
  endclass

  // MEMORY BEHIND THE NOC
  // Lines of 32 bytes; a line that was never written reads a pattern of its address.
  class noc_memory;
    logic [255:0] lines[logic [34:0]];

    function logic [255:0] pattern(logic [34:0] line);
      logic [255:0] value;
      for (int i = 0; i < 8; i++) value[i*32 +: 32] = (32'(line) * 32'h9E3779B1) ^ (32'(line >> 32) * 32'h85EBCA6B) ^ (32'h01010101 * i) ^ 32'h5A5A0000;
      return value;
    endfunction

    function logic [255:0] line_of(logic [34:0] line);
      if (lines.exists(line)) return lines[line];
      return pattern(line);
    endfunction

    // One bus-wide beat at the bus-aligned address; port B data sits in bits [127:0].
    function logic [255:0] read_beat(int port, logic [39:0] address);
      logic [255:0] line;
      line = line_of(address[39:5]);
      if (port == PORT_A) return line;
      return address[4] ? {128'd0, line[255:128]} : {128'd0, line[127:0]};
    endfunction

    function void write_beat(int port, logic [39:0] address, logic [255:0] data, logic [31:0] strobe);
      logic [255:0] line;
      int offset;
      line = line_of(address[39:5]);
      offset = (port == PORT_B && address[4]) ? 16 : 0;
      for (int i = 0; i < port_bytes(port); i++)
        if (strobe[i]) line[(offset + i)*8 +: 8] = data[i*8 +: 8];
      lines[address[39:5]] = line;
    endfunction
  endclass

  // REFERENCE MODEL AND SCOREBOARD
  class etsch_model;
    noc_memory memory;

    // per port and ID, in AXI order
    axi_txn reads[2][32][$];
    axi_txn writes[2][32][$];
    // issued at the port, request not yet on the NoC (index 0 read, 1 write)
    axi_txn awaiting[2][2][32][$];
    axi_txn arrival[2][2][$];    // the same, in the order the port accepted them
    // outstanding on the NoC, by tag
    axi_txn by_tag[512];
    int responses_pending[512];  // responses still inside the NoC, old ones included

    // register expectations
    int exp_unexpected;
    int exp_dropped;
    int exp_corr[2];
    int exp_uncorr[2];
    logic [31:0] exp_err_log;
    bit inject_single[2];
    bit inject_double[2];

    int admission_slack;

    // requests on the link, by port and kind
    int headers_sent[2][2];
    int flits_sent;

    longint last_r_cycle[2];     // the last R handshake of each port

    function new();
      memory = new();
      // the run state falls three core edges after the reset pin, and a grant reaches the request register two edges later
      admission_slack = 5;
      exp_err_log = 0;
      for (int i = 0; i < 512; i++) responses_pending[i] = 0;
    endfunction

    // PORT EVENTS
    function void ar_accepted(axi_txn t);
      reads[t.port][t.id].push_back(t);
      awaiting[t.port][0][t.id].push_back(t);
      arrival[t.port][0].push_back(t);
    endfunction

    function void aw_accepted(axi_txn t);
      writes[t.port][t.id].push_back(t);
      awaiting[t.port][1][t.id].push_back(t);
      arrival[t.port][1].push_back(t);
    endfunction

    // Each port's reads are admitted in arrival order, and so are its writes. A request
    // of a port in reset may or may not leave, so it is skipped.
    function void admitted(axi_txn t);
      axi_txn order[$];
      int position;
      order = arrival[t.port][t.write];
      position = order.size();
      foreach (order[i])
        if (order[i] == t) begin
          position = i;
          break;
        end
      if (!t.abandoned)
        for (int i = 0; i < position; i++)
          if (!order[i].abandoned) begin
            fail($sformatf("%s admitted ahead of %s", t.describe(), order[i].describe()));
            break;
          end
      if (position < order.size()) order.delete(position);
      arrival[t.port][t.write] = order;
    endfunction

    function void r_beat(int port, int id, logic [255:0] data, logic [1:0] resp, bit last);
      axi_txn t;
      int beat;
      logic [1:0] expected;
      if (reads[port][id].size() == 0) begin
        fail($sformatf("port %s R beat with id %0d and no read outstanding on it", port ? "B" : "A", id));
        return;
      end
      t = reads[port][id][0];
      beat = t.beats_out;
      if (!t.sent || !t.beat_returned[beat]) begin
        fail($sformatf("R beat %0d of %s before the NoC returned it", beat, t.describe()));
        t.beats_out++;
        if (t.beats_out == t.beats()) void'(reads[port][id].pop_front());
        return;
      end
      expected = (port == PORT_A) ? t.worst : fold_status(t.rstatus[beat]);
      if (t.ecc_double[beat]) expected = RESP_SLVERR;
      if (resp !== expected)
        fail($sformatf("R beat %0d of %s: resp %b, expected %b", beat, t.describe(), resp, expected));
      if (!t.ecc_double[beat]) begin
        if (port == PORT_A && data !== t.rdata[beat])
          fail($sformatf("R beat %0d of %s: data %h, expected %h", beat, t.describe(), data, t.rdata[beat]));
        if (port == PORT_B && data[127:0] !== t.rdata[beat][127:0])
          fail($sformatf("R beat %0d of %s: data %h, expected %h", beat, t.describe(), data[127:0], t.rdata[beat][127:0]));
      end
      if (last !== (beat == t.len))
        fail($sformatf("R beat %0d of %s: last %b", beat, t.describe(), last));
      t.beats_out++;
      last_r_cycle[port] = cycle;
      if (t.beats_out == t.beats()) begin
        t.last_beat_cycle = cycle;
        void'(reads[port][id].pop_front());
      end
    endfunction

    function void b_response(int port, int id, logic [1:0] resp);
      axi_txn t;
      if (writes[port][id].size() == 0) begin
        fail($sformatf("port %s B response with id %0d and no write outstanding on it", port ? "B" : "A", id));
        return;
      end
      t = writes[port][id][0];
      if (!t.sent || t.packets_sent != t.packets_total || t.responses_left != 0)
        fail($sformatf("B response of %s before all its packets were answered", t.describe()));
      if (resp !== t.worst)
        fail($sformatf("B response of %s: resp %b, expected %b", t.describe(), resp, t.worst));
      t.b_seen = 1;
      void'(writes[port][id].pop_front());
    endfunction

    // RESETS
    // Requests of the port that are still waiting may still leave within the
    // admission slack, because the reset reaches admission through a synchronizer.
    function void port_reset(int port);
      for (int id = 0; id < 32; id++) begin
        while (reads[port][id].size() > 0) begin
          axi_txn t;
          t = reads[port][id].pop_front();
          t.abandoned = 1;
          t.abandoned_cycle = cycle;
        end
        while (writes[port][id].size() > 0) begin
          axi_txn t;
          t = writes[port][id].pop_front();
          t.abandoned = 1;
          t.abandoned_cycle = cycle;
        end
      end
    endfunction

    // Requests granted in the first cycles of a core reset still leave, so
    // the NoC model forgets the waiting requests and the tags only once the
    // reset has acted (core_reset_acted).
    function void core_reset();
      port_reset(PORT_A);
      port_reset(PORT_B);
      exp_unexpected = 0;
      exp_dropped = 0;
      exp_corr = '{0, 0};
      exp_uncorr = '{0, 0};
      exp_err_log = 0;
      inject_single = '{0, 0};
      inject_double = '{0, 0};
    endfunction

    function void core_reset_acted();
      for (int p = 0; p < 2; p++)
        for (int k = 0; k < 2; k++)
          for (int id = 0; id < 32; id++) awaiting[p][k][id].delete();
      foreach (arrival[p, k]) arrival[p][k].delete();
      for (int i = 0; i < 512; i++) by_tag[i] = null;
    endfunction

    // STATUS RULES OF THE NOC TARGET
    // Address bits [39:36] select how the target answers.
    function logic [1:0] target_status(logic [39:0] address, int index);
      case (address[39:36])
        4'h1: return RESP_SLVERR;
        4'h2: return RESP_DECERR;
        4'h3: return (index % 3 == 1) ? RESP_SLVERR : (index % 3 == 2) ? RESP_DECERR : RESP_OKAY;
        4'h4: return RESP_EXOKAY;
        4'h5: return (index % 2 == 1) ? RESP_SLVERR : RESP_OKAY;
        4'h6: return (index % 4 == 3) ? RESP_DECERR : RESP_EXOKAY;
        default: return RESP_OKAY;
      endcase
    endfunction

    // Requests of a port in reset that did not leave within the slack never will.
    function void purge_awaiting(int port);
      for (int k = 0; k < 2; k++)
        for (int id = 0; id < 32; id++) begin
          axi_txn keep[$];
          while (awaiting[port][k][id].size() > 0) begin
            axi_txn t;
            t = awaiting[port][k][id].pop_front();
            if (!t.abandoned) keep.push_back(t);
          end
          awaiting[port][k][id] = keep;
        end
    endfunction

    function int outstanding(int port);
      int count;
      count = 0;
      for (int id = 0; id < 32; id++) count += reads[port][id].size() + writes[port][id].size();
      return count;
    endfunction

    function int awaiting_count();
      int count;
      count = 0;
      for (int p = 0; p < 2; p++)
        for (int k = 0; k < 2; k++)
          for (int id = 0; id < 32; id++) count += awaiting[p][k][id].size();
      return count;
    endfunction

    function void record_ecc(int port, int tag, int beat, bit uncorrectable);
      if (uncorrectable) exp_uncorr[port] = (exp_uncorr[port] < 65535) ? exp_uncorr[port] + 1 : 65535;
      else exp_corr[port] = (exp_corr[port] < 65535) ? exp_corr[port] + 1 : 65535;
      if (!exp_err_log[31])
        exp_err_log = {1'b1, uncorrectable, 1'(port), 9'(tag), 8'(beat), 12'd0};
    endfunction
  endclass

  etsch_model model;

endpackage
