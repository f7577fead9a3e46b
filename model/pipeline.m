-- Zither-EBA release, eviction and credit pipelines, one rule firing per core_clk edge

const
  SLOTS : 2;
  PEERS : 2;
  MAX_WEIGHT : 1;
  MAX_WORD : 15;
  NOTICE_DEPTH : 4;

  -- The caps are twice the weights, so a budget of half the slots lets every peer reach its
  -- cap, as 256 does for 512 slots. weight_sum is 16 bits and wraps.
  BUDGET : SLOTS / 2;
  SUM_RANGE : 65536;

  -- 1 as designed, 0 for the variant that shows why
  COMMIT_FORWARD : 1;
  CREDIT_BYPASS : 1;
  DESC_FORWARD : 1;
  WEIGHT_REFUSAL : 1;
  RECLAIM_BYPASS : 1;
  REGISTERS_AFTER_CLEAR : 1;

type
  slot_t : 0..SLOTS-1;
  peer_t : 0..PEERS-1;
  serial_t : 0..1;
  count_t : 0..SLOTS;
  sender_t : 0..2*SLOTS;
  weight_t : 0..MAX_WEIGHT;
  sum_t : 0..SUM_RANGE-1;
  state_t : enum { FREE, HELD, EVICTED };
  op_t : enum { OP_RELEASE, OP_ARRIVAL, OP_GRANT, OP_WEIGHT, OP_RECLAIM };
  phase_t : enum { IDLE, WAIT_CHECK, CHECKING, STEERING };

  entry_t : record
    granted : count_t;
    outstanding : count_t;
    weight : weight_t;
  end;

  -- release register (E0) and the top's stages E1, E2
  release_rec : record
    valid : boolean;
    slot : slot_t;
    peer : peer_t;
    desc_peer : peer_t;
    peer_ok : boolean;
    legal : boolean;
    serial : serial_t;
    wait : 0..2;
  end;

  -- pool request registers R1, R2, R3
  request_rec : record
    valid : boolean;
    evict : boolean;
    slot : slot_t;
    seen : state_t;
    seen_listed : boolean;
    peer_ok : boolean;
    legal : boolean;
    serial : serial_t;
  end;

  rmw_rec : record
    valid : boolean;
    op : op_t;
    peer : peer_t;
    legal : boolean;
    value : weight_t;
    sum : sum_t;
    read : entry_t;
    before_clear : boolean;
  end;

  write_rec : record
    valid : boolean;
    reclaim : boolean;
    peer : peer_t;
    value : entry_t;
  end;

  word_rec : record
    valid : boolean;
    peer : peer_t;
    count : count_t;
  end;

  slot_ref : record
    valid : boolean;
    slot : slot_t;
  end;

  desc_write_rec : record
    valid : boolean;
    slot : slot_t;
    peer : peer_t;
  end;

  table_request_rec : record
    valid : boolean;
    op : op_t;
    peer : peer_t;
    value : weight_t;
    waited : boolean;
  end;

  notice_rec : record
    evicted : boolean;
    slot : slot_t;
    peer : peer_t;
    serial : serial_t;
  end;

var
  -- top: release side
  rel0 : release_rec;
  top_e1 : release_rec;
  top_e2 : release_rec;
  desc : array [slot_t] of peer_t;
  desc_hold : desc_write_rec;

  -- pool
  r1 : request_rec;
  r2 : request_rec;
  r3 : request_rec;
  state : array [slot_t] of state_t;
  listed : array [slot_t] of boolean;
  list : array [0..SLOTS-1] of slot_t;
  list_count : 0..SLOTS;
  evict_outstanding : boolean;
  evict_request : slot_ref;
  write_beats : 0..2;
  list_top : slot_ref;
  list_pool : slot_ref;

  -- top: ingress, steering, notices
  phase : phase_t;
  ingress_peer : peer_t;
  writing : slot_ref;
  notice : array [0..NOTICE_DEPTH-1] of notice_rec;
  notice_count : 0..NOTICE_DEPTH;

  -- top: credit unit
  table : array [peer_t] of entry_t;
  clear_left : 0..PEERS;
  weight_sum : sum_t;
  free_credits : count_t;
  rmw : rmw_rec;
  last_write : write_rec;
  credit_word : word_rec;
  table_request : table_request_rec;
  grant_pointer : peer_t;

  -- senders and matcher
  available : array [peer_t] of sender_t;
  stale : array [peer_t] of sender_t;
  owed : array [slot_t] of boolean;
  owed_peer : array [slot_t] of peer_t;
  owed_serial : array [slot_t] of serial_t;
  known : array [slot_t] of boolean;
  known_serial : array [slot_t] of serial_t;
  known_evicted : array [slot_t] of boolean;
  -- one errant release or one register write in a run, not both
  extra_left : 0..1;

  -- ghost state of the message in each slot
  owner : array [slot_t] of peer_t;
  serial : array [slot_t] of serial_t;
  noticed : array [slot_t] of boolean;
  left : array [slot_t] of boolean;

-- helpers

function min(a : 0..MAX_WORD; b : 0..MAX_WORD) : 0..MAX_WORD;
begin
  if a < b then return a; else return b; endif;
end;

function holds(s : slot_t; p : peer_t) : boolean;
begin
  return state[s] != FREE & owner[s] = p;
end;

-- an errant release of (s, p) is on its way to the pool
function errant_pending(s : slot_t; p : peer_t) : boolean;
begin
  return (rel0.valid & !rel0.legal & rel0.slot = s & rel0.peer = p)
       | (top_e1.valid & !top_e1.legal & top_e1.slot = s & top_e1.peer = p)
       | (top_e2.valid & !top_e2.legal & top_e2.slot = s & top_e2.peer = p);
end;

-- Steering takes the lowest free slot. It skips a slot that an errant release of the
-- new message's own peer is heading for, because that outcome is left undefined.
function alloc_ok(s : slot_t) : boolean;
begin
  return phase = STEERING & write_beats = 0 & !writing.valid
       & state[s] = FREE & !errant_pending(s, ingress_peer)
       & forall t : slot_t do t < s -> !(state[t] = FREE & !errant_pending(t, ingress_peer)) endforall;
end;

function messages_of(p : peer_t) : count_t;
var n : count_t;
begin
  n := 0;
  for s : slot_t do
    if holds(s, p) then n := n + 1; endif;
  endfor;
  return n;
end;

function word_for(p : peer_t) : count_t;
begin
  if credit_word.valid & credit_word.peer = p then
    return credit_word.count;
  endif;
  return 0;
end;

function weights_total() : 0..PEERS*MAX_WEIGHT;
var n : 0..PEERS*MAX_WEIGHT;
begin
  n := 0;
  for p : peer_t do
    n := n + table[p].weight;
  endfor;
  return n;
end;

function credits_total() : 0..PEERS*SLOTS;
var n : 0..PEERS*SLOTS;
begin
  n := 0;
  for p : peer_t do
    n := n + table[p].granted;
  endfor;
  return n;
end;

-- a register write is answered once its table update is done, and the port takes the next
-- access only after that
function register_busy() : boolean;
begin
  return (table_request.valid & (table_request.op = OP_WEIGHT | table_request.op = OP_RECLAIM))
       | (rmw.valid & (rmw.op = OP_WEIGHT | rmw.op = OP_RECLAIM));
end;

procedure clear_release(var r : release_rec);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_request(var r : request_rec);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_ref(var r : slot_ref);
begin
  undefine r;
  r.valid := false;
end;

procedure list_remove(s : slot_t);
var j : 0..SLOTS;
begin
  j := 0;
  for i : 0..SLOTS-1 do
    if i < list_count & list[i] != s then
      list[j] := list[i];
      j := j + 1;
    endif;
  endfor;
  for i : 0..SLOTS-1 do
    if i >= j then undefine list[i]; endif;
  endfor;
  list_count := j;
  listed[s] := false;
end;

procedure push_notice(evicted : boolean; s : slot_t);
begin
  assert notice_count < NOTICE_DEPTH "notice queue overflow";
  notice[notice_count].evicted := evicted;
  notice[notice_count].slot := s;
  notice[notice_count].peer := owner[s];
  notice[notice_count].serial := serial[s];
  notice_count := notice_count + 1;
end;

procedure matcher_takes_notice();
var n : notice_rec;
begin
  n := notice[0];
  for i : 0..NOTICE_DEPTH-2 do
    if i + 1 < notice_count then notice[i] := notice[i+1]; endif;
  endfor;
  notice_count := notice_count - 1;
  undefine notice[notice_count];

  if !n.evicted then
    if owed[n.slot] then error "arrival notice for a slot the matcher still holds"; endif;
    owed[n.slot] := true;
    owed_peer[n.slot] := n.peer;
    owed_serial[n.slot] := n.serial;
    known[n.slot] := true;
    known_serial[n.slot] := n.serial;
    known_evicted[n.slot] := false;
  else
    if !known[n.slot] | known_serial[n.slot] != n.serial then
      error "eviction notice before its arrival notice";
    endif;
    if known_evicted[n.slot] then error "second eviction notice of one message"; endif;
    known_evicted[n.slot] := true;
  endif;
end;

-- one update of the per-peer entry e by the operation in the read-modify-write stage
procedure table_update(e : entry_t; check : boolean; var updated : entry_t;
                       var wrote : boolean; var word : word_rec;
                       var next_free : count_t; var pass : boolean;
                       var next_sum : sum_t; var refused : boolean);
var grant : 0..MAX_WORD;
begin
  updated := e;
  wrote := false;
  pass := false;
  refused := false;
  next_free := free_credits;
  next_sum := weight_sum;
  undefine word;
  word.valid := false;
  switch rmw.op
    case OP_RELEASE:
      if rmw.legal then
        if check then
          assert e.outstanding > 0 "release of a peer with nothing outstanding";
        endif;
        if e.outstanding > 0 then
          updated.outstanding := e.outstanding - 1;
        endif;
        if e.granted <= 2 * e.weight then
          word.valid := true;
          word.peer := rmw.peer;
          word.count := 1;
        elsif e.granted > 0 & free_credits < SLOTS then
          updated.granted := e.granted - 1;
          next_free := free_credits + 1;
        endif;
        wrote := true;
      endif;
    case OP_ARRIVAL:
      if check then
        assert e.outstanding < e.granted | stale[rmw.peer] > 0 "credited message fails its check";
      endif;
      if e.outstanding < e.granted then
        updated.outstanding := e.outstanding + 1;
        pass := true;
      endif;
      wrote := true;
    case OP_GRANT:
      if e.granted < 2 * e.weight & free_credits > 0 then
        grant := min(min(MAX_WORD, free_credits), 2 * e.weight - e.granted);
        updated.granted := e.granted + grant;
        next_free := free_credits - grant;
        word.valid := true;
        word.peer := rmw.peer;
        word.count := grant;
        wrote := true;
      endif;
    case OP_WEIGHT:
      -- rmw.sum is weight_sum plus the new weight, registered at the read
      if WEIGHT_REFUSAL = 1 & rmw.sum > BUDGET + e.weight then
        if check then
          assert rmw.value > e.weight "lowered weight refused";
        endif;
        refused := true;
      else
        updated.weight := rmw.value;
        next_sum := (rmw.sum + SUM_RANGE - e.weight) % SUM_RANGE;
        wrote := true;
      endif;
    case OP_RECLAIM:
      if check then
        assert e.outstanding <= e.granted "reclaim of a peer holding more than its total";
      endif;
      updated.granted := e.outstanding;
      next_free := free_credits + e.granted - e.outstanding;
      wrote := true;
  endswitch;
end;

-- one core_clk edge

procedure clock(rel_take : boolean; rel_slot : slot_t; rel_peer : peer_t;
                send : boolean; send_peer : peer_t;
                evict_now : boolean;
                request : table_request_rec);
var
  s : slot_t;
  commit_write : boolean;
  commit_keep : boolean;
  commit_state : state_t;
  look_state : state_t;
  look_listed : boolean;
  effective : entry_t;
  updated : entry_t;
  wrote : boolean;
  word : word_rec;
  next_free : count_t;
  arrival_pass : boolean;
  true_updated : entry_t;
  true_wrote : boolean;
  true_word : word_rec;
  true_free : count_t;
  true_pass : boolean;
  next_sum : sum_t;
  true_sum : sum_t;
  refused : boolean;
  true_refused : boolean;
  after_reclaim : boolean;
  reclaimed : 0..SLOTS;
  macros_free : boolean;
  issue_release : boolean;
  issue_evict : boolean;
  alloc : boolean;
  alloc_slot : slot_t;
  notice_go : boolean;
  next_rmw : rmw_rec;
  next_r1 : request_rec;
  next_e1 : release_rec;
  next_e2 : release_rec;
  next_evict : slot_ref;
  forwarded_peer : peer_t;
  hold_ingress : boolean;
  candidate : peer_t;
begin
  -- commit of the request in R3, written at this edge
  commit_write := false;
  commit_keep := false;
  if r3.valid then
    commit_state := r3.seen;
    if !r3.evict then
      if r3.peer_ok & (r3.seen = HELD | r3.seen = EVICTED) then
        commit_write := true;
        commit_keep := r3.seen = HELD;
        commit_state := FREE;
      endif;
    else
      if r3.seen = HELD & r3.seen_listed then
        commit_write := true;
        commit_keep := true;
        commit_state := EVICTED;
      endif;
    endif;
  endif;

  -- a release is refused exactly when it is not the matcher's own
  if r3.valid & !r3.evict then
    cover "errant release meets a message of another peer"
      !r3.legal & r3.seen != FREE;
    cover "release frees an evicted slot"
      r3.legal & r3.seen = EVICTED;
    cover "release over the cap returns its credit to the free count"
      r3.legal & table[owner[r3.slot]].granted > 2 * table[owner[r3.slot]].weight;
    if r3.legal & !commit_write then error "legal release refused"; endif;
    if !r3.legal & commit_write then error "errant release frees a slot"; endif;
  endif;

  -- slot-state lookup of the request in R1, with the committing request forwarded
  if r1.valid then
    assert !r2.valid "two requests closer than two cycles";
    cover "release and eviction of one slot two cycles apart"
      r3.valid & r3.slot = r1.slot & r3.evict != r1.evict;
    cover "duplicate release two cycles behind its first"
      r3.valid & r3.slot = r1.slot & !r3.evict & !r1.evict;
    if COMMIT_FORWARD = 1 & r3.valid & commit_write & r3.slot = r1.slot then
      look_state := commit_state;
      look_listed := false;
    else
      look_state := state[r1.slot];
      look_listed := listed[r1.slot];
    endif;
  endif;

  -- per-peer read-modify-write with the same-word bypass, whose outcome must equal
  -- the outcome from the table's true contents. A read taken before the clear reached its
  -- word is left to the invariants.
  wrote := false;
  arrival_pass := false;
  refused := false;
  reclaimed := 0;
  next_free := free_credits;
  next_sum := weight_sum;
  undefine word;
  word.valid := false;
  if rmw.valid then
    after_reclaim := last_write.valid & last_write.peer = rmw.peer & last_write.reclaim;
    cover "release then arrival of one peer back to back"
      last_write.valid & last_write.peer = rmw.peer & rmw.op = OP_ARRIVAL;
    cover "arrival then release of one peer back to back"
      last_write.valid & last_write.peer = rmw.peer & rmw.op = OP_RELEASE;
    cover "grant right after another update of its peer"
      last_write.valid & last_write.peer = rmw.peer & rmw.op = OP_GRANT;
    cover "arrival right after a reclaim of its peer"
      after_reclaim & rmw.op = OP_ARRIVAL;
    cover "release right after a reclaim of its peer"
      after_reclaim & rmw.op = OP_RELEASE & rmw.legal;
    if CREDIT_BYPASS = 1 & last_write.valid & last_write.peer = rmw.peer
       & !(RECLAIM_BYPASS = 0 & last_write.reclaim) then
      effective := last_write.value;
    else
      effective := rmw.read;
    endif;
    table_update(table[rmw.peer], true, true_updated, true_wrote, true_word, true_free, true_pass,
                 true_sum, true_refused);
    table_update(effective, false, updated, wrote, word, next_free, arrival_pass,
                 next_sum, refused);
    if !rmw.before_clear & !(wrote = true_wrote & (wrote -> updated = true_updated)
         & word.valid = true_word.valid
         & (word.valid -> (word.peer = true_word.peer & word.count = true_word.count))
         & next_free = true_free & arrival_pass = true_pass
         & next_sum = true_sum & refused = true_refused) then
      if after_reclaim & (rmw.op = OP_RELEASE | rmw.op = OP_ARRIVAL) then
        error "release or arrival after a reclaim sees its result";
      endif;
      error "back-to-back updates of one peer see each other";
    endif;
    cover "weight write over the budget refused" refused;
    cover "late message of a reclaimed peer dropped"
      rmw.op = OP_ARRIVAL & !arrival_pass;
    if rmw.op = OP_RECLAIM then
      reclaimed := table[rmw.peer].granted - table[rmw.peer].outstanding;
      cover "reclaim of unspent credits" reclaimed > 0;
    endif;
  endif;

  -- macro port: beats 0 and 1 of a request are read at the edges that load R2 and R3
  macros_free := !r1.valid & !r2.valid;

  -- request scheduling: releases first, then an eviction grant, two cycles apart
  issue_release := !r1.valid & rel0.valid;
  issue_evict := !r1.valid & !rel0.valid & evict_request.valid;

  -- steering and the arrival notice
  alloc := false;
  for t : slot_t do
    if alloc_ok(t) then
      alloc := true;
      alloc_slot := t;
    endif;
  endfor;
  notice_go := writing.valid & write_beats = 0 & !desc_hold.valid;

  -- next request and top stages
  clear_request(next_r1);
  clear_release(next_e1);
  if issue_release then
    assert rel0.wait <= 1 "release waits more than one cycle for its pool";
    cover "release waits one cycle behind an eviction" rel0.wait = 1;
    next_r1.valid := true;
    next_r1.evict := false;
    next_r1.slot := rel0.slot;
    next_r1.legal := rel0.legal;
    if rel0.legal then next_r1.serial := rel0.serial; endif;
    next_e1 := rel0;
    next_e1.desc_peer := desc[rel0.slot];
  elsif issue_evict then
    next_r1.valid := true;
    next_r1.evict := true;
    next_r1.slot := evict_request.slot;
  endif;

  -- peer check in E1 to E2, against the descriptor or its waiting write
  clear_release(next_e2);
  if top_e1.valid then
    next_e2 := top_e1;
    forwarded_peer := top_e1.desc_peer;
    if DESC_FORWARD = 1 & desc_hold.valid & desc_hold.slot = top_e1.slot then
      forwarded_peer := desc_hold.peer;
    endif;
    next_e2.desc_peer := forwarded_peer;
    next_e2.peer_ok := forwarded_peer = top_e1.peer;
  endif;

  -- pool eviction request, registered
  clear_ref(next_evict);
  if evict_now & list_count > 0 & !evict_outstanding then
    next_evict.valid := true;
    next_evict.slot := list[0];
  endif;

  -- next table operation: release at E3, then arrival, then grant or register access.
  -- A table request that has waited a cycle holds ingress once.
  hold_ingress := table_request.valid & table_request.waited;
  undefine next_rmw;
  next_rmw.valid := false;
  if top_e2.valid then
    assert r2.valid & !r2.evict & r2.slot = top_e2.slot "verdict and release out of step";
    next_rmw.valid := true;
    next_rmw.op := OP_RELEASE;
    next_rmw.peer := top_e2.desc_peer;
    next_rmw.legal := top_e2.peer_ok & (r2.seen = HELD | r2.seen = EVICTED);
    next_rmw.read := table[top_e2.desc_peer];
  elsif phase = WAIT_CHECK & !(table_request.valid & hold_ingress) then
    next_rmw.valid := true;
    next_rmw.op := OP_ARRIVAL;
    next_rmw.peer := ingress_peer;
    next_rmw.read := table[ingress_peer];
  elsif table_request.valid then
    next_rmw.valid := true;
    next_rmw.op := table_request.op;
    next_rmw.peer := table_request.peer;
    if table_request.op = OP_WEIGHT then
      next_rmw.value := table_request.value;
      next_rmw.sum := (weight_sum + table_request.value) % SUM_RANGE;
    endif;
    next_rmw.read := table[table_request.peer];
  endif;
  if next_rmw.valid then
    next_rmw.before_clear := clear_left > 0 & next_rmw.peer >= PEERS - clear_left;
  endif;

  ---------------------------------------------------------------- the edge

  -- matcher
  if notice_count > 0 then
    matcher_takes_notice();
  endif;

  -- slot state written from R3
  if r3.valid then
    s := r3.slot;
    if !r3.evict then
      if commit_write then
        assert r3.serial = serial[s] "release frees a newer message";
        if commit_keep then
          assert !left[s] "message leaves egress twice";
          left[s] := true;
        else
          assert left[s] "evicted message never left egress";
        endif;
      endif;
    else
      if commit_keep then
        assert !left[s] "message both matched and evicted";
        assert noticed[s] "eviction before its arrival notice";
        left[s] := true;
      endif;
      evict_outstanding := false;
    endif;
    if commit_write then
      assert state[s] = r3.seen "commit writes over a state it did not see";
      state[s] := commit_state;
      if listed[s] then list_remove(s); endif;
      if commit_keep & r3.evict then push_notice(true, s); endif;
    endif;
  endif;

  -- candidate list
  if list_pool.valid then
    s := list_pool.slot;
    assert state[s] = HELD & !listed[s] "candidate is not a held message";
    listed[s] := true;
    list[list_count] := s;
    list_count := list_count + 1;
  endif;
  list_pool := list_top;
  clear_ref(list_top);

  -- macro writes and the arrival notice
  if write_beats > 0 & macros_free then
    write_beats := write_beats - 1;
  endif;
  if notice_go then
    s := writing.slot;
    push_notice(false, s);
    noticed[s] := true;
    list_top.valid := true;
    list_top.slot := s;
    clear_ref(writing);
  endif;

  -- descriptor port: a read takes it before a waiting write
  if !(issue_release | issue_evict) & desc_hold.valid then
    desc[desc_hold.slot] := desc_hold.peer;
    undefine desc_hold;
    desc_hold.valid := false;
  endif;

  -- steering: beat 0 reaches the pool and the descriptor write waits
  if alloc then
    state[alloc_slot] := HELD;
    owner[alloc_slot] := ingress_peer;
    serial[alloc_slot] := 1 - serial[alloc_slot];
    noticed[alloc_slot] := false;
    left[alloc_slot] := false;
    desc_hold.valid := true;
    desc_hold.slot := alloc_slot;
    desc_hold.peer := ingress_peer;
    write_beats := 2;
    writing.valid := true;
    writing.slot := alloc_slot;
    phase := IDLE;
    undefine ingress_peer;
  endif;

  -- credit unit
  for p : peer_t do
    available[p] := available[p] + word_for(p);
  endfor;
  credit_word := word;
  if wrote then
    table[rmw.peer] := updated;
    last_write.valid := true;
    last_write.reclaim := rmw.op = OP_RECLAIM;
    last_write.peer := rmw.peer;
    last_write.value := updated;
  else
    undefine last_write;
    last_write.valid := false;
  endif;
  free_credits := next_free;
  weight_sum := next_sum;
  if reclaimed > 0 then
    stale[rmw.peer] := stale[rmw.peer] + reclaimed;
  endif;
  if arrival_pass then
    assert phase = CHECKING "arrival check out of step";
    phase := STEERING;
  elsif rmw.valid & rmw.op = OP_ARRIVAL then
    stale[rmw.peer] := stale[rmw.peer] - 1;
    phase := IDLE;
    undefine ingress_peer;
  endif;
  if next_rmw.valid & next_rmw.op = OP_ARRIVAL then
    phase := CHECKING;
  endif;
  if next_rmw.valid & (next_rmw.op = OP_GRANT | next_rmw.op = OP_WEIGHT | next_rmw.op = OP_RECLAIM) then
    undefine table_request;
    table_request.valid := false;
  endif;

  -- The clear writes one word an edge. Without REGISTERS_AFTER_CLEAR an update can meet it,
  -- and then takes the write port and the clear waits a cycle.
  if clear_left > 0 & !wrote then
    table[PEERS - clear_left].granted := 0;
    table[PEERS - clear_left].outstanding := 0;
    table[PEERS - clear_left].weight := 0;
    clear_left := clear_left - 1;
    if clear_left = 0 then
      extra_left := 0;
    endif;
  endif;

  rmw := next_rmw;
  if table_request.valid then
    table_request.waited := true;
  endif;
  if request.valid then
    table_request := request;
    table_request.waited := false;
  elsif !table_request.valid & next_free > 0 & clear_left = 0 then
    for i : 0..PEERS-1 do
      candidate := (grant_pointer + i) % PEERS;
      if !table_request.valid
         & table[candidate].granted < 2 * table[candidate].weight then
        table_request.valid := true;
        table_request.op := OP_GRANT;
        table_request.peer := candidate;
        table_request.waited := false;
        grant_pointer := (candidate + 1) % PEERS;
      endif;
    endfor;
  endif;

  -- pool request pipeline
  r3 := r2;
  if r2.valid & !r2.evict then
    r3.peer_ok := top_e2.peer_ok;
  endif;
  r2 := r1;
  if r1.valid then
    r2.seen := look_state;
    r2.seen_listed := look_listed;
  endif;
  r1 := next_r1;
  if issue_evict then
    evict_outstanding := true;
  endif;
  evict_request := next_evict;

  -- top release stages
  top_e2 := next_e2;
  top_e1 := next_e1;
  if issue_release then
    clear_release(rel0);
  elsif rel0.valid then
    rel0.wait := rel0.wait + 1;
  endif;
  if rel_take then
    rel0.valid := true;
    rel0.slot := rel_slot;
    rel0.peer := rel_peer;
    rel0.wait := 0;
    rel0.legal := owed[rel_slot] & owed_peer[rel_slot] = rel_peer;
    if rel0.legal then
      rel0.serial := owed_serial[rel_slot];
      owed[rel_slot] := false;
    else
      extra_left := 0;
    endif;
  endif;

  -- ingress
  if send then
    available[send_peer] := available[send_peer] - 1;
    phase := WAIT_CHECK;
    ingress_peer := send_peer;
  endif;
end;

-- inputs of one cycle

function owed_to(s : slot_t; p : peer_t) : boolean;
begin
  return owed[s] & owed_peer[s] = p;
end;

function release_ok(s : slot_t; p : peer_t) : boolean;
begin
  if rel0.valid then return false; endif;
  if owed_to(s, p) then return true; endif;
  return extra_left > 0 & !holds(s, p) & !(alloc_ok(s) & ingress_peer = p);
end;

-- register_in is 0 for none, then a weight write of each peer and value, then a RECLAIM of
-- each peer
function register_ok(n : 0..PEERS*(MAX_WEIGHT+2)) : boolean;
begin
  if n = 0 then return true; endif;
  if table_request.valid | register_busy() | extra_left = 0 then return false; endif;
  if REGISTERS_AFTER_CLEAR = 1 & clear_left > 0 then return false; endif;
  if n <= PEERS*(MAX_WEIGHT+1) then
    return table[(n - 1) / (MAX_WEIGHT+1)].weight != (n - 1) % (MAX_WEIGHT+1);
  endif;
  return true;
end;

ruleset release_in : 0..SLOTS*PEERS; send_in : 0..PEERS; evict_now : boolean;
        register_in : 0..PEERS*(MAX_WEIGHT+2) do
  rule "core_clk edge"
    (send_in = 0 | (phase = IDLE & available[send_in - 1] > 0))
    & (!evict_now | (list_count > 0 & !evict_outstanding))
    & register_ok(register_in)
    & (release_in = 0 | (clear_left = 0 & release_ok((release_in - 1) / PEERS, (release_in - 1) % PEERS)))
    & (register_in = 0 | release_in = 0 | owed_to((release_in - 1) / PEERS, (release_in - 1) % PEERS))
  ==>
  var request : table_request_rec; rs : slot_t; rp : peer_t; sp : peer_t;
  begin
    undefine request;
    request.valid := false;
    if register_in > 0 then
      request.valid := true;
      if register_in <= PEERS*(MAX_WEIGHT+1) then
        request.op := OP_WEIGHT;
        request.peer := (register_in - 1) / (MAX_WEIGHT+1);
        request.value := (register_in - 1) % (MAX_WEIGHT+1);
      else
        request.op := OP_RECLAIM;
        request.peer := register_in - 1 - PEERS*(MAX_WEIGHT+1);
      endif;
      extra_left := 0;
    endif;
    undefine rs;
    undefine rp;
    if release_in > 0 then
      rs := (release_in - 1) / PEERS;
      rp := (release_in - 1) % PEERS;
    endif;
    undefine sp;
    if send_in > 0 then sp := send_in - 1; endif;
    clock(release_in > 0, rs, rp, send_in > 0, sp, evict_now, request);
  end;
endruleset;

-- pipeline, pool, matcher and senders as a core reset leaves them
procedure reset_all();
begin
  clear_release(rel0);
  clear_release(top_e1);
  clear_release(top_e2);
  for s : slot_t do
    desc[s] := 0;
    state[s] := FREE;
    listed[s] := false;
    owed[s] := false;
    undefine owed_peer[s];
    undefine owed_serial[s];
    known[s] := false;
    undefine known_serial[s];
    known_evicted[s] := false;
    undefine owner[s];
    serial[s] := 0;
    noticed[s] := false;
    left[s] := false;
  endfor;
  undefine desc_hold;
  desc_hold.valid := false;
  clear_request(r1);
  clear_request(r2);
  clear_request(r3);
  undefine list;
  list_count := 0;
  evict_outstanding := false;
  clear_ref(evict_request);
  write_beats := 0;
  clear_ref(list_top);
  clear_ref(list_pool);
  phase := IDLE;
  undefine ingress_peer;
  clear_ref(writing);
  undefine notice;
  notice_count := 0;
  for p : peer_t do
    table[p].granted := 0;
    table[p].outstanding := 0;
    table[p].weight := 0;
    available[p] := 0;
    stale[p] := 0;
  endfor;
  clear_left := 0;
  weight_sum := 0;
  free_credits := SLOTS;
  undefine rmw;
  rmw.valid := false;
  undefine last_write;
  last_write.valid := false;
  undefine credit_word;
  credit_word.valid := false;
  undefine table_request;
  table_request.valid := false;
  grant_pointer := 0;
  extra_left := 0;
end;

-- Peer 1 was lowered to 0 while its sender held a credit, and peer 0 was given the whole
-- budget. Peer 0 gets its credits from the free count and from peer 1's release.
startstate "after weight writes"
begin
  reset_all();
  table[0].weight := 1;
  table[1].weight := 0;
  table[1].granted := 1;
  available[1] := 1;
  free_credits := SLOTS - 1;
  weight_sum := 1;
  extra_left := 1;
end;

-- The table keeps the words of the last epoch until its clear reaches them. Traffic after the
-- clear is that of the other start state once software has written weights, so these start
-- states offer register writes only while the clear runs.
ruleset stale_granted0 : count_t; stale_granted1 : count_t;
        stale_weight0 : weight_t; stale_weight1 : weight_t do
startstate "during the table clear after a core reset"
begin
  reset_all();
  table[0].weight := stale_weight0;
  table[1].weight := stale_weight1;
  table[0].granted := stale_granted0;
  table[1].granted := stale_granted1;
  clear_left := PEERS;
  extra_left := 1;
end;
endruleset;

-- properties, of the table once its clear is done

invariant "totals and free credits add up to the slots"
  clear_left = 0 -> credits_total() + free_credits = SLOTS;

invariant "no peer has more outstanding than granted"
  clear_left = 0 -> forall p : peer_t do table[p].outstanding <= table[p].granted endforall;

invariant "weight_sum equals the sum of the weights"
  clear_left = 0 -> weight_sum = weights_total();

invariant "the caps fit in the slots"
  clear_left = 0 -> 2 * weights_total() <= SLOTS;

invariant "outstanding counts the messages in slots and in steering"
  clear_left = 0 ->
  forall p : peer_t do
    table[p].outstanding = messages_of(p) + (phase = STEERING & ingress_peer = p ? 1 : 0)
  endforall;

-- a sender keeps the credits that a RECLAIM took from it as stale ones until it spends them
invariant "unspent credits agree between block and sender"
  clear_left = 0 ->
  forall p : peer_t do
    table[p].granted - table[p].outstanding + stale[p]
      = available[p] + word_for(p)
        + ((phase = WAIT_CHECK | phase = CHECKING) & ingress_peer = p ? 1 : 0)
  endforall;

invariant "a credited message always finds a free slot"
  phase = STEERING -> exists s : slot_t do state[s] = FREE endexists;

invariant "only noticed, held messages are candidates"
  forall s : slot_t do listed[s] -> (state[s] = HELD & noticed[s]) endforall;

liveness "every message can leave and every slot can be freed"
  phase = IDLE & !rel0.valid & !top_e1.valid & !top_e2.valid
  & !r1.valid & !r2.valid & !r3.valid & notice_count = 0 & !writing.valid
  & forall s : slot_t do state[s] = FREE & !owed[s] endforall;
