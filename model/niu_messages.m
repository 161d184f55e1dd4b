-- SIZES
const
  ENTRIES: 4;                         -- A read 2, A write 1, B read 1
  NOC_CREDITS: 2;
  PACKET_FLITS: 2;                    -- header and one data beat
  LONG_READ: 3;                       -- beats, so two chunks
  MAX_CHUNKS: 3;
  B_SLOTS: 1;
  REQUESTS: 4;                        -- requests a run may issue
  SOURCE_NONE: 3;

type
  entry_t: scalarset(ENTRIES);
  port_t: enum {PORT_A, PORT_B};
  dir_t: enum {READ, WRITE};
  id_t: 0..1;
  seq_t: 0..2;                        -- place among the ID's outstanding requests
  packet_t: 0..1;
  chunk_t: 0..MAX_CHUNKS-1;
  source_t: 0..2;                     -- A read, A write, B read
  pick_t: 0..SOURCE_NONE;
  generation_t: enum {CURRENT, OLD};  -- OLD: sent before the last core reset
  state_t: enum {FREE, PENDING, COMPLETE};

  entry_rec: record
    state: state_t;
    port: port_t;
    dir: dir_t;
    id: id_t;
    seq: seq_t;                       -- ghost
    stale: boolean;                   -- ghost: issued before a reset of its port
    orphan: boolean;                  -- its port was reset after the grant
    size: 1..LONG_READ;               -- read beats or write packets
    left: 0..LONG_READ;               -- responses still to come
    first_chunk: chunk_t;
    chunks: 1..2;
    head: boolean;
    has_next: boolean;
    next: entry_t;
  end;

  flight_rec: record
    valid: boolean;
    port: port_t;
    dir: dir_t;
    id: id_t;
    seq: seq_t;
    stale: boolean;
    left: 0..LONG_READ;
  end;

  pointer_rec: record
    valid: boolean;
    entry: entry_t;
  end;

  response_rec: record
    valid: boolean;
    id: id_t;
    seq: seq_t;
    stale: boolean;
    last: boolean;
  end;

  engine_rec: record
    busy: boolean;
    entry: entry_t;
    beat: 0..LONG_READ-1;
  end;

  port_rec: record
    active: boolean;
    outstanding: array [dir_t] of array [id_t] of 0..3;

    -- AR and AW queue heads
    ar_valid: boolean;
    ar_id: id_t;
    ar_beats: 1..LONG_READ;
    ar_seq: seq_t;
    aw_valid: boolean;
    aw_id: id_t;
    aw_packets: 1..2;
    aw_sent: 0..2;
    aw_seq: seq_t;
    aw_entry: entry_t;

    r_queue: response_rec;            -- one beat
    b_queue: response_rec;
    b_slots: 0..B_SLOTS;

    -- response space
    free: array [chunk_t] of boolean;
    alloc: chunk_t;
    owner: array [chunk_t] of pointer_rec;

    -- lists and class counts
    tail: array [dir_t] of array [id_t] of pointer_rec;
    in_use: array [dir_t] of 0..2;

    engine: array [dir_t] of engine_rec;
  end;

var
  entries: array [entry_t] of entry_rec;
  flight: array [entry_t] of array [generation_t] of array [packet_t] of flight_rec;
  ports: array [port_t] of port_rec;
  credits: 0..NOC_CREDITS;
  credits_out: 0..NOC_CREDITS;        -- flits sent whose credit is still away
  credits_old: 0..NOC_CREDITS;        -- the same, sent before the last core reset
  round_robin: source_t;
  quiet: boolean;
  stall_r: array [port_t] of boolean; -- the port's master never takes R again
  bypassed: 0..3;                     -- grants to others while the write packet lacks only credits
  requests_left: 0..REQUESTS;
  port_resets_left: 0..1;
  core_resets_left: 0..1;

-- SOURCES AND SIZES
function source_port(s: source_t): port_t;
begin
  if s < 2 then return PORT_A; end;
  return PORT_B;
end;

function source_dir(s: source_t): dir_t;
begin
  if s = 1 then return WRITE; end;
  return READ;
end;

function chunk_count(p: port_t): 1..MAX_CHUNKS;
begin
  if p = PORT_A then return 3; end;
  return 1;
end;

function quota(p: port_t; d: dir_t): 0..2;
begin
  if p = PORT_A & d = READ then return 2; end;
  if p = PORT_B & d = WRITE then return 0; end;
  return 1;
end;

function chunks_for(beats: 1..LONG_READ): 1..2;
begin
  return (beats + 1) / 2;
end;

-- chunks from the allocation pointer, around the ring
function offset(p: port_t; c: chunk_t): chunk_t;
begin
  return (c + chunk_count(p) - ports[p].alloc) % chunk_count(p);
end;

-- The scan is taken as done, so the run is every free chunk from the
-- allocation pointer up to the first busy one.
function free_run(p: port_t): 0..MAX_CHUNKS;
var n: 0..MAX_CHUNKS;
begin
  n := 0;
  for k := 0 to chunk_count(p) - 1 do
    if n = k & ports[p].free[(ports[p].alloc + k) % chunk_count(p)] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- ADMISSION CHECK
function waiting(s: source_t): boolean;
begin
  alias pr: ports[source_port(s)] do
    if source_dir(s) = READ then
      return pr.ar_valid & pr.active;
    end;
    return pr.aw_valid & (pr.active | pr.aw_sent > 0);
  end;
end;

function credits_needed(s: source_t): 1..PACKET_FLITS;
begin
  if source_dir(s) = READ then return 1; end;
  return PACKET_FLITS;
end;

-- everything but credits
function reserved_ok(s: source_t): boolean;
var p: port_t;
begin
  p := source_port(s);
  alias pr: ports[p] do
    if source_dir(s) = READ then
      return pr.in_use[READ] < quota(p, READ) & free_run(p) >= chunks_for(pr.ar_beats);
    end;
    if pr.aw_sent > 0 then return true; end;
    return pr.in_use[WRITE] < quota(p, WRITE) & pr.b_slots > 0;
  end;
end;

-- round robin with the credit hold
function pick(): pick_t;
var s: source_t;
begin
  if quiet then return SOURCE_NONE; end;
  for k := 0 to 2 do
    s := (round_robin + k) % 3;
    if waiting(s) & reserved_ok(s) then
      if credits >= credits_needed(s) then return s; end;
      return SOURCE_NONE;
    end;
  end;
  return SOURCE_NONE;
end;

function needs_entry(s: source_t): boolean;
begin
  if source_dir(s) = READ then return true; end;
  return ports[source_port(s)].aw_sent = 0;
end;

function head_ready(e: entry_t; p: port_t; d: dir_t): boolean;
begin
  return entries[e].state = COMPLETE & entries[e].port = p & entries[e].dir = d & entries[e].head;
end;

-- TRACKER UPDATES
procedure send(e: entry_t; k: packet_t; beats: 1..LONG_READ);
begin
  assert !flight[e][CURRENT][k].valid & !flight[e][OLD][k].valid "tag outstanding twice";
  alias f: flight[e][CURRENT][k]; en: entries[e] do
    f.valid := true;
    f.port := en.port;
    f.dir := en.dir;
    f.id := en.id;
    f.seq := en.seq;
    f.stale := en.stale;
    f.left := beats;
  end;
end;

procedure allocate(e: entry_t; p: port_t; d: dir_t; i: id_t; seq: seq_t; size: 1..LONG_READ);
begin
  alias en: entries[e]; pr: ports[p]; t: ports[p].tail[d][i] do
    en.state := PENDING;
    en.port := p;
    en.dir := d;
    en.id := i;
    en.seq := seq;
    en.stale := false;
    en.orphan := false;
    en.size := size;
    en.left := size;
    pr.in_use[d] := pr.in_use[d] + 1;

    if t.valid then
      entries[t.entry].has_next := true;
      entries[t.entry].next := e;
      en.head := false;
    else
      en.head := true;
    end;
    en.has_next := false;
    t.valid := true;
    t.entry := e;
  end;
end;

procedure allocate_chunks(e: entry_t; p: port_t; n: 1..2);
var c: chunk_t;
begin
  alias pr: ports[p]; en: entries[e] do
    en.first_chunk := pr.alloc;
    en.chunks := n;
    for k := 0 to n - 1 do
      c := (pr.alloc + k) % chunk_count(p);
      assert pr.free[c] & !pr.owner[c].valid "chunk owned twice";
      pr.free[c] := false;
      pr.owner[c].valid := true;
      pr.owner[c].entry := e;
    end;
    pr.alloc := (pr.alloc + n) % chunk_count(p);
  end;
end;

-- Frees come out of order, and a freed chunk is in the run at once. The scan's
-- lag is left to the pipeline model.
procedure free_entry(e: entry_t);
var c: chunk_t;
begin
  alias en: entries[e]; pr: ports[en.port]; t: ports[en.port].tail[en.dir][en.id] do
    if en.dir = READ then
      for k := 0 to en.chunks - 1 do
        c := (en.first_chunk + k) % chunk_count(en.port);
        pr.free[c] := true;
        undefine pr.owner[c];
        pr.owner[c].valid := false;
      end;
    end;
    if t.valid & t.entry = e then
      undefine t.entry;
      t.valid := false;
    end;
    pr.in_use[en.dir] := pr.in_use[en.dir] - 1;
  end;
  undefine entries[e];
  entries[e].state := FREE;
end;

-- the engine follows the list without passing the selector
procedure finish_release(p: port_t; d: dir_t);
var e: entry_t; n: entry_t; follow: boolean;
begin
  alias engine: ports[p].engine[d] do
    e := engine.entry;
    follow := entries[e].has_next;
    if follow then
      n := entries[e].next;
    end;
    free_entry(e);
    if follow then
      entries[n].head := true;
    end;
    if follow & entries[n].state = COMPLETE then
      engine.entry := n;
      engine.beat := 0;
    else
      undefine engine;
      engine.busy := false;
    end;
  end;
end;

-- INITIATORS
-- Ghost order numbers count down as the ID's older requests retire.
procedure retire(p: port_t; d: dir_t; i: id_t);
begin
  alias pr: ports[p] do
    pr.outstanding[d][i] := pr.outstanding[d][i] - 1;
    for e: entry_t do
      if entries[e].state != FREE & entries[e].port = p & entries[e].dir = d & entries[e].id = i & !entries[e].stale then
        entries[e].seq := entries[e].seq - 1;
      end;
      for k: packet_t do
        alias f: flight[e][CURRENT][k] do
          if f.valid & f.port = p & f.dir = d & f.id = i & !f.stale then
            f.seq := f.seq - 1;
          end;
        end;
      end;
    end;
    if d = READ & pr.ar_valid & pr.ar_id = i then
      pr.ar_seq := pr.ar_seq - 1;
    end;
    if d = WRITE & pr.aw_valid & pr.aw_sent = 0 & pr.aw_id = i then
      pr.aw_seq := pr.aw_seq - 1;
    end;
  end;
end;

ruleset p: port_t; i: id_t; long: boolean do
  rule "issue read"
    requests_left > 0 & (i = 0 | !long) & (p = PORT_A | (i = 0 & !long)) & ports[p].active & !ports[p].ar_valid
    & ports[p].outstanding[READ][i] < ((p = PORT_A & i = 0) ? 3 : 2)
  ==>
  begin
    alias pr: ports[p] do
      requests_left := requests_left - 1;
      pr.ar_valid := true;
      pr.ar_id := i;
      pr.ar_beats := (long & p = PORT_A) ? LONG_READ : 1;
      pr.ar_seq := pr.outstanding[READ][i];
      pr.outstanding[READ][i] := pr.outstanding[READ][i] + 1;
    end;
  end;

  rule "issue write"
    requests_left > 0 & p = PORT_A & i = 0 & ports[p].active & !ports[p].aw_valid & ports[p].outstanding[WRITE][i] < 2
  ==>
  begin
    alias pr: ports[p] do
      requests_left := requests_left - 1;
      pr.aw_valid := true;
      pr.aw_id := i;
      pr.aw_packets := long ? 2 : 1;
      pr.aw_sent := 0;
      pr.aw_seq := pr.outstanding[WRITE][i];
      pr.outstanding[WRITE][i] := pr.outstanding[WRITE][i] + 1;
    end;
  end;
end;

ruleset p: port_t do
  rule "master takes R"
    ports[p].r_queue.valid & !stall_r[p]
  ==>
  var i: id_t; last: boolean;
  begin
    alias pr: ports[p]; r: ports[p].r_queue do
      assert !r.stale & pr.outstanding[READ][r.id] > 0 & r.seq = 0 "R beat out of order or not expected";
      i := r.id;
      last := r.last;
      undefine r;
      r.valid := false;
      if last then
        retire(p, READ, i);
      end;
    end;
  end;
end;

rule "master takes B"
  ports[PORT_A].b_queue.valid
==>
var i: id_t;
begin
  alias pr: ports[PORT_A]; r: ports[PORT_A].b_queue do
    assert !r.stale & pr.outstanding[WRITE][r.id] > 0 & r.seq = 0 "B response out of order or not expected";
    i := r.id;
    undefine r;
    r.valid := false;
    pr.b_slots := pr.b_slots + 1;
    retire(PORT_A, WRITE, i);
  end;
end;

-- ADMISSION
procedure account_grant(s: source_t);
begin
  if s != 1 & waiting(1) & reserved_ok(1) & credits < credits_needed(1) then
    bypassed := bypassed + 1;
  else
    bypassed := 0;
  end;
  credits := credits - credits_needed(s);
  credits_out := credits_out + credits_needed(s);
  round_robin := (s + 1) % 3;
end;

procedure packet_sent(p: port_t);
begin
  alias pr: ports[p] do
    pr.aw_sent := pr.aw_sent + 1;
    if pr.aw_sent = pr.aw_packets then
      undefine pr.aw_id;
      undefine pr.aw_packets;
      undefine pr.aw_sent;
      undefine pr.aw_seq;
      undefine pr.aw_entry;
      pr.aw_valid := false;
    end;
  end;
end;

ruleset e: entry_t do
  rule "grant with entry"
    entries[e].state = FREE & pick() != SOURCE_NONE & needs_entry(pick())
  ==>
  var s: source_t; p: port_t;
  begin
    s := pick();
    p := source_port(s);
    account_grant(s);
    alias pr: ports[p] do
      if source_dir(s) = READ then
        allocate(e, p, READ, pr.ar_id, pr.ar_seq, pr.ar_beats);
        allocate_chunks(e, p, chunks_for(pr.ar_beats));
        send(e, 0, pr.ar_beats);
        undefine pr.ar_id;
        undefine pr.ar_beats;
        undefine pr.ar_seq;
        pr.ar_valid := false;
      else
        allocate(e, p, WRITE, pr.aw_id, pr.aw_seq, pr.aw_packets);
        undefine pr.aw_seq;
        pr.b_slots := pr.b_slots - 1;
        send(e, 0, 1);
        pr.aw_entry := e;
        packet_sent(p);
      end;
    end;
  end;
end;

rule "grant packet"
  pick() != SOURCE_NONE & !needs_entry(pick())
==>
var s: source_t;
begin
  s := pick();
  account_grant(s);
  alias pr: ports[source_port(s)] do
    send(pr.aw_entry, pr.aw_sent, 1);
  end;
  packet_sent(source_port(s));
end;

-- Next fit. The look-ahead may have found any free chunk past the first busy
-- one, since chunks are freed while it searches.
ruleset p: port_t; c: chunk_t do
  rule "allocation pointer jumps"
    c < chunk_count(p) & ports[p].ar_valid & ports[p].active
    & chunks_for(ports[p].ar_beats) > free_run(p)
    & ports[p].free[c] & offset(p, c) > free_run(p)
  ==>
  begin
    ports[p].alloc := c;
  end;
end;

-- NOC
rule "credit returns"
  credits_out > 0
==>
begin
  credits_out := credits_out - 1;
  credits := credits + 1;
end;

-- the counter saturates, so credits from before a core reset are absorbed
rule "old credit returns"
  credits_old > 0
==>
begin
  credits_old := credits_old - 1;
  if credits < NOC_CREDITS then
    credits := credits + 1;
  end;
end;

ruleset e: entry_t; g: generation_t; k: packet_t do
  rule "response"
    flight[e][g][k].valid
  ==>
  var f: flight_rec;
  begin
    f := flight[e][g][k];
    flight[e][g][k].left := f.left - 1;
    if f.left = 1 then
      undefine flight[e][g][k];
      flight[e][g][k].valid := false;
    end;

    if !quiet then
      alias en: entries[e] do
        assert g = CURRENT "response sent before the core reset lands";
        assert en.state = PENDING "response for a tag that is not outstanding";
        assert f.port = en.port & f.dir = en.dir & f.id = en.id & f.seq = en.seq & f.stale = en.stale
          "response lands on another request";
        en.left := en.left - 1;
        if en.left = 0 then
          en.state := COMPLETE;
        end;
      end;
    end;
  end;
end;

-- RELEASE
ruleset p: port_t; e: entry_t do
  rule "release read beat"
    (ports[p].engine[READ].busy & ports[p].engine[READ].entry = e
     | !ports[p].engine[READ].busy & head_ready(e, p, READ))
    & (!ports[p].active | entries[e].orphan | !ports[p].r_queue.valid)
  ==>
  var last: boolean; deliver: boolean; i: id_t;
  begin
    alias pr: ports[p]; engine: ports[p].engine[READ]; en: entries[e] do
      if !engine.busy then
        engine.busy := true;
        engine.entry := e;
        engine.beat := 0;
      end;
      deliver := pr.active & !en.orphan;
      i := en.id;
      assert pr.owner[(en.first_chunk + engine.beat / 2) % chunk_count(p)].valid
        & pr.owner[(en.first_chunk + engine.beat / 2) % chunk_count(p)].entry = e
        "beat read from a chunk that its read does not own";
      last := engine.beat = en.size - 1;
      if deliver then
        pr.r_queue.valid := true;
        pr.r_queue.id := i;
        pr.r_queue.seq := en.seq;
        pr.r_queue.stale := en.stale;
        pr.r_queue.last := last;
      end;
      if last then
        finish_release(p, READ);
      else
        engine.beat := engine.beat + 1;
      end;
    end;
  end;

  rule "release write"
    ports[p].engine[WRITE].busy & ports[p].engine[WRITE].entry = e
    | !ports[p].engine[WRITE].busy & head_ready(e, p, WRITE)
  ==>
  begin
    alias pr: ports[p]; en: entries[e] do
      if pr.active & !en.orphan then
        assert !pr.b_queue.valid "B response without a slot";
        pr.b_queue.valid := true;
        pr.b_queue.id := en.id;
        pr.b_queue.seq := en.seq;
        pr.b_queue.stale := en.stale;
      else
        pr.b_slots := pr.b_slots + 1;
      end;
      pr.engine[WRITE].busy := true;
      pr.engine[WRITE].entry := e;
      pr.engine[WRITE].beat := 0;
    end;
    finish_release(p, WRITE);
  end;
end;

-- RESETS
procedure clear_port(p: port_t);
begin
  alias pr: ports[p] do
    for d: dir_t do
      for i: id_t do
        pr.outstanding[d][i] := 0;
      end;
    end;
    undefine pr.ar_id;
    undefine pr.ar_beats;
    undefine pr.ar_seq;
    pr.ar_valid := false;
    undefine pr.r_queue;
    pr.r_queue.valid := false;
    if pr.b_queue.valid then
      pr.b_slots := pr.b_slots + 1;
    end;
    undefine pr.b_queue;
    pr.b_queue.valid := false;
  end;
end;

procedure reset_core_side(p: port_t);
begin
  clear_port(p);
  alias pr: ports[p] do
    undefine pr.aw_id;
    undefine pr.aw_packets;
    undefine pr.aw_sent;
    undefine pr.aw_seq;
    undefine pr.aw_entry;
    pr.aw_valid := false;
    pr.b_slots := B_SLOTS;
    pr.alloc := 0;
    for c: chunk_t do
      pr.free[c] := c < chunk_count(p);
      undefine pr.owner[c];
      pr.owner[c].valid := false;
    end;
    for d: dir_t do
      pr.in_use[d] := 0;
      for i: id_t do
        undefine pr.tail[d][i];
        pr.tail[d][i].valid := false;
      end;
    end;
    for d: dir_t do
      undefine pr.engine[d];
      pr.engine[d].busy := false;
    end;
  end;
end;

function resets_allowed(): boolean;
begin
  return !(exists p: port_t do stall_r[p] end);
end;

ruleset p: port_t do
  rule "port reset"
    resets_allowed() & port_resets_left > 0 & ports[p].active
  ==>
  begin
    port_resets_left := 0;
    alias pr: ports[p] do
      pr.active := false;
      clear_port(p);
      if pr.aw_valid & pr.aw_sent = 0 then
        undefine pr.aw_id;
        undefine pr.aw_packets;
        undefine pr.aw_sent;
        undefine pr.aw_seq;
        undefine pr.aw_entry;
        pr.aw_valid := false;
      end;
      for e: entry_t do
        if entries[e].state != FREE & entries[e].port = p then
          entries[e].orphan := true;
          entries[e].stale := true;
        end;
        for k: packet_t do
          if flight[e][CURRENT][k].valid & flight[e][CURRENT][k].port = p then
            flight[e][CURRENT][k].stale := true;
          end;
        end;
      end;
    end;
  end;

  rule "port reset ends"
    !ports[p].active
  ==>
  begin
    ports[p].active := true;
  end;
end;

-- A second core reset inside the quiet window is left out.
rule "core reset"
  resets_allowed() & core_resets_left > 0 & !quiet
==>
begin
  core_resets_left := 0;
  for e: entry_t do
    undefine entries[e];
    entries[e].state := FREE;
    for k: packet_t do
      undefine flight[e][OLD][k];
      flight[e][OLD][k].valid := flight[e][CURRENT][k].valid;
      if flight[e][CURRENT][k].valid then
        flight[e][OLD][k].left := flight[e][CURRENT][k].left;
      end;
      undefine flight[e][CURRENT][k];
      flight[e][CURRENT][k].valid := false;
    end;
  end;
  for p: port_t do
    reset_core_side(p);
  end;
  credits_old := credits_out;
  credits_out := 0;
  credits := NOC_CREDITS;
  round_robin := 0;
  bypassed := 0;
  quiet := true;
end;

-- Modelled as open once nothing sent before the reset is left in the NoC. The
-- 1,024 quiet cycles stand for that, and they are not counted here.
rule "quiet window ends"
  quiet & credits_old = 0 & !(exists e: entry_t do exists k: packet_t do flight[e][OLD][k].valid end end)
==>
begin
  quiet := false;
end;

-- START
ruleset mode: 0..2 do
  startstate
    for e: entry_t do
      undefine entries[e];
      entries[e].state := FREE;
      for g: generation_t do
        for k: packet_t do
          undefine flight[e][g][k];
          flight[e][g][k].valid := false;
        end;
      end;
    end;
    for p: port_t do
      ports[p].active := true;
      undefine ports[p].b_queue;
      ports[p].b_queue.valid := false;
      undefine ports[p].r_queue;
      reset_core_side(p);
      stall_r[p] := (mode = 1 & p = PORT_A) | (mode = 2 & p = PORT_B);
    end;
    credits := NOC_CREDITS;
    credits_out := 0;
    credits_old := 0;
    round_robin := 0;
    quiet := false;
    bypassed := 0;
    requests_left := REQUESTS;
    port_resets_left := 1;
    core_resets_left := 1;
  end;
end;

-- SAFETY
function class_count(p: port_t; d: dir_t): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entries[e].state != FREE & entries[e].port = p & entries[e].dir = d then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "free entry has no request in the NoC"
  forall e: entry_t do
    entries[e].state = FREE -> forall k: packet_t do !flight[e][CURRENT][k].valid end
  end;

invariant "bitmap matches the owners"
  forall p: port_t do forall c: chunk_t do
    c < chunk_count(p) -> ports[p].free[c] = !ports[p].owner[c].valid
  end end;

invariant "class counts match the entries"
  forall p: port_t do forall d: dir_t do
    ports[p].in_use[d] = class_count(p, d)
  end end;

invariant "credits conserved"
  quiet | (credits + credits_out = NOC_CREDITS & credits_old = 0);

invariant "credits never exceed the link's buffers"
  credits + credits_out <= NOC_CREDITS;

-- with the credit hold at most the two other sources pass a waiting packet
invariant "write packet not starved by reads"
  bypassed <= 2;

-- PROGRESS
-- Runs are finite, so a state with no rule enabled is a deadlock unless it is
-- idle here. A stalled master excuses only its own port's reads.
function idle(): boolean;
begin
  return !quiet & credits = NOC_CREDITS & credits_old = 0
    & !(exists e: entry_t do exists g: generation_t do exists k: packet_t do flight[e][g][k].valid end end end)
    & forall p: port_t do
        ports[p].active
        & (stall_r[p] | (ports[p].in_use[READ] = 0 & !ports[p].ar_valid & free_run(p) = chunk_count(p)
                         & !ports[p].r_queue.valid))
        & ports[p].in_use[WRITE] = 0 & !ports[p].aw_valid & ports[p].b_slots = B_SLOTS
      end;
end;

rule "idle"
  idle()
==>
begin
end;
