-- SIZES
const
  ENTRIES: 3;                         -- port A reads 2, port B reads 1
  GROUP: 2;                           -- entries per first-level selector group
  MAX_CHUNKS: 3;                      -- port A 3, port B 2
  REQUESTS: 5;                        -- requests a run may bring
  DRAIN_CYCLES: 24;

type
  entry_t: 0..ENTRIES-1;
  group_t: 0..(ENTRIES+GROUP-1)/GROUP-1;
  port_t: enum {PORT_A, PORT_B};
  id_t: 0..1;
  seq_t: 0..3;
  chunk_t: 0..MAX_CHUNKS-1;
  size_t: 1..2;                       -- chunks a read needs
  state_t: enum {FREE, PENDING, COMPLETE, RELEASING};
  look_t: enum {LOOK_IDLE, LOOK_SEARCH, LOOK_FOUND};

  slot_rec: record
    valid: boolean;
    entry: entry_t;
  end;

  entry_rec: record
    state: state_t;
    port: port_t;
    id: id_t;
    seq: seq_t;                       -- ghost: place in its ID's admission order
    head: boolean;
    has_next: boolean;
    next: entry_t;
    first_chunk: chunk_t;
    chunks: size_t;
  end;

  request_rec: record
    valid: boolean;
    id: id_t;
    chunks: size_t;
  end;

  space_rec: record
    free: array [chunk_t] of boolean;     -- the bitmap, true for free
    alloc: chunk_t;
    run: 0..MAX_CHUNKS;                   -- free chunks from alloc up to scan
    scan: chunk_t;
    ready: boolean;                       -- the chunk at scan counts in this cycle
    look: look_t;
    look_at: chunk_t;
    grant_valid: boolean;                 -- bits of the last grant still to clear
    grant_first: chunk_t;
    grant_last: chunk_t;
    owner: array [chunk_t] of slot_rec;   -- ghost
  end;

  selector_rec: record
    level1: array [group_t] of slot_rec;
    level2: slot_rec;
  end;

  engine_rec: record
    busy: boolean;
    entry: entry_t;
    chunk: 0..1;
  end;

  niu_rec: record
    entries: array [entry_t] of entry_rec;
    finder: array [0..1] of slot_rec;
    in_use: array [port_t] of 0..ENTRIES;
    request: array [port_t] of request_rec;
    space: array [port_t] of space_rec;
    tail: array [port_t] of array [id_t] of slot_rec;
    selector: array [port_t] of selector_rec;
    engine: array [port_t] of engine_rec;
    round_robin: port_t;
  end;

var
  niu: niu_rec;
  requests_left: 0..REQUESTS;

-- SIZES BY PORT
function quota(p: port_t): 0..ENTRIES;
begin
  if p = PORT_A then return 2; end;
  return 1;
end;

function chunk_count(p: port_t): 1..MAX_CHUNKS;
begin
  if p = PORT_A then return 3; end;
  return 2;
end;

function group_of(e: entry_t): group_t;
begin
  return e / GROUP;
end;

function held(p: port_t; e: entry_t): boolean;
begin
  alias s: niu.selector[p] do
    return (exists g: group_t do s.level1[g].valid & s.level1[g].entry = e end)
      | (s.level2.valid & s.level2.entry = e);
  end;
end;

function head_ready(p: port_t; e: entry_t): boolean;
begin
  return niu.entries[e].state = COMPLETE & niu.entries[e].port = p & niu.entries[e].head & !held(p, e);
end;

function run_now(p: port_t): 0..MAX_CHUNKS;
begin
  return niu.space[p].run + ((niu.space[p].ready) ? 1 : 0);
end;

function eligible(p: port_t): boolean;
begin
  return niu.request[p].valid & niu.in_use[p] < quota(p) & run_now(p) >= niu.request[p].chunks
    & niu.finder[0].valid;
end;

function wrap(p: port_t; c: 0..2*MAX_CHUNKS): chunk_t;
begin
  return c % chunk_count(p);
end;

-- The scan and the look-ahead share this read. The first chunk of the grant
-- register reads busy, since its bit is cleared only at the end of this cycle.
function read_free(p: port_t; c: chunk_t): boolean;
begin
  alias sp: niu.space[p] do
    return sp.free[c] & !(sp.grant_valid & sp.grant_first = c);
  end;
end;

procedure clear_slot(var s: slot_rec);
begin
  undefine s;
  s.valid := false;
end;

procedure set_slot(var s: slot_rec; e: entry_t);
begin
  s.valid := true;
  s.entry := e;
end;

-- ONE CORE CYCLE
-- Every register below is written from the state at the start of the cycle.
procedure cycle(response: 0..ENTRIES; arrive_a: 0..4; arrive_b: 0..1; ready_a: boolean);
var
  nxt: niu_rec;
  grant: boolean;
  gp: port_t;
  e: entry_t;
  x: entry_t;
  c: chunk_t;
  found: boolean;
  f: entry_t;
  taking: boolean;
  releasing: boolean;
  last: boolean;
  ready: boolean;
  freed_entry: array [port_t] of boolean;
  freed_now: array [port_t] of boolean;
  freed_at: array [port_t] of chunk_t;
  granted_chunks: array [port_t] of 0..2;
  jump: boolean;
  stop: chunk_t;
  arrive: 0..4;
  cnt: 0..ENTRIES;
begin
  nxt := niu;

  -- admission, round robin over the two ports
  grant := false;
  if eligible(niu.round_robin) then
    grant := true;
    gp := niu.round_robin;
  elsif eligible((niu.round_robin = PORT_A) ? PORT_B : PORT_A) then
    grant := true;
    gp := (niu.round_robin = PORT_A) ? PORT_B : PORT_A;
  end;

  for p: port_t do
    granted_chunks[p] := 0;
    freed_entry[p] := false;
    freed_now[p] := false;
  end;

  -- free-entry finder, the held indices masked
  found := false;
  for k: entry_t do
    if !found & niu.entries[k].state = FREE
       & !(niu.finder[0].valid & niu.finder[0].entry = k)
       & !(niu.finder[1].valid & niu.finder[1].entry = k) then
      found := true;
      f := k;
    end;
  end;

  if grant then
    e := niu.finder[0].entry;
    assert niu.entries[e].state = FREE "entry allocated twice";
    alias r: niu.request[gp]; en: nxt.entries[e]; sp: nxt.space[gp] do
      en.state := PENDING;
      en.port := gp;
      en.id := r.id;
      en.has_next := false;
      undefine en.next;
      en.first_chunk := niu.space[gp].alloc;
      en.chunks := r.chunks;
      for k := 0 to r.chunks - 1 do
        c := (niu.space[gp].alloc + k) % chunk_count(gp);
        assert !niu.space[gp].owner[c].valid "chunk allocated twice";
        set_slot(sp.owner[c], e);
      end;
      granted_chunks[gp] := r.chunks;
    end;
    nxt.finder[0] := niu.finder[1];
    clear_slot(nxt.finder[1]);
    nxt.round_robin := (gp = PORT_A) ? PORT_B : PORT_A;
  end;

  if found then
    if !nxt.finder[0].valid then
      set_slot(nxt.finder[0], f);
    elsif !nxt.finder[1].valid then
      set_slot(nxt.finder[1], f);
    end;
  end;

  -- response completes an entry
  if response < ENTRIES then
    nxt.entries[response].state := COMPLETE;
  end;

  -- release engines
  for p: port_t do
    ready := p = PORT_B | ready_a;
    alias eng: niu.engine[p]; sel: niu.selector[p] do
      taking := !eng.busy & sel.level2.valid;
      releasing := eng.busy | taking;
      if releasing & ready then
        if eng.busy then
          x := eng.entry;
        else
          x := sel.level2.entry;
          clear_slot(nxt.selector[p].level2);
          assert niu.entries[x].state = COMPLETE "selected entry is not complete";
          nxt.entries[x].state := RELEASING;
        end;
        alias en: niu.entries[x] do
          if !eng.busy then
            assert en.seq = 0 "release out of admission order";
          end;
          c := (en.first_chunk + ((eng.busy) ? eng.chunk : 0)) % chunk_count(p);
          assert niu.space[p].owner[c].valid & niu.space[p].owner[c].entry = x "chunk read by another entry";
          freed_now[p] := true;
          freed_at[p] := c;
          nxt.space[p].free[c] := true;
          clear_slot(nxt.space[p].owner[c]);
          last := ((eng.busy) ? eng.chunk : 0) = en.chunks - 1;
          if last then
            freed_entry[p] := true;
            undefine nxt.entries[x];
            nxt.entries[x].state := FREE;
            for k: entry_t do
              if niu.entries[k].state != FREE & k != x & niu.entries[k].port = p & niu.entries[k].id = en.id then
                nxt.entries[k].seq := nxt.entries[k].seq - 1;
              end;
            end;
            if niu.tail[p][en.id].valid & niu.tail[p][en.id].entry = x then
              clear_slot(nxt.tail[p][en.id]);
            end;
            -- follow the list
            if en.has_next then
              nxt.entries[en.next].head := true;
              if niu.entries[en.next].state = COMPLETE then
                nxt.engine[p].busy := true;
                nxt.engine[p].entry := en.next;
                nxt.engine[p].chunk := 0;
                nxt.entries[en.next].state := RELEASING;
              else
                undefine nxt.engine[p];
                nxt.engine[p].busy := false;
              end;
            else
              undefine nxt.engine[p];
              nxt.engine[p].busy := false;
            end;
          else
            nxt.engine[p].busy := true;
            nxt.engine[p].entry := x;
            nxt.engine[p].chunk := ((eng.busy) ? eng.chunk : 0) + 1;
          end;
        end;
      end;
    end;
  end;

  -- list append after the frees, so a same-cycle append to a released tail is seen
  if grant then
    alias r: niu.request[gp]; t: niu.tail[gp][r.id] do
      cnt := 0;
      for k: entry_t do
        if k != e & nxt.entries[k].state != FREE & nxt.entries[k].port = gp & nxt.entries[k].id = r.id then
          cnt := cnt + 1;
        end;
      end;
      nxt.entries[e].seq := cnt;
      -- a tail released in this cycle makes the new entry the head
      if t.valid & nxt.entries[t.entry].state != FREE then
        nxt.entries[t.entry].has_next := true;
        nxt.entries[t.entry].next := e;
        nxt.entries[e].head := false;
      else
        nxt.entries[e].head := true;
      end;
      set_slot(nxt.tail[gp][r.id], e);
    end;
  end;

  -- head-ready selectors, two registered levels
  for p: port_t do
    alias sel: niu.selector[p]; nsel: nxt.selector[p] do
      if !nsel.level2.valid then
        for g: group_t do
          if !nsel.level2.valid & sel.level1[g].valid then
            nsel.level2 := sel.level1[g];
            clear_slot(nsel.level1[g]);
          end;
        end;
      end;
      for g: group_t do
        if !nsel.level1[g].valid then
          for k: entry_t do
            if !nsel.level1[g].valid & group_of(k) = g & head_ready(p, k) then
              set_slot(nsel.level1[g], k);
            end;
          end;
        end;
      end;
    end;
  end;

  -- chunk allocators
  for p: port_t do
    alias sp: niu.space[p]; nsp: nxt.space[p] do
      assert !(freed_now[p] & sp.ready & freed_at[p] = sp.scan) "chunk freed at a ready scan";

      -- one cycle after the grant, from the grant register
      if sp.grant_valid then
        c := sp.grant_first;
        nsp.free[c] := false;
        while c != sp.grant_last do
          c := wrap(p, c + 1);
          nsp.free[c] := false;
        end;
      end;
      if granted_chunks[p] > 0 then
        nsp.grant_valid := true;
        nsp.grant_first := sp.alloc;
        nsp.grant_last := wrap(p, sp.alloc + granted_chunks[p] - 1);
      else
        nsp.grant_valid := false;
        undefine nsp.grant_first;
        undefine nsp.grant_last;
      end;

      -- a free chunk that the look-ahead reads in this cycle serves at once
      jump := niu.request[p].valid & niu.request[p].chunks > run_now(p)
        & (sp.look = LOOK_FOUND | sp.look = LOOK_SEARCH & sp.look_at != sp.alloc & read_free(p, sp.look_at));
      if jump then
        -- a free event at the stopped scan in this cycle is left behind
        assert granted_chunks[p] = 0 & !sp.ready "jump with a grant or a ready scan";
        nsp.alloc := sp.look_at;
        nsp.scan := sp.look_at;
        nsp.run := 0;
        nsp.ready := true;
        nsp.look := LOOK_IDLE;
        undefine nsp.look_at;
      else
        nsp.alloc := wrap(p, sp.alloc + granted_chunks[p]);
        nsp.run := run_now(p) - granted_chunks[p];
        if sp.ready then
          stop := wrap(p, sp.scan + 1);
          nsp.scan := stop;
          if stop = sp.alloc then
            -- the run covers the whole ring
            nsp.ready := false;
          else
            nsp.ready := read_free(p, stop) | (freed_now[p] & freed_at[p] = stop);
            if !nsp.ready then
              nsp.look := LOOK_SEARCH;
              nsp.look_at := wrap(p, stop + 1);
            end;
          end;
        elsif freed_now[p] & freed_at[p] = sp.scan then
          nsp.ready := true;
          nsp.look := LOOK_IDLE;
          undefine nsp.look_at;
        elsif sp.look = LOOK_SEARCH then
          if sp.look_at = sp.alloc then
            nsp.look_at := wrap(p, sp.scan + 1);
          elsif read_free(p, sp.look_at) then
            nsp.look := LOOK_FOUND;
          else
            nsp.look_at := wrap(p, sp.look_at + 1);
          end;
        elsif sp.look = LOOK_IDLE & sp.run != chunk_count(p) then
          -- after the whole-ring stop, once a grant has taken from the run
          nsp.look := LOOK_SEARCH;
          nsp.look_at := wrap(p, sp.scan + 1);
        end;
      end;
    end;
  end;

  -- class counts
  for p: port_t do
    cnt := 0;
    if grant & gp = p then cnt := 1; end;
    nxt.in_use[p] := niu.in_use[p] + cnt - ((freed_entry[p]) ? 1 : 0);
  end;

  -- new requests into the source registers
  for p: port_t do
    arrive := (p = PORT_A) ? arrive_a : arrive_b;
    if (!niu.request[p].valid | (grant & gp = p)) then
      if arrive > 0 & requests_left > 0 then
        requests_left := requests_left - 1;
        nxt.request[p].valid := true;
        nxt.request[p].id := (arrive - 1) / 2;
        nxt.request[p].chunks := (p = PORT_A) ? (arrive - 1) % 2 + 1 : 2;
      else
        undefine nxt.request[p];
        nxt.request[p].valid := false;
      end;
    end;
  end;

  niu := nxt;
end;

-- START
startstate
  for e: entry_t do
    undefine niu.entries[e];
    niu.entries[e].state := FREE;
  end;
  clear_slot(niu.finder[0]);
  clear_slot(niu.finder[1]);
  for p: port_t do
    niu.in_use[p] := 0;
    undefine niu.request[p];
    niu.request[p].valid := false;
    for c: chunk_t do
      niu.space[p].free[c] := c < chunk_count(p);
      clear_slot(niu.space[p].owner[c]);
    end;
    niu.space[p].alloc := 0;
    niu.space[p].run := chunk_count(p);
    niu.space[p].scan := 0;
    niu.space[p].ready := false;
    niu.space[p].look := LOOK_IDLE;
    undefine niu.space[p].look_at;
    niu.space[p].grant_valid := false;
    undefine niu.space[p].grant_first;
    undefine niu.space[p].grant_last;
    for i: id_t do
      clear_slot(niu.tail[p][i]);
    end;
    for g: group_t do
      clear_slot(niu.selector[p].level1[g]);
    end;
    clear_slot(niu.selector[p].level2);
    undefine niu.engine[p];
    niu.engine[p].busy := false;
  end;
  niu.round_robin := PORT_A;
  requests_left := REQUESTS;
end;

-- INPUTS OF ONE CYCLE
-- arrive_a: 0 none, else ID (arrive_a - 1) / 2 needing (arrive_a - 1) % 2 + 1 chunks.
-- Port B reads take its whole ring, and port B is always ready.
ruleset response: 0..ENTRIES; arrive_a: 0..4; arrive_b: 0..1; ready_a: boolean do
  rule "cycle"
    (response = ENTRIES | niu.entries[response].state = PENDING)
    & (arrive_a = 0 & arrive_b = 0 | requests_left > 0)
  ==>
  begin
    cycle(response, arrive_a, arrive_b, ready_a);
  end;
end;

-- SAFETY
function entries_of(p: port_t): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if niu.entries[e].state != FREE & niu.entries[e].port = p then n := n + 1; end;
  end;
  return n;
end;

function in_run(p: port_t; c: chunk_t): boolean;
begin
  alias sp: niu.space[p] do
    return exists k: chunk_t do k < run_now(p) & wrap(p, sp.alloc + k) = c end;
  end;
end;

function in_grant(p: port_t; c: chunk_t): boolean;
begin
  alias sp: niu.space[p] do
    return sp.grant_valid
      & exists k: 0..1 do wrap(p, sp.grant_first + k) = c
        & (k = 0 | sp.grant_first != sp.grant_last) end;
  end;
end;

invariant "class counts match the entries"
  forall p: port_t do niu.in_use[p] = entries_of(p) end;

invariant "scan pointer at the end of the run"
  forall p: port_t do
    run_now(p) <= chunk_count(p) & niu.space[p].scan = wrap(p, niu.space[p].alloc + niu.space[p].run)
  end;

invariant "chunk in the run is free and not owned"
  forall p: port_t do forall c: chunk_t do
    in_run(p, c) -> niu.space[p].free[c] & !niu.space[p].owner[c].valid
  end end;

invariant "bitmap matches the owners"
  forall p: port_t do forall c: chunk_t do
    c < chunk_count(p) ->
      (niu.space[p].free[c] = (!niu.space[p].owner[c].valid | in_grant(p, c)))
      & (in_grant(p, c) -> niu.space[p].owner[c].valid)
  end end;

invariant "look-ahead holds a free chunk outside the run"
  forall p: port_t do
    (niu.space[p].ready -> niu.space[p].look = LOOK_IDLE)
    & (niu.space[p].look = LOOK_FOUND ->
         niu.space[p].free[niu.space[p].look_at] & !niu.space[p].owner[niu.space[p].look_at].valid
         & !in_run(p, niu.space[p].look_at))
  end;

invariant "every entry is a list head or follows one entry"
  forall e: entry_t do
    niu.entries[e].state != FREE ->
      (niu.entries[e].head | exists k: entry_t do
         niu.entries[k].state != FREE & niu.entries[k].has_next & niu.entries[k].next = e end)
  end;

invariant "finder holds only free entries"
  forall i: 0..1 do
    niu.finder[i].valid -> niu.entries[niu.finder[i].entry].state = FREE
  end;

-- PROGRESS
function drained(): boolean;
begin
  return forall e: entry_t do niu.entries[e].state = FREE end
    & niu.finder[0].valid & niu.finder[1].valid
    & forall p: port_t do
        !niu.request[p].valid & niu.in_use[p] = 0 & niu.space[p].run = chunk_count(p)
        & !niu.engine[p].busy & !niu.selector[p].level2.valid
        & forall g: group_t do !niu.selector[p].level1[g].valid end
      end;
end;

-- From every state, with no new request, every response in and the port
-- ready, the tracker must empty within DRAIN_CYCLES, and a read waiting at a
-- port whose reads are all out is granted within two laps of the scan. The
-- state is restored, so this rule adds no states.
rule "drain"
  true
==>
var saved: niu_rec; saved_requests: 0..REQUESTS; response: 0..ENTRIES;
    waited: array [port_t] of 0..DRAIN_CYCLES;
begin
  saved := niu;
  saved_requests := requests_left;
  requests_left := 0;
  for p: port_t do waited[p] := 0; end;
  for k := 1 to DRAIN_CYCLES do
    response := ENTRIES;
    for e: entry_t do
      if response = ENTRIES & niu.entries[e].state = PENDING then
        response := e;
      end;
    end;
    cycle(response, 0, 0, true);
    for p: port_t do
      if niu.request[p].valid & entries_of(p) = 0 then
        waited[p] := waited[p] + 1;
        assert waited[p] <= 2 * chunk_count(p) "read not granted within two laps of the scan";
      end;
    end;
  end;
  assert drained() "tracker does not drain";
  niu := saved;
  requests_left := saved_requests;
end;
