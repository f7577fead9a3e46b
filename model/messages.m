-- Zither-EBA slots, notices, releases and credits at the level of messages

const
  SLOTS : 2;
  PEERS : 2;
  LIST_ENTRIES : 1;
  RELEASE_DEPTH : 2;
  NOTICE_DEPTH : 6;
  MAX_WEIGHT : 1;
  MAX_WORD : 15;

  -- 1 as designed, 0 for the variant that shows why
  CREDIT_BEFORE_STEERING : 1;
  EVICT_NEEDS_LISTED : 1;

type
  slot_t : 0..SLOTS-1;
  peer_t : 0..PEERS-1;
  serial_t : 0..1;
  count_t : 0..SLOTS;
  weight_t : 0..MAX_WEIGHT;
  state_t : enum { FREE, HELD, EVICTED };

  slot_rec : record
    state : state_t;
    peer : peer_t;
    data : serial_t;
    listed : boolean;
    checked : boolean;
    paid : boolean;
    left : boolean;
  end;

  notice_rec : record
    evicted : boolean;
    slot : slot_t;
    peer : peer_t;
    data : serial_t;
  end;

  release_rec : record
    slot : slot_t;
    peer : peer_t;
    legal : boolean;
    data : serial_t;
  end;

var
  -- pool
  slot : array [slot_t] of slot_rec;
  list : array [0..LIST_ENTRIES-1] of slot_t;
  list_count : 0..LIST_ENTRIES;
  write_queue : array [0..SLOTS-1] of slot_t;
  write_count : 0..SLOTS;
  evict_pending : boolean;
  evict_slot : slot_t;

  -- credit unit
  granted : array [peer_t] of count_t;
  outstanding : array [peer_t] of count_t;
  weight : array [peer_t] of weight_t;
  free_credits : count_t;

  -- senders and the credit words on their way
  in_flight : array [peer_t] of count_t;
  available : array [peer_t] of count_t;

  -- notices to the matcher, releases from it
  notice : array [0..NOTICE_DEPTH-1] of notice_rec;
  notice_count : 0..NOTICE_DEPTH;
  release : array [0..RELEASE_DEPTH-1] of release_rec;
  release_count : 0..RELEASE_DEPTH;

  -- matcher
  owed : array [slot_t] of boolean;
  known : array [slot_t] of boolean;
  known_peer : array [slot_t] of peer_t;
  known_data : array [slot_t] of serial_t;
  known_evicted : array [slot_t] of boolean;
  errant_left : 0..1;
  undefined_case : boolean;

-- helpers

function cap(p : peer_t) : 0..2*MAX_WEIGHT;
begin
  return 2 * weight[p];
end;

function any_free() : boolean;
begin
  return exists s : slot_t do slot[s].state = FREE endexists;
end;

function in_list(s : slot_t) : boolean;
begin
  return exists i : 0..LIST_ENTRIES-1 do i < list_count & list[i] = s endexists;
end;

function min(a : 0..MAX_WORD; b : 0..MAX_WORD) : 0..MAX_WORD;
begin
  if a < b then return a; else return b; endif;
end;

-- A slot is not given to a message of peer p while an errant release of that slot by p
-- is on its way, because that outcome is left undefined.
function errant_pending(s : slot_t; p : peer_t) : boolean;
begin
  return exists i : 0..RELEASE_DEPTH-1 do
    i < release_count & !release[i].legal & release[i].slot = s & release[i].peer = p
  endexists;
end;

function messages_of(p : peer_t; checked : boolean) : count_t;
var n : count_t;
begin
  n := 0;
  for s : slot_t do
    if slot[s].state != FREE & slot[s].checked = checked & slot[s].peer = p then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function unchecked_paid(p : peer_t) : count_t;
var n : count_t;
begin
  n := 0;
  for s : slot_t do
    if slot[s].state != FREE & !slot[s].checked & slot[s].paid & slot[s].peer = p then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure list_remove(s : slot_t);
var j : 0..LIST_ENTRIES;
begin
  j := 0;
  for i : 0..LIST_ENTRIES-1 do
    if i < list_count & list[i] != s then
      list[j] := list[i];
      j := j + 1;
    endif;
  endfor;
  for i : 0..LIST_ENTRIES-1 do
    if i >= j then undefine list[i]; endif;
  endfor;
  list_count := j;
  slot[s].listed := false;
end;

procedure push_notice(evicted : boolean; s : slot_t);
begin
  assert notice_count < NOTICE_DEPTH "notice queue overflow";
  notice[notice_count].evicted := evicted;
  notice[notice_count].slot := s;
  notice[notice_count].peer := slot[s].peer;
  notice[notice_count].data := slot[s].data;
  notice_count := notice_count + 1;
end;

procedure pop_notice();
begin
  for i : 0..NOTICE_DEPTH-2 do
    if i + 1 < notice_count then notice[i] := notice[i+1]; endif;
  endfor;
  notice_count := notice_count - 1;
  undefine notice[notice_count];
end;

procedure pop_write();
begin
  for i : 0..SLOTS-2 do
    if i + 1 < write_count then write_queue[i] := write_queue[i+1]; endif;
  endfor;
  write_count := write_count - 1;
  undefine write_queue[write_count];
end;

procedure push_release(s : slot_t; p : peer_t; legal : boolean; data : serial_t);
begin
  release[release_count].slot := s;
  release[release_count].peer := p;
  release[release_count].legal := legal;
  release[release_count].data := data;
  release_count := release_count + 1;
end;

procedure pop_release();
begin
  for i : 0..RELEASE_DEPTH-2 do
    if i + 1 < release_count then release[i] := release[i+1]; endif;
  endfor;
  release_count := release_count - 1;
  undefine release[release_count];
end;

-- a slot taken by steering, with a new serial standing for its payload
procedure take_slot(s : slot_t; p : peer_t; checked : boolean; paid : boolean);
begin
  assert slot[s].state = FREE "steering took a slot that is not free";
  slot[s].state := HELD;
  slot[s].peer := p;
  slot[s].data := 1 - slot[s].data;
  slot[s].listed := false;
  slot[s].checked := checked;
  slot[s].paid := paid;
  slot[s].left := false;
end;

procedure free_slot(s : slot_t);
begin
  if slot[s].listed then list_remove(s); endif;
  slot[s].state := FREE;
  slot[s].listed := false;
  slot[s].checked := false;
  slot[s].paid := false;
end;

procedure return_credit(p : peer_t);
begin
  assert outstanding[p] > 0 "release of a peer with nothing outstanding";
  outstanding[p] := outstanding[p] - 1;
  if granted[p] <= cap(p) then
    in_flight[p] := in_flight[p] + 1;
  else
    cover "credit reclaimed after a lowered weight" true;
    granted[p] := granted[p] - 1;
    free_credits := free_credits + 1;
  endif;
end;

-- ingress

ruleset p : peer_t; s : slot_t do
  rule "credited message arrives"
    CREDIT_BEFORE_STEERING = 1 & available[p] > 0 & !errant_pending(s, p)
    & (slot[s].state = FREE | !any_free())
  ==>
  begin
    available[p] := available[p] - 1;
    assert outstanding[p] < granted[p] "credited message fails its check";
    outstanding[p] := outstanding[p] + 1;
    assert slot[s].state = FREE "credited message finds no free slot";
    take_slot(s, p, true, true);
    write_queue[write_count] := s;
    write_count := write_count + 1;
  end;

  -- the plan's order: steer first, check the credit later
  rule "message arrives and is steered before its check"
    CREDIT_BEFORE_STEERING = 0 & !errant_pending(s, p)
    & (slot[s].state = FREE | !any_free())
    & (available[p] > 0 | in_flight[p] = 0)
  ==>
  var paid : boolean;
  begin
    paid := available[p] > 0;
    if paid then
      available[p] := available[p] - 1;
      assert slot[s].state = FREE "credited message finds no free slot";
    endif;
    if slot[s].state = FREE then
      take_slot(s, p, false, paid);
      write_queue[write_count] := s;
      write_count := write_count + 1;
    endif;
  end;
endruleset;

ruleset p : peer_t do
  rule "message without credit arrives"
    CREDIT_BEFORE_STEERING = 1 & available[p] = 0 & in_flight[p] = 0
  ==>
  begin
    assert !(outstanding[p] < granted[p]) "message without credit passes its check";
  end;
endruleset;

rule "credit check after steering"
  CREDIT_BEFORE_STEERING = 0 & write_count > 0 & !slot[write_queue[0]].checked
==>
var s : slot_t; p : peer_t;
begin
  s := write_queue[0];
  p := slot[s].peer;
  if outstanding[p] < granted[p] then
    outstanding[p] := outstanding[p] + 1;
    slot[s].checked := true;
    -- a grant overtook a message sent without credit: it spends that grant
    if !slot[s].paid then
      if available[p] > 0 then
        available[p] := available[p] - 1;
      else
        in_flight[p] := in_flight[p] - 1;
      endif;
      slot[s].paid := true;
    endif;
  else
    free_slot(s);
    pop_write();
  endif;
end;

-- both beats and the descriptor are written: notice and candidate together
rule "message written, arrival notice queued"
  write_count > 0 & slot[write_queue[0]].checked
==>
var s : slot_t;
begin
  s := write_queue[0];
  pop_write();
  push_notice(false, s);
  slot[s].listed := true;
  if list_count < LIST_ENTRIES then
    list[list_count] := s;
    list_count := list_count + 1;
  endif;
end;

ruleset s : slot_t do
  rule "unlisted candidate joins the ordered list"
    slot[s].listed & !in_list(s) & list_count < LIST_ENTRIES
  ==>
  begin
    cover "unlisted candidate joins the list" true;
    list[list_count] := s;
    list_count := list_count + 1;
  end;
endruleset;

-- eviction: the grant names the oldest candidate, the pool commits later

rule "eviction granted"
  !evict_pending & list_count > 0
==>
begin
  evict_pending := true;
  evict_slot := list[0];
end;

rule "eviction reaches the pool"
  evict_pending
==>
var s : slot_t; take : boolean;
begin
  s := evict_slot;
  switch slot[s].state
    case HELD:
      if EVICT_NEEDS_LISTED = 1 then
        take := slot[s].listed;
      else
        take := true;
      endif;
    case FREE, EVICTED:
      take := false;
  endswitch;
  cover "eviction cancelled by an earlier release" !take & slot[s].state = FREE;
  cover "eviction finds the slot given to a new message" !take & slot[s].state = HELD;
  if take then
    assert slot[s].listed "eviction takes a message before its arrival notice";
    assert !slot[s].left "message leaves egress twice";
    slot[s].left := true;
    if slot[s].listed then list_remove(s); endif;
    slot[s].state := EVICTED;
    push_notice(true, s);
  endif;
  evict_pending := false;
  undefine evict_slot;
end;

-- releases, in the order the matcher sent them

rule "release reaches the pool"
  release_count > 0
==>
var r : release_rec; s : slot_t;
begin
  r := release[0];
  s := r.slot;
  switch slot[s].state
    case FREE:
      if r.legal then error "legal release finds its slot free"; endif;
      cover "release of a free slot refused" true;
    case HELD, EVICTED:
      if r.peer != slot[s].peer then
        if r.legal then error "legal release fails its peer check"; endif;
        cover "release with another peer refused" true;
      elsif !r.legal then
        undefined_case := true;
      else
        assert r.data = slot[s].data "release meets a newer message in its slot";
        assert slot[s].checked "release of a message whose credit is unchecked";
        if slot[s].state = HELD then
          assert !slot[s].left "message leaves egress twice";
          slot[s].left := true;
        else
          assert slot[s].left "evicted message never left egress";
          cover "release frees an evicted slot" true;
        endif;
        free_slot(s);
        return_credit(r.peer);
      endif;
  endswitch;
  pop_release();
end;

-- matcher

rule "matcher takes a notice"
  notice_count > 0
==>
var n : notice_rec; s : slot_t;
begin
  n := notice[0];
  s := n.slot;
  if !n.evicted then
    if owed[s] then error "arrival notice for a slot the matcher still holds"; endif;
    owed[s] := true;
    known[s] := true;
    known_peer[s] := n.peer;
    known_data[s] := n.data;
    known_evicted[s] := false;
  else
    if !known[s] then error "eviction notice before any arrival notice"; endif;
    if known_data[s] != n.data then error "eviction notice before its arrival notice"; endif;
    if known_evicted[s] then error "second eviction notice of one message"; endif;
    assert known_peer[s] = n.peer "eviction notice names another peer";
    known_evicted[s] := true;
  endif;
  pop_notice();
end;

ruleset s : slot_t do
  rule "matcher releases a message"
    owed[s] & release_count < RELEASE_DEPTH
  ==>
  begin
    push_release(s, known_peer[s], true, known_data[s]);
    owed[s] := false;
  end;
endruleset;

-- a duplicate release, a release of a free slot or one with the wrong peer
ruleset s : slot_t; p : peer_t do
  rule "matcher sends an errant release"
    errant_left > 0 & release_count < RELEASE_DEPTH
    & !(slot[s].state != FREE & slot[s].peer = p)
  ==>
  begin
    push_release(s, p, false, 0);
    errant_left := errant_left - 1;
  end;
endruleset;

-- credit words and grants

ruleset p : peer_t do
  rule "credit word reaches the sender"
    in_flight[p] > 0
  ==>
  begin
    available[p] := available[p] + in_flight[p];
    in_flight[p] := 0;
  end;

  rule "grant engine issues credits"
    granted[p] < cap(p) & free_credits > 0
  ==>
  var n : 0..MAX_WORD;
  begin
    n := min(min(MAX_WORD, free_credits), cap(p) - granted[p]);
    granted[p] := granted[p] + n;
    free_credits := free_credits - n;
    in_flight[p] := in_flight[p] + n;
  end;
endruleset;

ruleset p : peer_t; w : weight_t do
  rule "software writes a weight"
    weight[p] != w
  ==>
  begin
    weight[p] := w;
  end;
endruleset;

startstate "after core reset"
begin
  for s : slot_t do
    slot[s].state := FREE;
    slot[s].data := 0;
    slot[s].listed := false;
    slot[s].checked := false;
    slot[s].paid := false;
    slot[s].left := false;
    undefine slot[s].peer;
    owed[s] := false;
    known[s] := false;
    undefine known_peer[s];
    undefine known_data[s];
    known_evicted[s] := false;
  endfor;
  undefine list;
  list_count := 0;
  undefine write_queue;
  write_count := 0;
  evict_pending := false;
  undefine evict_slot;
  for p : peer_t do
    granted[p] := 0;
    outstanding[p] := 0;
    weight[p] := 0;
    in_flight[p] := 0;
    available[p] := 0;
  endfor;
  free_credits := SLOTS;
  undefine notice;
  notice_count := 0;
  undefine release;
  release_count := 0;
  errant_left := 1;
  undefined_case := false;
end;

-- properties

invariant "no errant release meets a newer message of its own peer"
  !undefined_case;

invariant "totals and free credits add up to the slots"
  granted[0] + granted[1] + free_credits = SLOTS;

invariant "outstanding counts the checked messages in slots"
  forall p : peer_t do
    outstanding[p] = messages_of(p, true)
  endforall;

invariant "unspent credits agree between block and sender"
  forall p : peer_t do
    granted[p] - outstanding[p] = available[p] + in_flight[p] + unchecked_paid(p)
  endforall;

invariant "only noticed messages are eviction candidates"
  forall s : slot_t do
    (in_list(s) -> slot[s].listed) & (slot[s].listed -> slot[s].state = HELD)
  endforall;

liveness "every message can leave and every slot can be freed"
  notice_count = 0 & release_count = 0 & write_count = 0 & !evict_pending
  & forall s : slot_t do slot[s].state = FREE & !owed[s] endforall;
