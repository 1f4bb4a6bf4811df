-- ======================================================================
-- vlsq_issue_pipe.m    Dispatch compare, dependence rows and issue
-- ======================================================================

-- ----------------------------------------------------------------------
-- Sizes and variants
-- ----------------------------------------------------------------------

const
  STORES  : 2;
  LOADS   : 2;
  ENTRIES : STORES + LOADS;
  SPACE   : 4;
  ROW     : 2;
  SHAPES  : 4;

  -- Each switch brings back one rule that the models showed to fail.
  SATURATED_MATCH   : false;
  MASK_COMPARE_ONLY : false;
  NO_RETIRE_MASK    : false;
  FORWARD_NO_HOLD   : false;
  FORWARD_RETIRING  : false;
  EARLY_NO_BYPASS   : false;

type
  EntryId : 0..ENTRIES-1;
  Rank    : 0..ENTRIES-1;
  Byte    : 0..SPACE-1;
  Wide    : 0..2*SPACE-1;
  Group   : 1..2;
  Kind    : enum { LOAD, STORE, GATHER, SCATTER };
  Event   : enum { NOTHING, BEAT, ACK, RESPONSES, FORWARD_READ, OUTPUT };
  Choice  : 0..2*SHAPES+2;

  Access : record
    kind  : Kind;
    base  : Byte;
    group : Group;
  end;

  Bits : array [EntryId] of boolean;

  Row : record
    access   : Access;
    rank     : Rank;
    dep      : Bits;
    match    : Bits;
    data     : boolean;
    drained  : boolean;
    acked    : boolean;
    forwards : 0..LOADS;
    issued   : boolean;
    back     : boolean;
    released : boolean;
    forward  : boolean;
    read     : boolean;
    source   : EntryId;
  end;

  Stage : record
    busy   : boolean;
    id     : EntryId;
    rank   : Rank;
    access : Access;
    dep    : Bits;
    match  : Bits;
    issued : boolean;
  end;

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  valid   : array [EntryId] of boolean;
  row     : array [EntryId] of Row;
  compare : Stage;
  write   : Stage;

-- ----------------------------------------------------------------------
-- Interval arithmetic
-- ----------------------------------------------------------------------

function unit_stride(a : Access) : boolean;
begin
  return a.kind = LOAD | a.kind = STORE;
end;

-- true end address with the extra bit
function last(a : Access) : Wide;
begin
  return a.base + a.group * ROW - 1;
end;

-- An interval that leaves the space is stored as the whole space.
function low(a : Access) : Byte;
begin
  if !unit_stride(a) | last(a) >= SPACE then
    return 0;
  endif;
  return a.base;
end;

function high(a : Access) : Byte;
begin
  if !unit_stride(a) | last(a) >= SPACE then
    return SPACE - 1;
  endif;
  return last(a);
end;

function overlap(a : Access; b : Access) : boolean;
begin
  return low(a) <= high(b) & low(b) <= high(a);
end;

function exact(store : Access; load : Access) : boolean;
begin
  if store.kind != STORE | load.kind != LOAD | store.base != load.base then
    return false;
  endif;
  if SATURATED_MATCH then
    return low(store) = low(load) & high(store) = high(load);
  endif;
  return last(store) = last(load);
end;

-- ----------------------------------------------------------------------
-- Reference bytes, wrapping at the top of the space
-- ----------------------------------------------------------------------

function touches(a : Access; b : Byte) : boolean;
begin
  if !unit_stride(a) then
    return true;
  endif;
  return exists k : 0..2*ROW-1 do
    k < a.group * ROW & (a.base + k) % SPACE = b
  endexists;
end;

function share(a : Access; b : Access) : boolean;
begin
  return exists x : Byte do touches(a, x) & touches(b, x) endexists;
end;

-- Every byte of the load sits at the same place in the store's rows.
function holds_bytes(store : Access; load : Access) : boolean;
begin
  return store.base = load.base & load.group <= store.group;
end;

-- ----------------------------------------------------------------------
-- Entry classes and per-cycle conditions
-- ----------------------------------------------------------------------

function is_store(e : EntryId) : boolean;
begin
  return e < STORES;
end;

function older(a : EntryId; b : EntryId) : boolean;
begin
  return valid[a] & valid[b] & row[a].rank < row[b].rank;
end;

function allocated(e : EntryId) : boolean;
begin
  return valid[e] | (compare.busy & compare.id = e) | (write.busy & write.id = e);
end;

-- Stores retire in dispatch order.
function retiring(e : EntryId) : boolean;
begin
  return is_store(e) & valid[e] & row[e].acked &
         (FORWARD_NO_HOLD | row[e].forwards = 0) &
         !(exists s : EntryId do is_store(s) & older(s, e) endexists);
end;

function releasing(e : EntryId) : boolean;
begin
  return !is_store(e) & valid[e] & row[e].back & !row[e].released;
end;

-- Entries whose hit is dropped in this cycle
function masked(e : EntryId) : boolean;
begin
  if NO_RETIRE_MASK then
    return false;
  endif;
  return retiring(e) | releasing(e);
end;

function any_dep(e : EntryId) : boolean;
begin
  return exists d : EntryId do row[e].dep[d] endexists;
end;

function youngest_dep(e : EntryId) : EntryId;
var found : EntryId; any : boolean;
begin
  any := false;
  found := e;
  for d : EntryId do
    if row[e].dep[d] then
      if !any | row[d].rank > row[found].rank then
        found := d;
        any := true;
      endif;
    endif;
  endfor;
  return found;
end;

function can_issue(e : EntryId) : boolean;
begin
  if is_store(e) | !valid[e] | row[e].issued then
    return false;
  endif;
  if row[e].access.kind = GATHER then
    return forall s : EntryId do
      (is_store(s) & older(s, e)) -> row[s].drained
    endforall;
  endif;
  return !any_dep(e);
end;

function can_forward(e : EntryId) : boolean;
var s : EntryId;
begin
  if is_store(e) | !valid[e] | row[e].issued | row[e].access.kind != LOAD |
     !any_dep(e) then
    return false;
  endif;
  s := youngest_dep(e);

  -- A store that retires in this cycle cannot take a forward, because its
  -- rows are free in the next one. The load issues once the bit clears.
  return row[e].match[s] & row[s].data & (FORWARD_RETIRING | !retiring(s));
end;

-- Stores drain in order, so only the oldest undrained store is a candidate.
function can_drain(e : EntryId) : boolean;
begin
  if !is_store(e) | !valid[e] | row[e].drained | !row[e].data | any_dep(e) then
    return false;
  endif;
  return forall s : EntryId do
    (is_store(s) & older(s, e)) -> row[s].drained
  endforall;
end;

function count_allocated() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : EntryId do
    if allocated(e) then n := n + 1; endif;
  endfor;
  return n;
end;

-- Unit-stride shapes: two disjoint rows, a row that wraps at the top of
-- the space, and a group of two from the same base.
function decode(c : Choice) : Access;
var a : Access; shape : 0..SHAPES-1;
begin
  a.base := 0;
  a.group := 1;
  if c = 2 * SHAPES + 1 then
    a.kind := GATHER;
  elsif c = 2 * SHAPES + 2 then
    a.kind := SCATTER;
  else
    a.kind := (c <= SHAPES) ? LOAD : STORE;
    shape := (c - 1) % SHAPES;
    switch shape
    case 0: a.base := 0;
    case 1: a.base := 2;
    case 2: a.base := SPACE - 1;
    case 3: a.base := SPACE - 1; a.group := 2;
    endswitch;
  endif;
  return a;
end;

function kind_is_store(k : Kind) : boolean;
begin
  return k = STORE | k = SCATTER;
end;

function free_entry(k : Kind) : EntryId;
begin
  for e : EntryId do
    if !allocated(e) & is_store(e) = kind_is_store(k) then
      return e;
    endif;
  endfor;
  return 0;
end;

function has_free_entry(c : Choice) : boolean;
var a : Access;
begin
  a := decode(c);
  return exists e : EntryId do
    !allocated(e) & is_store(e) = kind_is_store(a.kind)
  endexists;
end;

-- ----------------------------------------------------------------------
-- Reference checks at issue and drain
-- ----------------------------------------------------------------------

procedure check_issue(e : EntryId);
begin
  if row[e].access.kind = LOAD then
    for s : EntryId do
      if is_store(s) & older(s, e) & !row[s].acked &
         share(row[s].access, row[e].access) then
        error "load issued past an older store to its bytes";
      endif;
    endfor;
  endif;
end;

procedure check_forward(e : EntryId; s : EntryId);
begin
  if !is_store(s) | !older(s, e) | !holds_bytes(row[s].access, row[e].access) then
    error "load forwarded bytes that its store never wrote";
  endif;
  for t : EntryId do
    if is_store(t) & older(s, t) & older(t, e) &
       share(row[t].access, row[e].access) then
      error "load forwarded past a younger store to its bytes";
    endif;
  endfor;
end;

procedure check_drain(e : EntryId);
begin
  for d : EntryId do
    if older(d, e) & !is_store(d) & !row[d].back &
       share(row[d].access, row[e].access) then
      error "store drained before an older load to its bytes had its data";
    endif;
    if older(d, e) & is_store(d) & !row[d].acked &
       row[e].access.kind = STORE & share(row[d].access, row[e].access) then
      error "store drained before an older store to its bytes was acknowledged";
    endif;
  endfor;
end;

-- The load in the compare stage is older than every entry allocated after
-- it, and its row is not written yet.
procedure check_early_issue(a : Access; rank : Rank);
begin
  if a.kind = LOAD then
    for s : EntryId do
      if is_store(s) & valid[s] & row[s].rank < rank & !row[s].acked &
         share(row[s].access, a) then
        error "load issued past an older store to its bytes";
      endif;
    endfor;
    if write.busy & is_store(write.id) & share(write.access, a) then
      error "load issued past an older store to its bytes";
    endif;
  endif;
end;

-- ----------------------------------------------------------------------
-- Dispatch compare
-- ----------------------------------------------------------------------

-- Hit of the access in the compare stage on an older entry
function hit(a : Access; older_access : Access; older_id : EntryId) : boolean;
begin
  if a.kind = LOAD then
    return is_store(older_id) & overlap(older_access, a);
  elsif a.kind = GATHER then
    return false;
  elsif a.kind = SCATTER then
    return !is_store(older_id);
  else
    return older_access.kind = GATHER | overlap(older_access, a);
  endif;
end;

procedure run_compare(var next : Stage);
begin
  next := compare;
  for d : EntryId do
    next.dep[d] := false;
    next.match[d] := false;
    if valid[d] & !masked(d) & !(!is_store(d) & row[d].released) then
      next.dep[d] := hit(compare.access, row[d].access, d);
      next.match[d] := exact(row[d].access, compare.access);
    endif;
  endfor;

  -- bypass of the entry allocated in the cycle before
  if write.busy then
    next.dep[write.id] := hit(compare.access, write.access, write.id);
    next.match[write.id] := exact(write.access, compare.access);
  endif;
  next.issued := false;
end;

-- A load with no store hit, or a gather whose older stores have all
-- drained, may issue from the compare stage, a cycle ahead of its row.
function early_ready(next : Stage) : boolean;
begin
  if compare.access.kind = LOAD then
    return !exists d : EntryId do
      next.dep[d] & !(EARLY_NO_BYPASS & write.busy & d = write.id)
    endexists;
  elsif compare.access.kind = GATHER then
    return !(write.busy & is_store(write.id)) &
           forall s : EntryId do
             (is_store(s) & valid[s] & row[s].rank < compare.rank) -> row[s].drained
           endforall;
  endif;
  return false;
end;

-- ----------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------

procedure free(e : EntryId);
var r : Rank;
begin
  r := row[e].rank;
  valid[e] := false;
  undefine row[e];
  for f : EntryId do
    if valid[f] & row[f].rank > r then
      row[f].rank := row[f].rank - 1;
    endif;
  endfor;
  if compare.busy & compare.rank > r then
    compare.rank := compare.rank - 1;
  endif;
  if write.busy & write.rank > r then
    write.rank := write.rank - 1;
  endif;
end;

procedure clock(c : Choice; ev : Event; x : EntryId);
var
  next_write : Stage;
  retire_now : Bits;
  release_now : Bits;
  issue_id : EntryId; issue_any : boolean; forward_now : boolean;
  drain_id : EntryId; drain_any : boolean;
  a : Access; new_id : EntryId;
begin
  -- conditions of this cycle
  if c != 0 then
    a := decode(c);
    new_id := free_entry(a.kind);
  endif;
  for e : EntryId do
    retire_now[e] := retiring(e);
    release_now[e] := releasing(e);
  endfor;

  -- issue select, oldest first
  issue_any := false;
  forward_now := false;
  issue_id := 0;
  for e : EntryId do
    if can_issue(e) | can_forward(e) then
      if !issue_any | row[e].rank < row[issue_id].rank then
        issue_id := e;
        issue_any := true;
      endif;
    endif;
  endfor;
  if issue_any then
    forward_now := !can_issue(issue_id);
  endif;

  -- drain select
  drain_any := false;
  drain_id := 0;
  for e : EntryId do
    if can_drain(e) then
      drain_id := e;
      drain_any := true;
    endif;
  endfor;

  -- compare stage, which issues its load when the select has none
  next_write.busy := false;
  if compare.busy then
    run_compare(next_write);
    if !issue_any & early_ready(next_write) then
      check_early_issue(compare.access, compare.rank);
      next_write.issued := true;
    endif;
  else
    undefine next_write;
    next_write.busy := false;
  endif;

  -- reference checks
  if issue_any then
    if forward_now then
      check_forward(issue_id, youngest_dep(issue_id));
    else
      check_issue(issue_id);
    endif;
  endif;
  if drain_any then
    check_drain(drain_id);
  endif;

  -- external event
  switch ev
  case BEAT:
    row[x].data := true;
  case ACK:
    row[x].acked := true;
  case RESPONSES:
    row[x].back := true;
  case FORWARD_READ:
    if !older(row[x].source, x) | !is_store(row[x].source) then
      error "forward read of SDB rows that no longer hold its store";
    endif;
    row[x].read := true;
    row[row[x].source].forwards := row[row[x].source].forwards - 1;
  else
  endswitch;

  -- issue and drain
  if issue_any then
    row[issue_id].issued := true;
    if forward_now then
      row[issue_id].forward := true;
      row[issue_id].read := false;
      row[issue_id].source := youngest_dep(issue_id);
      row[issue_id].back := true;
      row[youngest_dep(issue_id)].forwards := row[youngest_dep(issue_id)].forwards + 1;
    endif;
  endif;
  if drain_any then
    row[drain_id].drained := true;
  endif;

  -- retirement clears columns
  for e : EntryId do
    if retire_now[e] | release_now[e] then
      for f : EntryId do
        if valid[f] then
          row[f].dep[e] := false;
          row[f].match[e] := false;
        endif;
      endfor;
    endif;
    if release_now[e] then
      row[e].released := true;
    endif;
  endfor;

  -- row write
  if write.busy then
    valid[write.id] := true;
    undefine row[write.id];
    row[write.id].access := write.access;
    row[write.id].rank := write.rank;
    row[write.id].dep := write.dep;
    row[write.id].match := write.match;
    if !(MASK_COMPARE_ONLY | NO_RETIRE_MASK) then
      for e : EntryId do
        if retire_now[e] | release_now[e] then
          row[write.id].dep[e] := false;
          row[write.id].match[e] := false;
        endif;
      endfor;
    endif;
    if kind_is_store(write.access.kind) then
      row[write.id].data := false;
      row[write.id].drained := false;
      row[write.id].acked := false;
      row[write.id].forwards := 0;
    else
      row[write.id].issued := write.issued;
      row[write.id].back := false;
      row[write.id].released := false;
      row[write.id].forward := false;
    endif;
  endif;

  -- pipeline advance
  write := next_write;
  undefine compare;
  compare.busy := false;

  -- freed entries are reusable from the next cycle
  for e : EntryId do
    if retire_now[e] then
      free(e);
    endif;
  endfor;
  if ev = OUTPUT then
    free(x);
  endif;

  if c != 0 then
    compare.rank := count_allocated();
    compare.busy := true;
    compare.id := new_id;
    compare.access := a;
    undefine compare.dep;
    undefine compare.match;
  endif;
end;

-- ----------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------

startstate "reset"
begin
  for e : EntryId do
    valid[e] := false;
    undefine row[e];
  endfor;
  undefine compare;
  compare.busy := false;
  undefine write;
  write.busy := false;
end;

-- ----------------------------------------------------------------------
-- Cycle with its inputs
-- ----------------------------------------------------------------------

function event_ok(ev : Event; x : EntryId) : boolean;
begin
  switch ev
  case NOTHING:
    return x = 0;
  case BEAT:
    return is_store(x) & valid[x] & !row[x].data &
           forall s : EntryId do
             (is_store(s) & older(s, x)) -> row[s].data
           endforall;
  case ACK:
    return is_store(x) & valid[x] & row[x].drained & !row[x].acked;
  case RESPONSES:
    return !is_store(x) & valid[x] & row[x].issued & !row[x].back;
  case FORWARD_READ:
    return !is_store(x) & valid[x] & row[x].issued & row[x].forward &
           !row[x].read;
  case OUTPUT:
    return !is_store(x) & valid[x] & row[x].released &
           (!row[x].forward | row[x].read);
  endswitch;
  return false;
end;

ruleset c : Choice; ev : Event; x : EntryId do
  rule "cycle"
    event_ok(ev, x) &
    (c = 0 | has_free_entry(c))
  ==>
  begin
    clock(c, ev, x);
  endrule;
endruleset;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "every dependence bit names a live older entry"
  forall e : EntryId do
    forall d : EntryId do
      (valid[e] & row[e].dep[d]) -> older(d, e)
    endforall
  endforall;

invariant "bits in the write stage name live entries"
  write.busy ->
    forall d : EntryId do write.dep[d] -> valid[d] endforall;

invariant "a pending forward holds its store"
  forall e : EntryId do
    (valid[e] & !is_store(e) & row[e].access.kind = LOAD & row[e].issued &
     row[e].forward & !row[e].read) ->
      older(row[e].source, e)
  endforall;
