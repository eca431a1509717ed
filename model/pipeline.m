-- Smiltene-TLB lookup pipeline S1 to S7, one rule firing per clock edge

const
  PORTS: 2;
  DEPTH: 2;
  ENTRIES: 2;
  PORT_LIMIT: (3 * ENTRIES) / 4;
  SETS: 2;
  PAGE_SET: 0;

  -- Readings that the design rejects. Setting one to true gives the
  -- counterexample recorded in the models document.
  REOPEN_AT_ISSUE: false;
  REOPEN_AT_ACK: false;
  PARK_MISSES_RETIRE_WAKE: false;
  FILLS_BACK_TO_BACK: false;
  FILL_FETCHES_AGAIN: false;

type
  Port: scalarset(PORTS);
  SlotIndex: 0..DEPTH-1;
  Count: 0..DEPTH;
  EntryId: scalarset(ENTRIES);
  Way: scalarset(2);
  Page: scalarset(2);
  Set: 0..SETS-1;
  Stage: 1..7;

  SlotState: enum {EMPTY, NEW, INPIPE, WAITING, PARKED, REPLAY, OWNING, DONE};
  EntryState: enum {UNUSED, WALKING, WALKED, FILLING, FETCHING, FETCHED, GPC_FILLING};
  OpKind: enum {BUBBLE, LOOKUP, FILL, GPC_FILL, TLB_PURGE, GPC_PURGE};
  PurgeKind: enum {TLB_ALL, TLB_BY_VA, GRANULE};
  EngineState: enum {ENGINE_IDLE, DRAIN, ISSUE, WAIT_RETIRE, RELEASE};
  ChangeTarget: enum {MAPPING, DESCRIPTOR};
  ChangeState: enum {UNCHANGED, COVER_SENT, COVER_ACKED};

  -- reorder queue slot, oldest at index 0
  Slot: record
    state: SlotState;
    page: Page;
    entry: EntryId;
    doomed: boolean;
    marked: boolean;
  end;

  Queue: record
    slot: array[SlotIndex] of Slot;
    count: Count;
  end;

  Entry: record
    state: EntryState;
    port: Port;
    slot: SlotIndex;
    page: Page;
    stale: boolean;
    tdoomed: boolean;
    ddoomed: boolean;
  end;

  Op: record
    kind: OpKind;
    port: Port;
    slot: SlotIndex;
    entry: EntryId;
    set: Set;
    way: Way;
    hit: boolean;
    tdoomed: boolean;
    gpc_hit: boolean;
    ddoomed: boolean;
    purged: array[Way] of boolean;
  end;

  TlbWay: record
    valid: boolean;
    page: Page;
    doomed: boolean;
  end;

  TlbSet: record
    way: array[Way] of TlbWay;
    lru: Way;
  end;

  -- both pages share one descriptor, held in GPC set 0
  GpcWay: record
    valid: boolean;
    doomed: boolean;
  end;

var
  roq: array[Port] of Queue;
  entry: array[EntryId] of Entry;
  stage: array[Stage] of Op;
  round_robin: Port;
  tlb: array[Set] of TlbSet;
  gpc: array[Way] of GpcWay;

  engine: EngineState;
  purge_kind: PurgeKind;
  purge_page: Page;
  next_set: Set;

  -- traffic stops for good once quiet is set
  quiet: boolean;

  -- the one page or descriptor change, followed by its purge
  change: ChangeState;
  change_target: ChangeTarget;
  change_page: Page;

  -- inputs of one clock edge
  answered: EntryId;
  fill_pick: EntryId;

-- Common functions

function other(w: Way): Way;
var result: Way;
begin
  for v: Way do
    if v != w then
      result := v;
    endif;
  end;
  return result;
end;

function other_port(p: Port): Port;
var result: Port;
begin
  for q: Port do
    if q != p then
      result := q;
    endif;
  end;
  return result;
end;

procedure make_bubble(var op: Op);
begin
  undefine op;
  op.kind := BUBBLE;
end;

procedure free_entry(e: EntryId);
begin
  undefine entry[e];
  entry[e].state := UNUSED;
end;

function fill_ready(e: EntryId): boolean;
begin
  return entry[e].state = WALKED | entry[e].state = FETCHED;
end;

function is_fetch(e: EntryId): boolean;
begin
  return entry[e].state = FETCHING | entry[e].state = FETCHED | entry[e].state = GPC_FILLING;
end;

function admission_open(): boolean;
begin
  switch engine
  case ENGINE_IDLE:
    return true;
  case RELEASE:
    return !REOPEN_AT_ACK;
  case WAIT_RETIRE:
    return REOPEN_AT_ISSUE;
  else
    return false;
  endswitch;
end;

function first_slot(p: Port; state: SlotState): Count;
begin
  for i: SlotIndex do
    if i < roq[p].count & roq[p].slot[i].state = state then
      return i;
    endif;
  end;
  return DEPTH;
end;

function owned(p: Port): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: EntryId do
    if entry[e].state != UNUSED & entry[e].port = p then
      count := count + 1;
    endif;
  end;
  return count;
end;

function free_entries(): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: EntryId do
    if entry[e].state = UNUSED then
      count := count + 1;
    endif;
  end;
  return count;
end;

function pipeline_empty(): boolean;
begin
  return forall i: Stage do stage[i].kind = BUBBLE end;
end;

-- Victim for the next fill, chosen a cycle before its write from the
-- valid and PLRU flops
function victim(): Way;
begin
  for w: Way do
    if !tlb[PAGE_SET].way[w].valid then
      return w;
    endif;
  end;
  return tlb[PAGE_SET].lru;
end;

-- Fills are at least three cycles apart, so that each victim is chosen
-- after the previous fill's valid and PLRU writes have landed.
function fill_allowed(): boolean;
begin
  return FILLS_BACK_TO_BACK
       | !(exists i: Stage do i <= 2 & (stage[i].kind = FILL | stage[i].kind = GPC_FILL) end);
end;

-- Ghost marking of every copy of the old page or descriptor

procedure doom_copies();
begin
  for s: Set do
    for w: Way do
      alias t: tlb[s].way[w] do
        if t.valid & change_target = MAPPING then
          if t.page = change_page then
            t.doomed := true;
          endif;
        endif;
      endalias;
    end;
  end;
  for w: Way do
    if gpc[w].valid & change_target = DESCRIPTOR then
      gpc[w].doomed := true;
    endif;
  end;

  for e: EntryId do
    alias en: entry[e] do
      if en.state != UNUSED & change_target = MAPPING then
        if en.page = change_page then
          en.tdoomed := true;
        endif;
      endif;
      if is_fetch(e) & change_target = DESCRIPTOR then
        en.ddoomed := true;
      endif;
    endalias;
  end;

  for i: Stage do
    alias op: stage[i] do
      if op.kind = LOOKUP & change_target = MAPPING & !isundefined(op.hit) then
        if op.hit & roq[op.port].slot[op.slot].page = change_page then
          op.tdoomed := true;
        endif;
      endif;
      if (op.kind = LOOKUP | op.kind = FILL) & change_target = DESCRIPTOR
         & !isundefined(op.gpc_hit) then
        if op.gpc_hit then
          op.ddoomed := true;
        endif;
      endif;
    endalias;
  end;

  for p: Port do
    for i: SlotIndex do
      alias s: roq[p].slot[i] do
        if s.state = DONE then
          if change_target = DESCRIPTOR then
            s.doomed := true;
          elsif s.page = change_page then
            s.doomed := true;
          endif;
        endif;
      endalias;
    end;
  end;
end;

-- At the acknowledge only a stale entry may still hold a copy of the old
-- contents, and its answer will be dropped. The copies are checked and
-- then forgotten, which keeps the state space small.
procedure forget_change();
begin
  for s: Set do
    for w: Way do
      alias t: tlb[s].way[w] do
        if t.valid then
          if t.doomed then
            error "purged translation still cached at the acknowledge";
          endif;
        endif;
      endalias;
    end;
  end;
  for w: Way do
    if gpc[w].valid then
      if gpc[w].doomed then
        error "purged descriptor still cached at the acknowledge";
      endif;
    endif;
  end;

  for e: EntryId do
    alias en: entry[e] do
      if en.state != UNUSED then
        if !en.stale & (en.tdoomed | (is_fetch(e) & en.ddoomed)) then
          error "entry that is not stale holds a purged answer at the acknowledge";
        endif;
        en.tdoomed := false;
        if is_fetch(e) then
          en.ddoomed := false;
        endif;
      endif;
    endalias;
  end;

  for i: Stage do
    alias op: stage[i] do
      if op.kind = LOOKUP & !isundefined(op.hit) then
        if op.hit then
          if op.tdoomed then
            error "lookup in flight used a purged translation at the acknowledge";
          endif;
        endif;
      endif;
      if (op.kind = LOOKUP | op.kind = FILL) & !isundefined(op.gpc_hit) then
        if op.gpc_hit then
          if op.ddoomed then
            error "op in flight used a purged descriptor at the acknowledge";
          endif;
        endif;
      endif;
    endalias;
  end;

  for p: Port do
    for i: SlotIndex do
      alias s: roq[p].slot[i] do
        if s.state = DONE then
          if s.doomed then
            error "response that used purged state is still held at the acknowledge";
          endif;
        endif;
      endalias;
    end;
  end;

  undefine change_target;
  undefine change_page;
end;

-- Reorder queue

procedure respond(p: Port; i: SlotIndex; doomed: boolean);
begin
  roq[p].slot[i].state := DONE;
  undefine roq[p].slot[i].entry;
  roq[p].slot[i].doomed := doomed;
  roq[p].slot[i].marked := false;
end;

procedure replay(p: Port; i: SlotIndex);
begin
  roq[p].slot[i].state := REPLAY;
  undefine roq[p].slot[i].entry;
end;

-- Arbiter: purge, then fill, then replay, then new lookups, with
-- replays and lookups round-robin between the ports

procedure grant_lookup(var g: Op; state: SlotState);
var
  i: Count;
  p: Port;
begin
  p := round_robin;
  i := first_slot(p, state);
  if i = DEPTH then
    p := other_port(round_robin);
    i := first_slot(p, state);
  endif;
  if i != DEPTH then
    g.kind := LOOKUP;
    g.port := p;
    g.slot := i;
    roq[p].slot[i].state := INPIPE;
    round_robin := other_port(p);
  endif;
end;

procedure arbitrate(var g: Op);
begin
  make_bubble(g);

  if engine = ISSUE then
    if purge_kind = GRANULE then
      g.kind := GPC_PURGE;
    else
      g.kind := TLB_PURGE;
      g.set := next_set;
    endif;
    return;
  endif;

  if !admission_open() then
    return;
  endif;

  if isundefined(fill_pick) then
    for e: EntryId do
      if fill_ready(e) then
        fill_pick := e;
      endif;
    end;
  endif;
  if !isundefined(fill_pick) & fill_allowed() then
    g.entry := fill_pick;
    if entry[fill_pick].state = WALKED then
      g.kind := FILL;
      g.way := victim();
      entry[fill_pick].state := FILLING;
    else
      g.kind := GPC_FILL;
      entry[fill_pick].state := GPC_FILLING;
    endif;
    return;
  endif;

  grant_lookup(g, REPLAY);
  if g.kind = BUBBLE then
    grant_lookup(g, NEW);
  endif;
end;

startstate
begin
  for p: Port do
    for i: SlotIndex do
      undefine roq[p].slot[i];
      roq[p].slot[i].state := EMPTY;
    end;
    roq[p].count := 0;
    round_robin := p;
  end;
  for e: EntryId do
    free_entry(e);
  end;
  for i: Stage do
    make_bubble(stage[i]);
  end;
  for s: Set do
    for w: Way do
      undefine tlb[s].way[w];
      tlb[s].way[w].valid := false;
    end;
    undefine tlb[s].lru;
  end;
  for w: Way do
    undefine gpc[w];
    gpc[w].valid := false;
  end;
  engine := ENGINE_IDLE;
  undefine purge_kind;
  undefine purge_page;
  undefine next_set;
  quiet := false;
  change := UNCHANGED;
  undefine change_target;
  undefine change_page;
  undefine answered;
  undefine fill_pick;
end;

-- Clock edge. The inputs answered and fill_pick are set by the rule
-- that fires the edge and are undefined between edges.

procedure clock();
var
  granted: Op;
  retiring: array[EntryId] of boolean;
  taken: array[EntryId] of boolean;
  any_retiring: boolean;
  was_empty: boolean;
  s5_may_take: boolean;
  matched: boolean;
  found: boolean;
begin
  was_empty := pipeline_empty();
  for e: EntryId do
    retiring[e] := false;
    taken[e] := false;
  end;

  -- An S5 miss may take an entry only if two are free, or if the op at S7
  -- cannot allocate in the same cycle, judged from registered state
  s5_may_take := free_entries() >= 2 | (free_entries() = 1 & stage[7].kind != LOOKUP);

  -- arbiter, from registered state
  arbitrate(granted);

  -- S1 reads the set, valid and PLRU
  alias op: stage[1] do
    if op.kind = LOOKUP then
      op.hit := false;
      for w: Way do
        alias t: tlb[PAGE_SET].way[w] do
          if t.valid & t.page = roq[op.port].slot[op.slot].page then
            op.hit := true;
            op.way := w;
            op.tdoomed := t.doomed;
          endif;
        endalias;
      end;
    elsif op.kind = TLB_PURGE then
      for w: Way do
        alias t: tlb[op.set].way[w] do
          op.purged[w] := t.valid & t.page = purge_page;
        endalias;
      end;
    endif;
  endalias;

  -- S5 reads the GPC
  alias op: stage[5] do
    if (op.kind = LOOKUP & op.hit) | op.kind = FILL then
      op.gpc_hit := false;
      for w: Way do
        if gpc[w].valid then
          op.gpc_hit := true;
          op.ddoomed := gpc[w].doomed;
        endif;
      end;
    elsif op.kind = GPC_PURGE then
      for w: Way do
        op.purged[w] := gpc[w].valid;
      end;
    endif;
  endalias;

  -- walk or fetch answer, a stale one is dropped
  if !isundefined(answered) then
    if entry[answered].stale then
      retiring[answered] := true;
      replay(entry[answered].port, entry[answered].slot);
    elsif entry[answered].state = WALKING then
      entry[answered].state := WALKED;
    else
      entry[answered].state := FETCHED;
    endif;
  endif;

  -- S7 fill and descriptor fill
  alias op: stage[7] do
    if op.kind = FILL then
      alias en: entry[op.entry] do
        if en.state != FILLING then
          error "fill leaves S7 for an entry that is not filling";
        endif;
        if roq[en.port].slot[en.slot].state != OWNING
           | roq[en.port].slot[en.slot].entry != op.entry then
          error "fill answers a request that does not own its entry";
        endif;
        if op.gpc_hit then
          respond(en.port, en.slot, en.tdoomed | op.ddoomed);
          retiring[op.entry] := true;
        elsif !FILL_FETCHES_AGAIN & exists f: EntryId do is_fetch(f) end then
          -- The descriptor is already being fetched. The fill's entry
          -- retires and its lookup waits on that fetch instead.
          for f: EntryId do
            if is_fetch(f) then
              roq[en.port].slot[en.slot].state := WAITING;
              roq[en.port].slot[en.slot].entry := f;
            endif;
          end;
          retiring[op.entry] := true;
        else
          en.state := FETCHING;
          en.ddoomed := false;
        endif;
      endalias;
    elsif op.kind = GPC_FILL then
      alias en: entry[op.entry] do
        if en.state != GPC_FILLING then
          error "descriptor fill leaves S7 for an entry that is not filling";
        endif;
        if roq[en.port].slot[en.slot].state != OWNING
           | roq[en.port].slot[en.slot].entry != op.entry then
          error "descriptor fill answers a request that does not own its entry";
        endif;
        respond(en.port, en.slot, en.tdoomed | en.ddoomed);
        retiring[op.entry] := true;
      endalias;
    endif;
  endalias;

  -- stale marking once drained
  if engine = DRAIN & was_empty then
    for e: EntryId do
      alias en: entry[e] do
        if en.state != UNUSED & !retiring[e] then
          switch purge_kind
          case TLB_ALL:
            matched := true;
          case TLB_BY_VA:
            matched := en.page = purge_page;
          case GRANULE:
            matched := is_fetch(e);
          endswitch;
          if matched then
            if fill_ready(e) then
              retiring[e] := true;
              replay(en.port, en.slot);
            else
              -- a stale answer is dropped, so its copies need no tracking
              en.stale := true;
              en.tdoomed := false;
              if is_fetch(e) then
                en.ddoomed := false;
              endif;
            endif;
          endif;
        endif;
      endalias;
    end;
    for p: Port do
      for i: SlotIndex do
        if roq[p].slot[i].state = DONE then
          roq[p].slot[i].marked := true;
        endif;
      end;
    end;

    -- flash clear
    if purge_kind = TLB_ALL then
      for s: Set do
        for w: Way do
          undefine tlb[s].way[w];
          tlb[s].way[w].valid := false;
        end;
      end;
    endif;
  endif;

  -- wake waiters and parked lookups
  any_retiring := exists e: EntryId do retiring[e] end;
  for p: Port do
    for i: SlotIndex do
      alias s: roq[p].slot[i] do
        if s.state = WAITING then
          if retiring[s.entry] then
            replay(p, i);
          endif;
        elsif s.state = PARKED & any_retiring then
          replay(p, i);
        endif;
      endalias;
    end;
  end;

  -- S7 lookup: GPC miss matches fetches
  alias op: stage[7] do
    if op.kind = LOOKUP then
      alias s: roq[op.port].slot[op.slot] do
        if s.state != INPIPE then
          error "lookup leaves S7 for a request that is not in the pipeline";
        endif;
        if op.gpc_hit then
          respond(op.port, op.slot, op.tdoomed | op.ddoomed);
        elsif exists f: EntryId do is_fetch(f) end then
          for f: EntryId do
            if is_fetch(f) then
              s.state := WAITING;
              s.entry := f;
            endif;
          end;
          if retiring[s.entry] then
            replay(op.port, op.slot);
          endif;
        elsif owned(op.port) < PORT_LIMIT & exists e: EntryId do entry[e].state = UNUSED end then
          found := false;
          for e: EntryId do
            if !found & entry[e].state = UNUSED then
              found := true;
              taken[e] := true;
              s.state := OWNING;
              s.entry := e;
              alias en: entry[e] do
                en.state := FETCHING;
                en.port := op.port;
                en.slot := op.slot;
                en.page := s.page;
                en.stale := false;
                en.tdoomed := op.tdoomed;
                en.ddoomed := false;
              endalias;
            endif;
          end;
        elsif any_retiring & !PARK_MISSES_RETIRE_WAKE then
          replay(op.port, op.slot);
        else
          s.state := PARKED;
        endif;
      endalias;
    endif;
  endalias;

  -- S5 lookup: TLB miss matches the table on page, in any state
  alias op: stage[5] do
    if op.kind = LOOKUP & !op.hit then
      alias s: roq[op.port].slot[op.slot] do
        if s.state != INPIPE then
          error "lookup at S5 for a request that is not in the pipeline";
        endif;
        if exists e: EntryId do
             entry[e].state != UNUSED & !taken[e] & entry[e].page = s.page
           end then
          for e: EntryId do
            if entry[e].state != UNUSED & !taken[e] & entry[e].page = s.page then
              s.state := WAITING;
              s.entry := e;
            endif;
          end;
          -- matched in the cycle its entry retires, so woken with it
          if retiring[s.entry] then
            replay(op.port, op.slot);
          endif;
        elsif s5_may_take & owned(op.port) < PORT_LIMIT then
          -- the share already counts an entry taken at S7 in this cycle
          found := false;
          for e: EntryId do
            if !found & entry[e].state = UNUSED then
              found := true;
              taken[e] := true;
              s.state := OWNING;
              s.entry := e;
              alias en: entry[e] do
                en.state := WALKING;
                en.port := op.port;
                en.slot := op.slot;
                en.page := s.page;
                en.stale := false;
                en.tdoomed := false;
              endalias;
            endif;
          end;
        elsif any_retiring & !PARK_MISSES_RETIRE_WAKE then
          replay(op.port, op.slot);
        else
          s.state := PARKED;
        endif;
      endalias;
      make_bubble(op);
    endif;
  endalias;

  -- S4: PLRU update on a hit, or a purge op clears valid. A fill in
  -- S1 owns the PLRU bits of its set in this cycle.
  alias op: stage[4] do
    if op.kind = LOOKUP & op.hit & stage[1].kind != FILL then
      tlb[PAGE_SET].lru := other(op.way);
    elsif op.kind = TLB_PURGE then
      for w: Way do
        if op.purged[w] then
          undefine tlb[op.set].way[w];
          tlb[op.set].way[w].valid := false;
        endif;
      end;
    endif;
  endalias;

  -- S1 fill writes the victim, valid and PLRU
  alias op: stage[1] do
    if op.kind = FILL then
      if stage[2].kind = FILL & stage[2].way = op.way then
        error "fills in consecutive cycles chose the same way";
      endif;
      alias t: tlb[PAGE_SET].way[op.way] do
        t.valid := true;
        t.page := entry[op.entry].page;
        t.doomed := entry[op.entry].tdoomed;
      endalias;
      tlb[PAGE_SET].lru := other(op.way);
    endif;
  endalias;

  -- S5 descriptor fill writes an invalid GPC way. With one descriptor
  -- the LRU bit never chooses.
  alias op: stage[5] do
    if op.kind = GPC_FILL then
      found := false;
      for w: Way do
        if !found & !gpc[w].valid then
          found := true;
          op.way := w;
        endif;
      end;
      if !found then
        error "descriptor fill finds the descriptor already cached";
      endif;
      gpc[op.way].valid := true;
      gpc[op.way].doomed := entry[op.entry].ddoomed;
    endif;
  endalias;

  -- S7 purge op clears GPC valid
  alias op: stage[7] do
    if op.kind = GPC_PURGE then
      for w: Way do
        if op.purged[w] then
          undefine gpc[w];
          gpc[w].valid := false;
        endif;
      end;
    endif;
  endalias;

  -- invalidation engine
  switch engine
  case DRAIN:
    if was_empty then
      switch purge_kind
      case TLB_ALL:
        engine := RELEASE;
      case TLB_BY_VA:
        engine := ISSUE;
        next_set := 0;
      case GRANULE:
        engine := ISSUE;
      endswitch;
    endif;
  case ISSUE:
    if purge_kind = TLB_BY_VA & next_set < SETS - 1 then
      next_set := next_set + 1;
    else
      engine := WAIT_RETIRE;
      undefine next_set;
    endif;
  case WAIT_RETIRE:
    -- the last purge op has left S7, so its valid clears are visible
    if !exists i: Stage do stage[i].kind = TLB_PURGE | stage[i].kind = GPC_PURGE end then
      engine := RELEASE;
    endif;
  case RELEASE:
    if forall p: Port do forall i: SlotIndex do
         !(roq[p].slot[i].state = DONE & roq[p].slot[i].marked)
       end end then
      -- the acknowledge is taken at the edge it is raised
      engine := ENGINE_IDLE;
      undefine purge_kind;
      undefine purge_page;
    endif;
  else
  endswitch;

  -- retired entries become free
  for e: EntryId do
    if retiring[e] then
      free_entry(e);
    endif;
  end;

  -- advance the pipeline
  for i: Stage do
    if i < 7 then
      stage[8 - i] := stage[7 - i];
    endif;
  end;
  stage[1] := granted;

  if engine = ENGINE_IDLE & change = COVER_SENT then
    change := COVER_ACKED;
    forget_change();
  endif;

  undefine answered;
  undefine fill_pick;
end;

function fills_compete(): boolean;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: EntryId do
    if fill_ready(e) then
      count := count + 1;
    endif;
  end;
  return count > 1;
end;

function outstanding(e: EntryId): boolean;
begin
  return entry[e].state = WALKING | entry[e].state = FETCHING;
end;

-- One rule for each combination of a walk or fetch answer and a choice
-- among competing fills

rule "clock edge"
  !fills_compete()
==>
begin
  clock();
end;

ruleset e: EntryId do
  rule "clock edge, answer arrives"
    outstanding(e) & !fills_compete()
  ==>
  begin
    answered := e;
    clock();
  end;

  rule "clock edge, fill chosen"
    fills_compete() & fill_ready(e)
  ==>
  begin
    fill_pick := e;
    clock();
  end;
end;

ruleset e: EntryId; f: EntryId do
  rule "clock edge, answer arrives, fill chosen"
    outstanding(e) & fills_compete() & fill_ready(f)
  ==>
  begin
    answered := e;
    fill_pick := f;
    clock();
  end;
end;

-- Requester

ruleset p: Port; page: Page do
  rule "request accepted"
    !quiet & roq[p].count < DEPTH
  ==>
  begin
    alias s: roq[p].slot[roq[p].count] do
      s.state := NEW;
      s.page := page;
    endalias;
    roq[p].count := roq[p].count + 1;
  end;
end;

ruleset p: Port do
  rule "response transferred"
    roq[p].count > 0 & roq[p].slot[0].state = DONE
  ==>
  begin
    -- shift the queue and renumber references to its slots
    for i: SlotIndex do
      if i < DEPTH - 1 then
        roq[p].slot[i] := roq[p].slot[i + 1];
      endif;
    end;
    undefine roq[p].slot[DEPTH - 1];
    roq[p].slot[DEPTH - 1].state := EMPTY;
    roq[p].count := roq[p].count - 1;
    for i: Stage do
      if stage[i].kind = LOOKUP & stage[i].port = p then
        stage[i].slot := stage[i].slot - 1;
      endif;
    end;
    for e: EntryId do
      if entry[e].state != UNUSED & entry[e].port = p then
        entry[e].slot := entry[e].slot - 1;
      endif;
    end;
  end;
end;

-- Once traffic stops the block must drain. A state that it cannot leave
-- short of draining is reported as a deadlock.
rule "traffic stops"
  !quiet
==>
begin
  quiet := true;
end;

rule "drained, traffic resumes"
  quiet
  & forall p: Port do roq[p].count = 0 end
  & forall e: EntryId do entry[e].state = UNUSED end
  & engine = ENGINE_IDLE
==>
begin
  quiet := false;
end;

-- The page table or a descriptor changes once, in the cycle its purge
-- arrives, and every copy of the old contents is marked.

procedure accept_purge(kind: PurgeKind);
begin
  change := COVER_SENT;
  engine := DRAIN;
  purge_kind := kind;
  doom_copies();
end;

ruleset page: Page do
  rule "page changed, purge by VA accepted"
    engine = ENGINE_IDLE & change = UNCHANGED & !quiet
  ==>
  begin
    change_target := MAPPING;
    change_page := page;
    purge_page := page;
    accept_purge(TLB_BY_VA);
  end;

  rule "page changed, purge of all translations accepted"
    engine = ENGINE_IDLE & change = UNCHANGED & !quiet
  ==>
  begin
    change_target := MAPPING;
    change_page := page;
    accept_purge(TLB_ALL);
  end;
end;

rule "descriptor changed, granule purge accepted"
  engine = ENGINE_IDLE & change = UNCHANGED & !quiet
==>
begin
  change_target := DESCRIPTOR;
  accept_purge(GRANULE);
end;

-- Checks

invariant "no set holds two entries for one page"
  forall s: Set do forall v: Way do forall w: Way do
    (v != w & tlb[s].way[v].valid & tlb[s].way[w].valid)
      -> tlb[s].way[v].page != tlb[s].way[w].page
  end end end;

invariant "the GPC holds the descriptor once"
  !(forall w: Way do gpc[w].valid end);

invariant "at most one walk for a page"
  forall e: EntryId do forall f: EntryId do
    (e != f & entry[e].state != UNUSED & !is_fetch(e) & entry[f].state != UNUSED & !is_fetch(f))
      -> entry[e].page != entry[f].page
  end end;

invariant "at most one fetch for the descriptor"
  forall e: EntryId do forall f: EntryId do
    (e != f & is_fetch(e)) -> !is_fetch(f)
  end end;

invariant "a port owns at most its share of the table"
  forall p: Port do owned(p) <= PORT_LIMIT end;

cover "table full"
  forall e: EntryId do entry[e].state != UNUSED end;

cover "lookup parked"
  exists p: Port do exists i: SlotIndex do roq[p].slot[i].state = PARKED end end;

cover "fill in S1 while a lookup waits"
  stage[1].kind = FILL
  & exists p: Port do exists i: SlotIndex do roq[p].slot[i].state = WAITING end end;

cover "fills to one set three cycles apart"
  stage[1].kind = FILL & stage[4].kind = FILL;

cover "purge acknowledged"
  change = COVER_ACKED;
