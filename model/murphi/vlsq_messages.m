-- ======================================================================
-- vlsq_messages.m    Ordering messages between top, slices and TCM
-- ======================================================================

-- ----------------------------------------------------------------------
-- Sizes and variants
-- ----------------------------------------------------------------------

const
  STORES       : 2;
  LOADS        : 2;
  ENTRIES      : STORES + LOADS;
  PORTS        : 2;
  ADDRS        : 2;
  ISSUE_DEPTH  : 2;
  OUTPUT_DEPTH : 2;

  -- Each switch brings back one rule that the models showed to fail.
  OLD_BIST_START   : false;
  FORWARD_NO_HOLD  : false;
  GATHER_EARLY     : false;
  FORWARD_IN_ISSUE : false;

type
  EntryId : 0..ENTRIES-1;
  Port    : 0..PORTS-1;
  Addr    : scalarset(ADDRS);
  Value   : 0..1;
  Rank    : 0..ENTRIES-1;

  Kind    : enum { LOAD, STORE, GATHER, SCATTER };
  Command : enum { CMD_LOAD, CMD_GATHER, CMD_DRAIN, CMD_SCATTER, CMD_FORWARD };
  Bist    : enum { BIST_OFF, BIST_BEATS, BIST_IDLE };

  Entry : record
    kind     : Kind;
    rank     : Rank;
    target   : array [Port] of Addr;
    value    : Value;
    expect   : array [Port] of Value;
    result   : array [Port] of Value;
    beats    : 0..2;
    issued   : boolean;
    sent     : array [Port] of boolean;
    done     : array [Port] of boolean;
    released : boolean;
    forward  : boolean;
    source   : EntryId;
    forwards : 0..LOADS;
  end;

  Slot : record
    id   : EntryId;
    cmd  : Command;
  end;

  Queue : record
    count : 0..ISSUE_DEPTH;
    slot  : array [0..ISSUE_DEPTH-1] of Slot;
  end;

  OutQueue : record
    count : 0..OUTPUT_DEPTH;
    slot  : array [0..OUTPUT_DEPTH-1] of EntryId;
  end;

  Request : record
    busy     : boolean;
    write    : boolean;
    id       : EntryId;
    addr     : Addr;
    value    : Value;
  end;

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  valid   : array [EntryId] of boolean;
  entry   : array [EntryId] of Entry;
  issue   : array [Port] of Queue;
  output  : array [Port] of OutQueue;
  tcm     : array [Port] of Request;
  memory  : array [Addr] of Value;
  program : array [Addr] of Value;
  bist    : Bist;

-- ----------------------------------------------------------------------
-- Entry classes and intervals
-- ----------------------------------------------------------------------

function is_store(i : EntryId) : boolean;
begin
  return i < STORES;
end;

function is_write(i : EntryId) : boolean;
begin
  return valid[i] & (entry[i].kind = STORE | entry[i].kind = SCATTER);
end;

function is_read(i : EntryId) : boolean;
begin
  return valid[i] & (entry[i].kind = LOAD | entry[i].kind = GATHER);
end;

function older(i : EntryId; j : EntryId) : boolean;
begin
  return valid[i] & valid[j] & entry[i].rank < entry[j].rank;
end;

-- A gather covers every address for younger stores, and a scatter its
-- whole index range, which is every address at this size. With two
-- addresses an interval holds exactly the addresses of its elements.
function covers(i : EntryId; a : Addr) : boolean;
begin
  if entry[i].kind = GATHER | entry[i].kind = SCATTER then
    return true;
  endif;
  return exists p : Port do entry[i].target[p] = a endexists;
end;

function overlap(i : EntryId; j : EntryId) : boolean;
begin
  return exists a : Addr do covers(i, a) & covers(j, a) endexists;
end;

function all_sent(i : EntryId) : boolean;
begin
  return forall p : Port do entry[i].sent[p] endforall;
end;

function all_done(i : EntryId) : boolean;
begin
  return forall p : Port do entry[i].done[p] endforall;
end;

function count_valid() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for i : EntryId do
    if valid[i] then n := n + 1; endif;
  endfor;
  return n;
end;

-- Element check in slice p against the older live stores of its copy
function element_hit(i : EntryId; p : Port) : boolean;
begin
  return exists s : EntryId do
    is_write(s) & older(s, i) & covers(s, entry[i].target[p])
  endexists;
end;

-- Youngest older live store overlapping entry i, or i itself if none
function youngest_blocker(i : EntryId) : EntryId;
var found : EntryId;
begin
  found := i;
  for s : EntryId do
    if is_write(s) & older(s, i) & overlap(s, i) then
      if found = i then
        found := s;
      elsif entry[s].rank > entry[found].rank then
        found := s;
      endif;
    endif;
  endfor;
  return found;
end;

-- Identical bytes in every slice, from a plain store with its data in
function exact_match(s : EntryId; i : EntryId) : boolean;
begin
  return entry[s].kind = STORE & entry[i].kind = LOAD & entry[s].beats = 0 &
         forall p : Port do entry[s].target[p] = entry[i].target[p] endforall;
end;

function idle() : boolean;
begin
  return (forall i : EntryId do !valid[i] endforall) &
         (forall p : Port do
            issue[p].count = 0 & output[p].count = 0 & !tcm[p].busy
          endforall);
end;

-- ----------------------------------------------------------------------
-- Queues between top and slices
-- ----------------------------------------------------------------------

function issue_space() : boolean;
begin
  return forall p : Port do issue[p].count < ISSUE_DEPTH endforall;
end;

function output_space() : boolean;
begin
  if FORWARD_IN_ISSUE then
    return issue_space();
  endif;
  return forall p : Port do output[p].count < OUTPUT_DEPTH endforall;
end;

procedure send_issue(i : EntryId; c : Command);
begin
  for p : Port do
    issue[p].slot[issue[p].count].id := i;
    issue[p].slot[issue[p].count].cmd := c;
    issue[p].count := issue[p].count + 1;
  endfor;
end;

procedure send_forward(i : EntryId);
begin
  if FORWARD_IN_ISSUE then
    send_issue(i, CMD_FORWARD);
  else
    for p : Port do
      output[p].slot[output[p].count] := i;
      output[p].count := output[p].count + 1;
    endfor;
  endif;
end;

-- A gather or scatter element that hits is held in the check stage,
-- and so is every command behind it.
function slice_can_move(p : Port) : boolean;
var i : EntryId; c : Command;
begin
  i := issue[p].slot[0].id;
  c := issue[p].slot[0].cmd;
  if !valid[i] then
    error "slice command for a free entry";
  endif;
  if c = CMD_FORWARD then
    return true;
  endif;
  if (c = CMD_GATHER | c = CMD_SCATTER) & element_hit(i, p) then
    return false;
  endif;
  return !tcm[p].busy;
end;

procedure pop_issue(p : Port);
begin
  for k := 1 to ISSUE_DEPTH - 1 do
    if k < issue[p].count then
      issue[p].slot[k - 1] := issue[p].slot[k];
    endif;
  endfor;
  issue[p].count := issue[p].count - 1;
  undefine issue[p].slot[issue[p].count];
end;

procedure pop_output(p : Port);
begin
  for k := 1 to OUTPUT_DEPTH - 1 do
    if k < output[p].count then
      output[p].slot[k - 1] := output[p].slot[k];
    endif;
  endfor;
  output[p].count := output[p].count - 1;
  undefine output[p].slot[output[p].count];
end;

procedure free_entry(i : EntryId);
var r : Rank;
begin
  r := entry[i].rank;
  valid[i] := false;
  undefine entry[i];
  for j : EntryId do
    if valid[j] & entry[j].rank > r then
      entry[j].rank := entry[j].rank - 1;
    endif;
  endfor;
end;

-- The SDB row of a forward source is read in slice p
procedure read_forward(i : EntryId; p : Port);
var s : EntryId;
begin
  s := entry[i].source;
  if !is_write(s) | entry[s].beats != 0 then
    error "forward read of an SDB row that holds no store data";
  endif;
  entry[i].result[p] := entry[s].value;
  entry[i].done[p] := true;
  if all_done(i) then
    entry[s].forwards := entry[s].forwards - 1;
  endif;
end;

-- ----------------------------------------------------------------------
-- Dispatch helpers
-- ----------------------------------------------------------------------

function store_kind(kind : Kind) : boolean;
begin
  return kind = STORE | kind = SCATTER;
end;

function free_entry_exists(kind : Kind) : boolean;
begin
  return exists j : EntryId do
    !valid[j] & is_store(j) = store_kind(kind)
  endexists;
end;

function first_free(kind : Kind) : EntryId;
begin
  for j : EntryId do
    if !valid[j] & is_store(j) = store_kind(kind) then
      return j;
    endif;
  endfor;
  error "no free entry";
end;

-- ----------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------

startstate "reset"
begin
  for i : EntryId do
    valid[i] := false;
    undefine entry[i];
  endfor;
  for p : Port do
    issue[p].count := 0;
    undefine issue[p].slot;
    output[p].count := 0;
    undefine output[p].slot;
    tcm[p].busy := false;
    undefine tcm[p].write;
    undefine tcm[p].id;
    undefine tcm[p].addr;
    undefine tcm[p].value;
  endfor;
  for a : Addr do
    memory[a] := 0;
    program[a] := 0;
  endfor;
  bist := BIST_OFF;
end;

-- ----------------------------------------------------------------------
-- Dispatch port
-- ----------------------------------------------------------------------

-- Every slice holds one element of each access.
ruleset kind : Kind; first : Addr; second : Addr; v : Value do
  rule "dispatch"
    bist = BIST_OFF & free_entry_exists(kind) &
    (v = 0 | kind = STORE | kind = SCATTER)
  ==>
  var i : EntryId;
  begin
    i := first_free(kind);
    undefine entry[i];
    entry[i].kind := kind;
    entry[i].rank := count_valid();
    entry[i].issued := false;
    entry[i].forward := false;
    entry[i].released := false;
    entry[i].target[0] := first;
    entry[i].target[1] := second;
    for p : Port do
      entry[i].sent[p] := false;
      entry[i].done[p] := false;
    endfor;
    valid[i] := true;

    -- reference order
    if kind = STORE | kind = SCATTER then
      entry[i].value := v;
      entry[i].forwards := 0;
      entry[i].beats := (kind = STORE) ? 1 : 2;
      for p : Port do
        program[entry[i].target[p]] := v;
      endfor;
    else
      entry[i].beats := (kind = GATHER) ? 1 : 0;
      for p : Port do
        entry[i].expect[p] := program[entry[i].target[p]];
      endfor;
    endif;
  endrule;
endruleset;

-- ----------------------------------------------------------------------
-- Store-data port
-- ----------------------------------------------------------------------

-- Index and data beats arrive in dispatch order
rule "store data beat"
  (bist = BIST_OFF | bist = BIST_BEATS) &
  exists i : EntryId do valid[i] & entry[i].beats > 0 endexists
==>
var first : EntryId; found : boolean;
begin
  found := false;
  for i : EntryId do
    if valid[i] & entry[i].beats > 0 then
      if !found then
        first := i;
        found := true;
      elsif entry[i].rank < entry[first].rank then
        first := i;
      endif;
    endif;
  endfor;
  entry[first].beats := entry[first].beats - 1;
end;

-- ----------------------------------------------------------------------
-- Order tracker issue
-- ----------------------------------------------------------------------

ruleset i : EntryId do
  rule "issue load"
    is_read(i) & entry[i].kind = LOAD & !entry[i].issued &
    youngest_blocker(i) = i & issue_space()
  ==>
  begin
    entry[i].issued := true;
    send_issue(i, CMD_LOAD);
  endrule;

  rule "issue forward"
    is_read(i) & entry[i].kind = LOAD & !entry[i].issued &
    youngest_blocker(i) != i & exact_match(youngest_blocker(i), i) &
    output_space()
  ==>
  var s : EntryId;
  begin
    s := youngest_blocker(i);
    entry[i].issued := true;
    entry[i].forward := true;
    entry[i].source := s;
    entry[i].released := true;
    entry[s].forwards := entry[s].forwards + 1;
    send_forward(i);
  endrule;

  -- A gather waits until every older store has sent all its requests.
  rule "issue gather"
    is_read(i) & entry[i].kind = GATHER & !entry[i].issued &
    entry[i].beats = 0 & issue_space() &
    (GATHER_EARLY |
     forall s : EntryId do
       (is_write(s) & older(s, i)) -> (entry[s].issued & all_sent(s))
     endforall)
  ==>
  begin
    entry[i].issued := true;
    send_issue(i, CMD_GATHER);
  endrule;

  -- Stores drain in order, after older overlapping loads have their
  -- responses and older overlapping plain stores have retired.
  rule "issue drain"
    is_write(i) & !entry[i].issued & entry[i].beats = 0 & issue_space() &
    (forall j : EntryId do
       older(j, i) ->
         ((is_write(j) -> entry[j].issued) &
          (is_read(j) & overlap(j, i) -> entry[j].released) &
          (is_write(j) & entry[i].kind = STORE -> !overlap(j, i)))
     endforall)
  ==>
  begin
    entry[i].issued := true;
    send_issue(i, (entry[i].kind = STORE) ? CMD_DRAIN : CMD_SCATTER);
  endrule;
endruleset;

-- ----------------------------------------------------------------------
-- Slices
-- ----------------------------------------------------------------------

ruleset p : Port do
  rule "slice command"
    issue[p].count > 0 & slice_can_move(p)
  ==>
  var i : EntryId; c : Command;
  begin
    i := issue[p].slot[0].id;
    c := issue[p].slot[0].cmd;

    if c = CMD_FORWARD then
      read_forward(i, p);
    else
      tcm[p].busy := true;
      tcm[p].id := i;
      tcm[p].addr := entry[i].target[p];
      tcm[p].write := (c = CMD_DRAIN | c = CMD_SCATTER);
      if tcm[p].write then
        tcm[p].value := entry[i].value;
      else
        undefine tcm[p].value;
      endif;
      entry[i].sent[p] := true;
    endif;
    pop_issue(p);
  endrule;

  rule "slice forward read"
    output[p].count > 0
  ==>
  var i : EntryId;
  begin
    i := output[p].slot[0];
    if !is_read(i) | !entry[i].forward | entry[i].done[p] then
      error "forward command for an entry that does not expect it";
    endif;
    read_forward(i, p);
    pop_output(p);
  endrule;

-- ----------------------------------------------------------------------
-- TCM crossbar, reordering between ports
-- The access and its response are one step because the tracker never
-- acts between them.
-- ----------------------------------------------------------------------

  rule "tcm access and response"
    tcm[p].busy
  ==>
  var i : EntryId;
  begin
    i := tcm[p].id;
    if !valid[i] | !entry[i].sent[p] | entry[i].done[p] |
       tcm[p].write != is_write(i) then
      error "TCM response for an entry that does not expect it";
    endif;
    if tcm[p].write then
      memory[tcm[p].addr] := tcm[p].value;
    else
      entry[i].result[p] := memory[tcm[p].addr];
    endif;
    entry[i].done[p] := true;
    tcm[p].busy := false;
    undefine tcm[p].write;
    undefine tcm[p].id;
    undefine tcm[p].addr;
    undefine tcm[p].value;
  endrule;
endruleset;

-- ----------------------------------------------------------------------
-- Retirement
-- ----------------------------------------------------------------------

ruleset i : EntryId do
  rule "load data out"
    is_read(i) & entry[i].issued & all_done(i)
  ==>
  begin
    for p : Port do
      if entry[i].result[p] != entry[i].expect[p] then
        error "load returned a value other than the youngest older store's";
      endif;
    endfor;
    free_entry(i);
  endrule;

  -- Stores retire in dispatch order. A store with a forward still to be
  -- read keeps its SDB rows.
  rule "store retire"
    is_write(i) & entry[i].issued & all_done(i) &
    (FORWARD_NO_HOLD | entry[i].forwards = 0) &
    !(exists s : EntryId do is_write(s) & older(s, i) endexists)
  ==>
  begin
    free_entry(i);
  endrule;
endruleset;

-- ----------------------------------------------------------------------
-- BIST start
-- ----------------------------------------------------------------------

rule "bist start"
  bist = BIST_OFF
==>
begin
  bist := OLD_BIST_START ? BIST_IDLE : BIST_BEATS;
endrule;

rule "bist beats complete"
  bist = BIST_BEATS &
  forall i : EntryId do valid[i] -> entry[i].beats = 0 endforall
==>
begin
  bist := BIST_IDLE;
endrule;

-- The test itself runs with the block idle and leaves it idle.
rule "bist run"
  bist = BIST_IDLE & idle()
==>
begin
  bist := BIST_OFF;
endrule;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "memory holds the last store in program order when idle"
  (forall i : EntryId do !valid[i] endforall) ->
  (forall a : Addr do memory[a] = program[a] endforall);

invariant "forward source is a live store"
  forall i : EntryId do
    (is_read(i) & entry[i].forward & !all_done(i)) ->
      (is_write(entry[i].source) & entry[i].source < STORES)
  endforall;

invariant "stores send their requests in order"
  forall i : EntryId do
    forall j : EntryId do
      (is_write(i) & is_write(j) & older(i, j)) ->
        forall p : Port do entry[j].sent[p] -> entry[i].sent[p] endforall
    endforall
  endforall;
