`timescale 1ns / 1ps

module noc_responder
  import niu_reference_model::*;
(
  input  logic         clk_core,
  input  logic [5:0]   node_id,
  input  logic         noc_req_valid,
  input  logic [255:0] noc_req_flit,
  input  logic [31:0]  noc_req_strb,
  input  logic         noc_req_head,
  input  logic         noc_req_tail,
  output logic         noc_req_credit,
  output logic         noc_rsp_valid,
  output logic [8:0]   noc_rsp_tag,
  output logic [7:0]   noc_rsp_beat,
  output logic         noc_rsp_write,
  output logic [1:0]   noc_rsp_status,
  output logic [255:0] noc_rsp_data
);

  // SETTINGS
  int     latency_min = 20;
  int     latency_max = 60;
  int     beat_spread = 8;         // extra random delay per beat of one read
  bit     in_order = 0;            // answer strictly by due cycle
  int     credit_delay = 4;        // flit seen to credit pulse
  bit     hold_credits = 0;
  bit     hold_responses = 0;
  longint pause_until = 0;
  longint no_request_until = 0;    // a header before this cycle is an error
  bit     quiet_tracking = 0;      // every old response keeps admission closed for the quiet window
  int     late_round_trip[2] = '{0, 0};  // round trip of the next late_reads read headers of each port
  int     late_reads[2] = '{0, 0};

  // STATE
  tb_random request_random;        // set by the bench once the seed is known
  tb_random response_random;
  axi_txn late_read[2];            // the first read that took late_round_trip
  int     credits;                 // given minus flits taken, kept across core resets like the NoC's own
  longint credit_due[$];
  noc_response buckets[longint][$];
  noc_response ready[$];
  noc_response injected[$];
  longint last_old_response;
  int     old_sent;
  longint last_response_cycle;
  longint round_trip_max = 0;      // request register to response register, reads
  bit     core_in_reset;
  int     reset_cycles = 0;

  // The pin's synchronizer and the run state take up to this many core
  // cycles to stop the block.
  localparam int RESET_ACTS = 4;

  // open write packet
  axi_txn packet_txn;
  bit     packet_old;              // the packet was open at a core reset
  bit     packet_cut;              // and still open once the reset had acted
  int     packet_beat;
  int     packet_beats;
  int     packet_index;

  initial begin
    credits = NOC_CREDITS;
    noc_req_credit = 0;
    noc_rsp_valid = 0;
    noc_rsp_tag = 0;
    noc_rsp_beat = 0;
    noc_rsp_write = 0;
    noc_rsp_status = 0;
    noc_rsp_data = 0;
    last_old_response = -1;
    old_sent = 0;
    core_in_reset = 1;
  end

  function automatic int pending_responses();
    int count;
    count = ready.size() + injected.size();
    foreach (buckets[due]) count += buckets[due].size();
    return count;
  endfunction

  // Every response gets a cycle of its own, the drawn one or the nearest earlier free one,
  // so no response comes later than its drawn round trip.
  bit slot_taken[longint];

  function automatic void schedule(noc_response response);
    longint slot;
    slot = response.due;
    while (slot_taken.exists(slot) && slot > cycle + 1) slot--;
    if (slot_taken.exists(slot)) begin
      slot = response.due;
      while (slot_taken.exists(slot)) slot++;
    end
    slot_taken[slot] = 1;
    response.due = slot;
    buckets[slot].push_back(response);
  endfunction

  function automatic int latency();
    return request_random.range(latency_min, latency_max);
  endfunction

  // LINK FAULTS
  function automatic void link_fault(string message);
    fail(message);
    $error("NoC request link: %s", message);
  endfunction

  // Responses that are in the NoC at a core reset stay there and come back later,
  // and so does the response to a packet that is finished after the reset.
  function automatic void core_reset_begin();
    core_in_reset = 1;
    if (packet_txn != null) packet_old = 1;
    foreach (ready[i]) ready[i].old = 1;
    foreach (buckets[due]) begin
      noc_response list[$];
      list = buckets[due];
      foreach (list[i]) list[i].old = 1;
    end
  endfunction

  function automatic void core_reset_end();
    if (reset_cycles <= RESET_ACTS) reset_acted();
    core_in_reset = 0;
  endfunction

  function automatic void reset_acted();
    model.core_reset_acted();
    if (packet_txn != null) packet_cut = 1;
  endfunction

  // A packet whose header is on the link must end with its tail.
  function automatic void end_of_run_check();
    if (packet_txn != null)
      link_fault($sformatf("packet %0d of %s left without its tail at the end of the run", packet_index, packet_txn.describe()));
  endfunction

  function automatic int pending_old();
    int count;
    count = 0;
    foreach (ready[i]) count += ready[i].old;
    foreach (buckets[due]) begin
      noc_response list[$];
      list = buckets[due];
      foreach (list[i]) count += list[i].old;
    end
    return count;
  endfunction

  // Moves two old responses out to the given gaps after the last one, so the quiet window restarts.
  function automatic void delay_old(int first_gap, int second_gap);
    noc_response moved[$];
    noc_response keep[$];
    longint keys[$];
    longint last;
    last = cycle;
    foreach (buckets[due]) keys.push_back(due);
    foreach (keys[k]) if (keys[k] > last) last = keys[k];
    foreach (keys[k]) begin
      noc_response list[$];
      list = buckets[keys[k]];
      keep.delete();
      foreach (list[i])
        if (list[i].old && moved.size() < 2) moved.push_back(list[i]);
        else keep.push_back(list[i]);
      buckets[keys[k]] = keep;
    end
    if (moved.size() == 2) begin
      moved[0].due = last + first_gap;
      moved[1].due = last + first_gap + second_gap;
      schedule(moved[0]);
      schedule(moved[1]);
    end else begin
      fail("too few old responses to stretch the quiet window");
    end
  endfunction

  // Sends one response of a held request next.
  function automatic bit release_response(int tag, int beat, bit write);
    foreach (ready[i])
      if (ready[i].tag == tag && ready[i].beat == beat && ready[i].write == write && !ready[i].old) begin
        injected.push_back(ready[i]);
        ready.delete(i);
        return 1;
      end
    foreach (buckets[due]) begin
      noc_response list[$];
      list = buckets[due];
      foreach (list[i])
        if (list[i].tag == tag && list[i].beat == beat && list[i].write == write && !list[i].old) begin
          injected.push_back(list[i]);
          list.delete(i);
          buckets[due] = list;
          return 1;
        end
    end
    return 0;
  endfunction

  function automatic void inject(int tag, int beat, bit write, logic [1:0] status, logic [255:0] data);
    noc_response response;
    response = new();
    response.tag = tag;
    response.beat = beat;
    response.write = write;
    response.status = status;
    response.data = data;
    response.txn = null;
    injected.push_back(response);
  endfunction

  // HEADER CHECKS
  function automatic void check_header_fields(axi_txn t, logic [255:0] flit);
    logic [4:0] id_field;
    id_field = flit[21:17];
    if (flit[16:11] !== node_id) fail($sformatf("header source %0d, expected node %0d", flit[16:11], node_id));
    if (t.port == PORT_B && id_field[4] !== 1'b0) fail("port B header with ID bit 4 set");
    if (flit[61:22] !== t.address) fail($sformatf("header address %h, expected %h for %s", flit[61:22], t.address, t.describe()));
    if (flit[69:62] !== 8'(t.len)) fail($sformatf("header len %0d for %s", flit[69:62], t.describe()));
    if (flit[72:70] !== 3'(t.size)) fail($sformatf("header size %0d for %s", flit[72:70], t.describe()));
    if (flit[74:73] !== 2'(t.burst)) fail($sformatf("header burst %0d for %s", flit[74:73], t.describe()));
    if (flit[75] !== t.lock) fail($sformatf("header lock %b for %s", flit[75], t.describe()));
    if (flit[79:76] !== t.cache) fail($sformatf("header cache %h for %s", flit[79:76], t.describe()));
    if (flit[82:80] !== t.prot) fail($sformatf("header prot %h for %s", flit[82:80], t.describe()));
    if (flit[86:83] !== t.qos) fail($sformatf("header qos %h for %s", flit[86:83], t.describe()));
    if (flit[255:95] !== '0) fail("header bits [255:95] not zero");
  endfunction

  function automatic void check_tag_free(int tag, axi_txn t);
    if (model.by_tag[tag] != null)
      fail($sformatf("tag %0d sent for %s while %s holds it", tag, t.describe(), model.by_tag[tag].describe()));
    if (model.responses_pending[tag] != 0)
      fail($sformatf("tag %0d sent for %s with %0d responses to it still in the NoC", tag, t.describe(), model.responses_pending[tag]));
  endfunction

  // A request of a port in reset may still leave if it was granted before the run state fell,
  // then at the latest behind the flits that were granted ahead of it.
  longint train_start = 0;
  bit     link_was_busy = 0;

  function automatic void check_admission(axi_txn t);
    if (cycle < no_request_until)
      fail($sformatf("%s admitted while admission must be closed (until cycle %0d)", t.describe(), no_request_until));
    if (t.abandoned && cycle > t.abandoned_cycle + model.admission_slack && train_start > t.abandoned_cycle + model.admission_slack)
      fail($sformatf("%s admitted %0d cycles after its port went into reset", t.describe(), cycle - t.abandoned_cycle));
  endfunction

  // READ REQUEST
  function automatic void take_read(logic [255:0] flit);
    int port;
    int id;
    int tag;
    axi_txn t;
    noc_response response;
    int base;
    port = flit[10];
    id = (port == PORT_A) ? int'(flit[21:17]) : int'(flit[20:17]);
    tag = flit[8:0];
    if (model.awaiting[port][0][id].size() == 0) begin
      fail($sformatf("read request port %0d id %0d tag %0d with no read waiting", port, id, tag));
      return;
    end
    t = model.awaiting[port][0][id].pop_front();
    model.admitted(t);
    check_header_fields(t, flit);
    if (flit[94:87] !== '0) fail($sformatf("read header packet fields %h", flit[94:87]));
    check_tag_free(tag, t);
    check_admission(t);
    model.by_tag[tag] = t;
    t.tag = tag;
    t.sent = 1;
    t.sent_cycle = cycle;
    model.headers_sent[port][0]++;

    // data as the target reads it now
    t.rdata = new[t.beats()];
    t.rstatus = new[t.beats()];
    t.ecc_single = new[t.beats()];
    t.ecc_double = new[t.beats()];
    t.beat_returned = new[t.beats()];
    t.responses_left = t.beats();
    t.worst = RESP_OKAY;
    base = latency();
    if (late_reads[port] > 0) begin
      base = late_round_trip[port];
      late_reads[port]--;
      if (late_read[port] == null) late_read[port] = t;
    end
    for (int beat = 0; beat < t.beats(); beat++) begin
      t.rdata[beat] = model.memory.read_beat(port, beat_address(t.address, beat, t.size, t.len, t.burst));
      t.rstatus[beat] = model.target_status(t.address, beat);
      t.worst = worse(t.worst, t.rstatus[beat]);
      response = new();
      response.due = cycle + base - 1 + (in_order ? 0 : request_random.range(0, beat_spread));
      response.tag = tag;
      response.beat = beat;
      response.write = 0;
      response.status = t.rstatus[beat];
      response.data = t.rdata[beat];
      response.txn = t;
      response.old = core_in_reset;
      schedule(response);
      model.responses_pending[tag]++;
    end
  endfunction

  // WRITE PACKET

  function automatic void take_write_header(logic [255:0] flit);
    int port;
    int id;
    int tag;
    int index;
    int beats;
    axi_txn t;
    port = flit[10];
    id = (port == PORT_A) ? int'(flit[21:17]) : int'(flit[20:17]);
    tag = flit[8:0];
    index = flit[91:87];
    beats = int'(flit[94:92]) + 1;
    if (index == 0) begin
      if (model.awaiting[port][1][id].size() == 0) begin
        fail($sformatf("write packet 0 port %0d id %0d tag %0d with no write waiting", port, id, tag));
        return;
      end
      t = model.awaiting[port][1][id].pop_front();
      model.admitted(t);
      check_tag_free(tag, t);
      check_admission(t);
      model.by_tag[tag] = t;
      t.tag = tag;
      t.sent = 1;
      t.sent_cycle = cycle;
      t.packets_sent = 0;
      t.packets_total = (t.beats() + 7) / 8;
      t.responses_left = 0;
      t.worst = RESP_OKAY;
      model.headers_sent[port][1]++;
    end else begin
      t = model.by_tag[tag];
      if (t == null) begin
        fail($sformatf("write packet %0d with tag %0d that belongs to no write", index, tag));
        return;
      end
      if (!t.write || t.port != port || t.id != id) begin
        fail($sformatf("write packet %0d with tag %0d that belongs to no write of port %0d id %0d", index, tag, port, id));
        return;
      end
    end
    check_header_fields(t, flit);
    if (index != t.packets_sent)
      fail($sformatf("packet %0d of %s, expected packet %0d", index, t.describe(), t.packets_sent));
    if (beats != ((t.beats() - 8*index) < 8 ? (t.beats() - 8*index) : 8))
      fail($sformatf("packet %0d of %s carries %0d beats", index, t.describe(), beats));
    packet_txn = t;
    packet_old = core_in_reset;
    packet_cut = 0;
    t.packet_cycle[index] = cycle;
    packet_beat = 0;
    packet_beats = beats;
    packet_index = index;
  endfunction

  function automatic void take_write_data(logic [255:0] flit, logic [31:0] strobe, bit tail);
    axi_txn t;
    int beat;
    logic [39:0] address;
    logic [31:0] expected_strobe;
    noc_response response;
    t = packet_txn;
    beat = 8*packet_index + packet_beat;
    if (beat >= t.beats()) begin
      fail($sformatf("data flit beyond the end of %s", t.describe()));
      return;
    end
    expected_strobe = (t.port == PORT_A) ? t.wstrb[beat] : {16'd0, t.wstrb[beat][15:0]};
    if (t.port == PORT_B && (flit[255:128] !== '0 || strobe[31:16] !== '0))
      fail($sformatf("port B data flit with upper half set, beat %0d of %s", beat, t.describe()));
    if (packet_cut) begin
      if (strobe !== '0) fail($sformatf("beat %0d of %s sent after a core reset with strobe %h", beat, t.describe(), strobe));
    end else if (!t.abandoned || beat < t.keep_beats) begin
      if (strobe !== expected_strobe)
        fail($sformatf("beat %0d of %s: strobe %h, expected %h", beat, t.describe(), strobe, expected_strobe));
    end else if (beat < t.w_accepted) begin
      if (strobe !== expected_strobe && strobe !== '0)
        fail($sformatf("beat %0d of %s: strobe %h, expected %h or none", beat, t.describe(), strobe, expected_strobe));
    end else if (strobe !== '0) begin
      fail($sformatf("beat %0d of %s was never accepted but has strobe %h", beat, t.describe(), strobe));
    end
    for (int i = 0; i < 32; i++)
      if (strobe[i] && expected_strobe[i] && flit[i*8 +: 8] !== t.wdata[beat][i*8 +: 8]) begin
        fail($sformatf("beat %0d of %s: data %h, expected %h", beat, t.describe(), flit, t.wdata[beat]));
        break;
      end

    address = beat_address(t.address, beat, t.size, t.len, t.burst);
    if (fold_status(model.target_status(t.address, packet_index)) == RESP_OKAY)
      model.memory.write_beat(t.port, address, flit, strobe);

    if (tail !== (packet_beat == packet_beats - 1))
      fail($sformatf("tail %b on beat %0d of packet %0d of %s", tail, packet_beat, packet_index, t.describe()));
    packet_beat++;
    if (tail) begin
      response = new();
      response.due = cycle + latency() - 1;
      response.tag = t.tag;
      response.beat = packet_index;
      response.write = 1;
      response.status = model.target_status(t.address, packet_index);
      response.data = request_random.wide();
      response.txn = t;
      response.old = packet_old;
      packet_cut = 0;
      t.worst = worse(t.worst, response.status);
      t.packets_sent++;
      t.responses_left++;
      model.responses_pending[t.tag]++;
      schedule(response);
      packet_txn = null;
    end
  endfunction

  // CREDIT RETURN
  // A credit counts from the cycle after its pulse, so the request block takes it first.
  bit credit_returning = 0;

  function automatic void return_credit();
    noc_req_credit <= 0;
    if (!hold_credits && credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      noc_req_credit <= 1;
      credit_returning = 1;
    end
  endfunction

  // REQUEST LINK
  // In a core reset the link carries only the rest of an open packet.

  // Until the first core reset ends, the link carries the power-up state.
  bit link_started = 0;

  always @(negedge clk_core) begin
    if (credit_returning) credits++;
    credit_returning = 0;
    if (!core_in_reset && reset_cycles > 0) link_started = 1;
    if (core_in_reset) begin
      reset_cycles++;
      if (reset_cycles == RESET_ACTS + 1) reset_acted();
    end else begin
      reset_cycles = 0;
    end
    if (!link_started) begin
    end else if (noc_req_valid === 1'b1) begin
      if (!link_was_busy) train_start = cycle;
      model.flits_sent++;
      credits--;
      if (credits < 0) link_fault($sformatf("flit sent without a credit (%0d credits)", credits));
      credit_due.push_back(cycle + credit_delay - 1);
      if (trace && noc_req_head)
        note($sformatf("header tag %0d %s port %0d id %0d packet %0d beats %0d credits %0d", noc_req_flit[8:0],
                       noc_req_flit[9] ? "write" : "read", noc_req_flit[10], noc_req_flit[21:17], noc_req_flit[91:87],
                       int'(noc_req_flit[94:92]) + 1, credits));
      if (noc_req_head) begin
        if (packet_txn != null) link_fault($sformatf("header inside packet %0d of %s", packet_index, packet_txn.describe()));
        packet_txn = null;
        if (core_in_reset && reset_cycles > RESET_ACTS) fail("header flit in core reset");
        if (noc_req_strb !== '0) fail("header flit with strobes");
        if (noc_req_flit[9]) begin
          if (noc_req_tail) fail("write header with tail");
          take_write_header(noc_req_flit);
        end else begin
          if (!noc_req_tail) fail("read header without tail");
          take_read(noc_req_flit);
        end
      end else begin
        if (packet_txn == null) fail("data flit outside a packet");
        else take_write_data(noc_req_flit, noc_req_strb, noc_req_tail);
      end
    end else if (noc_req_valid !== 1'b0 && !(core_in_reset && reset_cycles <= RESET_ACTS)) begin
      fail("noc_req_valid unknown");
    end
    link_was_busy = (noc_req_valid === 1'b1);
    return_credit();
  end

  // RESPONSE LINK
  function automatic void deliver(noc_response response);
    axi_txn t;
    noc_rsp_valid <= 1;
    noc_rsp_tag <= 9'(response.tag);
    noc_rsp_beat <= 8'(response.beat);
    noc_rsp_write <= response.write;
    noc_rsp_status <= response.status;
    noc_rsp_data <= response.data;
    last_response_cycle = cycle;
    if (trace) note($sformatf("response tag %0d %s %0d status %b%s", response.tag, response.write ? "packet" : "beat",
                              response.beat, response.status, response.txn == null ? " (fits nothing)" : ""));
    t = response.txn;
    if (t != null) model.responses_pending[response.tag]--;
    // in the quiet window every response is dropped and counted, old or not
    if (quiet_tracking) begin
      if (response.old) old_sent++;
      last_old_response = cycle;
      model.exp_dropped = (model.exp_dropped < 65535) ? model.exp_dropped + 1 : 65535;
      no_request_until = cycle + QUIET_CYCLES;
      return;
    end
    if (t == null) begin
      model.exp_unexpected = (model.exp_unexpected < 65535) ? model.exp_unexpected + 1 : 65535;
      return;
    end
    if (response.old) fail($sformatf("response to tag %0d from before the core reset sent after the quiet window", response.tag));
    if (!response.write && cycle + 1 - t.sent_cycle > round_trip_max) round_trip_max = cycle + 1 - t.sent_cycle;
    t.responses_left--;
    t.returned_cycle = cycle;
    if (!response.write) begin
      t.beat_returned[response.beat] = 1;
      if (!t.abandoned && model.inject_double[t.port]) begin
        model.inject_double[t.port] = 0;
        t.ecc_double[response.beat] = 1;
        model.record_ecc(t.port, t.tag, response.beat, 1);
      end else if (!t.abandoned && model.inject_single[t.port]) begin
        model.inject_single[t.port] = 0;
        t.ecc_single[response.beat] = 1;
        model.record_ecc(t.port, t.tag, response.beat, 0);
      end
    end
    if (t.responses_left == 0 && (!t.write || t.packets_sent == t.packets_total) && model.by_tag[response.tag] == t)
      model.by_tag[response.tag] = null;
  endfunction

  always @(negedge clk_core) begin
    noc_response response;
    int pick;
    longint due;
    noc_rsp_valid <= 0;
    while (buckets.first(due) && due <= cycle) begin
      ready = {ready, buckets[due]};
      buckets.delete(due);
      slot_taken.delete(due);
    end
    if (!core_in_reset && cycle >= pause_until && injected.size() > 0) begin
      response = injected.pop_front();
      deliver(response);
    end else if (!hold_responses && !core_in_reset && cycle >= pause_until) begin
      if (ready.size() > 0) begin
        pick = in_order ? 0 : response_random.below(ready.size() < 4 ? ready.size() : 4);
        response = ready[pick];
        ready.delete(pick);
        deliver(response);
      end
    end
  end

endmodule
