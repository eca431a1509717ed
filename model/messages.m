-- Smiltene-TLB purge, walk and fetch messages

const
  PORTS: 2;
  ENTRIES: 2;
  WAYS: 2;
  PORT_LIMIT: (3 * ENTRIES) / 4;

  -- Readings that the design rejects. Setting one to true gives the
  -- counterexample recorded in the models document.
  EXACT_MATCH_BEFORE_ANSWER: false;
  TLB_PURGE_SKIPS_HIT_FETCHES: false;

type
  Port: scalarset(PORTS);
  EntryId: scalarset(ENTRIES);
  Way: scalarset(WAYS);
  Page: scalarset(2);
  Asid: scalarset(2);

  SlotState: enum {IDLE, QUEUED, INPIPE, WAITING, OWNING, ANSWERED};
  EntryState: enum {FREE, WALK_SEND, WALKING, WALKED, FILLING,
                    FETCH_SEND, FETCHING, FETCHED, GPC_FILLING};
  OpKind: enum {NO_OP, LOOKUP, FILL, GPC_FILL};
  PurgeKind: enum {TLB_ALL, TLB_BY_VA, TLB_BY_ASID, GPC_ALL, GRANULE};
  EngineState: enum {ENGINE_IDLE, DRAIN, RELEASE, ACKING};
  ChangeTarget: enum {MAPPING, DESCRIPTOR};
  ChangeState: enum {UNCHANGED, CHANGED, COVER_SENT, COVER_ACKED};

  -- one request a port, held in its reorder slot
  Slot: record
    state: SlotState;
    page: Page;
    asid: Asid;
    entry: EntryId;
    fault: boolean;
    doomed: boolean;
    marked: boolean;
  end;

  Entry: record
    state: EntryState;
    owner: Port;
    page: Page;
    asid: Asid;
    stale: boolean;
    from_hit: boolean;
    known: boolean;
    fault: boolean;
    large: boolean;
    global: boolean;
    tdoomed: boolean;
    ddoomed: boolean;
  end;

  -- one op between S1 and S7
  Op: record
    kind: OpKind;
    port: Port;
    entry: EntryId;
    large: boolean;
    global: boolean;
    tdoomed: boolean;
    gpc_hit: boolean;
    ddoomed: boolean;
  end;

  TlbWay: record
    valid: boolean;
    page: Page;
    asid: Asid;
    large: boolean;
    global: boolean;
    doomed: boolean;
  end;

  -- the descriptor of page p is numbered p
  GpcWay: record
    valid: boolean;
    descriptor: Page;
    doomed: boolean;
  end;

  -- request held by the walker or the descriptor source
  Outside: record
    busy: boolean;
    doomed: boolean;
  end;

  Purge: record
    kind: PurgeKind;
    page: Page;
    asid: Asid;
    descriptor: Page;
  end;

var
  slot: array[Port] of Slot;
  entry: array[EntryId] of Entry;
  op: Op;
  tlb: array[Way] of TlbWay;
  gpc: GpcWay;
  walker: array[EntryId] of Outside;
  source: array[EntryId] of Outside;
  engine: EngineState;
  purge: Purge;

  -- requester and purge source, silent for good once quiet is set
  expected: array[Port] of boolean;
  ack_expected: boolean;
  quiet: boolean;

  -- page table shape and the one change made to it
  shape_large: boolean;
  shape_global: boolean;
  change: ChangeState;
  change_target: ChangeTarget;
  change_page: Page;
  change_asid: Asid;
  change_descriptor: Page;

-- Ghost state

function in_changed_mapping(page: Page; asid: Asid): boolean;
begin
  return change != UNCHANGED
       & change_target = MAPPING
       & (shape_large | page = change_page)
       & (shape_global | asid = change_asid);
end;

function descriptor_changed(descriptor: Page): boolean;
begin
  return change != UNCHANGED & change_target = DESCRIPTOR & descriptor = change_descriptor;
end;

function va_purge_covers(page: Page; asid: Asid): boolean;
begin
  return change_target = MAPPING
       & (shape_large | page = change_page)
       & (shape_global | asid = change_asid);
end;

-- Every copy of the old mapping or descriptor is marked when the table
-- changes, as if the walker and the source had read it just before.
procedure doom_copies();
begin
  for w: Way do
    if tlb[w].valid & in_changed_mapping(tlb[w].page, tlb[w].asid) then
      tlb[w].doomed := true;
    endif;
  end;
  if gpc.valid & descriptor_changed(gpc.descriptor) then
    gpc.doomed := true;
  endif;

  for e: EntryId do
    alias en: entry[e] do
      if walker[e].busy & in_changed_mapping(en.page, en.asid) then
        walker[e].doomed := true;
      endif;
      if source[e].busy & descriptor_changed(en.page) then
        source[e].doomed := true;
      endif;
      if en.state != FREE & en.known & !en.fault & in_changed_mapping(en.page, en.asid) then
        en.tdoomed := true;
      endif;
      if (en.state = FETCHED | en.state = GPC_FILLING) & descriptor_changed(en.page) then
        en.ddoomed := true;
      endif;
    endalias;
  end;

  for p: Port do
    alias s: slot[p] do
      if s.state = ANSWERED & !s.fault then
        if in_changed_mapping(s.page, s.asid) | descriptor_changed(s.page) then
          s.doomed := true;
        endif;
      endif;
    endalias;
  end;

  if op.kind = LOOKUP then
    if in_changed_mapping(slot[op.port].page, slot[op.port].asid) then
      op.tdoomed := true;
    endif;
  endif;
  if op.kind = LOOKUP & descriptor_changed(slot[op.port].page) then
    if op.gpc_hit then
      op.ddoomed := true;
    endif;
  endif;
  if op.kind = FILL & descriptor_changed(entry[op.entry].page) then
    if op.gpc_hit then
      op.ddoomed := true;
    endif;
  endif;
end;

-- Outstanding table

function can_allocate(p: Port): boolean;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: EntryId do
    if entry[e].state != FREE & entry[e].owner = p then
      count := count + 1;
    endif;
  end;
  return count < PORT_LIMIT & exists e: EntryId do entry[e].state = FREE end;
end;

function is_fetch(e: EntryId): boolean;
begin
  return entry[e].state = FETCH_SEND | entry[e].state = FETCHING
       | entry[e].state = FETCHED | entry[e].state = GPC_FILLING;
end;

function fetch_for(page: Page): boolean;
begin
  return exists e: EntryId do is_fetch(e) & entry[e].page = page end;
end;

function gpc_hit(page: Page): boolean;
begin
  return gpc.valid & gpc.descriptor = page;
end;

procedure clear_entry(e: EntryId);
begin
  undefine entry[e];
  entry[e].state := FREE;
end;

-- Take the first free entry for the request of port p. With one request
-- a port and a share of one entry, a port that misses owns no entry, so
-- an entry is always free and nothing parks.
procedure allocate(p: Port; state: EntryState);
var done: boolean;
begin
  if !can_allocate(p) then
    error "miss finds no free entry";
  endif;
  done := false;
  for e: EntryId do
    if !done & entry[e].state = FREE then
      done := true;
      slot[p].state := OWNING;
      slot[p].entry := e;
      alias en: entry[e] do
        en.state := state;
        en.owner := p;
        en.page := slot[p].page;
        en.asid := slot[p].asid;
        en.stale := false;
        en.from_hit := false;
        en.known := false;
        en.fault := false;
      endalias;
    endif;
  end;
end;

-- Retire an entry. Its waiters replay, and its owner is either answered
-- or replays.
procedure retire(e: EntryId; answer: boolean; fault: boolean; doomed: boolean);
begin
  for p: Port do
    alias s: slot[p] do
      if s.state = WAITING & s.entry = e then
        s.state := QUEUED;
        undefine s.entry;
      endif;
    endalias;
  end;

  alias s: slot[entry[e].owner] do
    if s.state != OWNING | s.entry != e then
      error "entry retired for a request that does not own it";
    endif;
    undefine s.entry;
    if answer then
      s.state := ANSWERED;
      s.fault := fault;
      s.doomed := doomed;
      s.marked := false;
    else
      s.state := QUEUED;
    endif;
  endalias;

  clear_entry(e);
end;

procedure clear_op();
begin
  undefine op;
  op.kind := NO_OP;
end;

-- Purge matching

function entry_matches(e: EntryId): boolean;
begin
  alias en: entry[e] do
    if purge.kind = GPC_ALL then
      return is_fetch(e);
    endif;
    if purge.kind = GRANULE then
      return is_fetch(e) & en.page = purge.descriptor;
    endif;

    if TLB_PURGE_SKIPS_HIT_FETCHES & en.from_hit then
      return false;
    endif;

    switch purge.kind
    case TLB_ALL:
      return true;

    case TLB_BY_VA:
      if !en.known | en.fault then
        -- both pages lie in one 1 GB block
        if EXACT_MATCH_BEFORE_ANSWER then
          return en.page = purge.page & en.asid = purge.asid;
        endif;
        return true;
      endif;
      return (en.large | en.page = purge.page) & (en.global | en.asid = purge.asid);

    case TLB_BY_ASID:
      if !en.known | en.fault then
        return en.asid = purge.asid;
      endif;
      return !en.global & en.asid = purge.asid;

    else
      return false;
    endswitch;
  endalias;
end;

function way_purged(w: Way): boolean;
begin
  alias t: tlb[w] do
    switch purge.kind
    case TLB_ALL:
      return true;
    case TLB_BY_VA:
      return (t.large | t.page = purge.page) & (t.global | t.asid = purge.asid);
    case TLB_BY_ASID:
      return !t.global & t.asid = purge.asid;
    else
      return false;
    endswitch;
  endalias;
end;

ruleset large: boolean; global: boolean do
  startstate "page table shape"
  begin
    for p: Port do
      undefine slot[p];
      slot[p].state := IDLE;
      expected[p] := false;
    end;
    for e: EntryId do
      clear_entry(e);
      undefine walker[e];
      walker[e].busy := false;
      undefine source[e];
      source[e].busy := false;
    end;
    clear_op();
    for w: Way do
      undefine tlb[w];
      tlb[w].valid := false;
    end;
    undefine gpc;
    gpc.valid := false;
    engine := ENGINE_IDLE;
    undefine purge;
    ack_expected := false;
    quiet := false;
    shape_large := large;
    shape_global := global;
    change := UNCHANGED;
    undefine change_target;
    undefine change_page;
    undefine change_asid;
    undefine change_descriptor;
  end;
end;

-- Requests and responses

ruleset p: Port; page: Page; asid: Asid do
  rule "lookup accepted"
    !quiet & slot[p].state = IDLE & !expected[p]
  ==>
  begin
    expected[p] := true;
    slot[p].state := QUEUED;
    slot[p].page := page;
    slot[p].asid := asid;
  end;
end;

ruleset p: Port do
  rule "response transferred"
    slot[p].state = ANSWERED
  ==>
  begin
    if !expected[p] then
      error "response with no request outstanding";
    endif;
    if change = COVER_ACKED & slot[p].doomed then
      error "response uses a purged translation or descriptor after the acknowledge";
    endif;
    expected[p] := false;
    undefine slot[p];
    slot[p].state := IDLE;
  end;
end;

-- Admission with S1 and S5, closed while the engine drains

ruleset p: Port do
  rule "lookup admitted"
    engine != DRAIN & op.kind = NO_OP & slot[p].state = QUEUED
  ==>
  var hits: 0..WAYS;
  begin
    alias s: slot[p] do
      hits := 0;
      for w: Way do
        alias t: tlb[w] do
          if t.valid & t.page = s.page & (t.global | t.asid = s.asid) then
            hits := hits + 1;
            op.large := t.large;
            op.global := t.global;
            op.tdoomed := t.doomed;
          endif;
        endalias;
      end;
      if hits > 1 then
        error "two TLB ways hit";
      endif;

      if hits = 1 then
        -- hit, GPC read
        s.state := INPIPE;
        op.kind := LOOKUP;
        op.port := p;
        op.gpc_hit := gpc_hit(s.page);
        op.ddoomed := gpc_hit(s.page) & gpc.doomed;
      elsif exists e: EntryId do entry[e].state != FREE & entry[e].page = s.page end then
        -- miss, wait on an entry for the page in any state, ASID ignored
        for e: EntryId do
          if entry[e].state != FREE & entry[e].page = s.page then
            s.state := WAITING;
            s.entry := e;
          endif;
        end;
      else
        allocate(p, WALK_SEND);
      endif;
    endalias;
  end;
end;

ruleset e: EntryId; w: Way do
  rule "fill admitted"
    engine != DRAIN & op.kind = NO_OP & entry[e].state = WALKED
    & (tlb[w].valid -> forall v: Way do tlb[v].valid end)
  ==>
  begin
    entry[e].state := FILLING;
    op.kind := FILL;
    op.entry := e;

    -- victim way, an invalid one first
    if !entry[e].fault then
      alias t: tlb[w] do
        t.valid := true;
        t.page := entry[e].page;
        t.asid := entry[e].asid;
        t.large := entry[e].large;
        t.global := entry[e].global;
        t.doomed := entry[e].tdoomed;
      endalias;
      op.gpc_hit := gpc_hit(entry[e].page);
      op.ddoomed := gpc_hit(entry[e].page) & gpc.doomed;
    else
      op.gpc_hit := false;
    endif;
  end;
end;

ruleset e: EntryId do
  rule "descriptor fill admitted"
    engine != DRAIN & op.kind = NO_OP & entry[e].state = FETCHED
  ==>
  begin
    entry[e].state := GPC_FILLING;
    op.kind := GPC_FILL;
    op.entry := e;
    gpc.valid := true;
    gpc.descriptor := entry[e].page;
    gpc.doomed := entry[e].ddoomed;
  end;
end;

-- S7: GPC miss match, answer, retire

rule "op leaves S7"
  op.kind != NO_OP
==>
var owner: Port;
begin
  switch op.kind
  case LOOKUP:
    alias p: op.port; s: slot[op.port] do
      if s.state != INPIPE then
        error "lookup op for a request that is not in the pipeline";
      endif;
      if op.gpc_hit then
        s.state := ANSWERED;
        s.fault := false;
        s.doomed := op.tdoomed | op.ddoomed;
        s.marked := false;
      elsif fetch_for(s.page) then
        for f: EntryId do
          if is_fetch(f) & entry[f].page = s.page then
            s.state := WAITING;
            s.entry := f;
          endif;
        end;
      else
        allocate(p, FETCH_SEND);
        alias en: entry[s.entry] do
          en.from_hit := true;
          en.known := true;
          en.large := op.large;
          en.global := op.global;
          en.tdoomed := op.tdoomed;
        endalias;
      endif;
    endalias;

  case FILL:
    alias e: op.entry do
      if entry[e].state != FILLING then
        error "fill op leaves for an entry that is not filling";
      endif;
      if entry[e].fault then
        retire(e, true, true, false);
      elsif op.gpc_hit then
        retire(e, true, false, entry[e].tdoomed | op.ddoomed);
      elsif fetch_for(entry[e].page) then
        -- The descriptor is already being fetched. The fill's entry
        -- retires and its lookup waits on that fetch instead.
        owner := entry[e].owner;
        retire(e, false, false, false);
        for f: EntryId do
          if is_fetch(f) & entry[f].page = slot[owner].page then
            slot[owner].state := WAITING;
            slot[owner].entry := f;
          endif;
        end;
      else
        entry[e].state := FETCH_SEND;
      endif;
    endalias;

  case GPC_FILL:
    alias e: op.entry do
      if entry[e].state != GPC_FILLING then
        error "descriptor fill op leaves for an entry that is not filling";
      endif;
      retire(e, true, false, entry[e].tdoomed | entry[e].ddoomed);
    endalias;
  endswitch;

  clear_op();
end;

-- Walker, answers in any order

ruleset e: EntryId do
  rule "walk request taken"
    entry[e].state = WALK_SEND
  ==>
  begin
    if walker[e].busy then
      error "walk id sent again before its answer";
    endif;
    entry[e].state := WALKING;
    walker[e].busy := true;
    walker[e].doomed := false;
  end;
end;

ruleset e: EntryId; fault: boolean do
  rule "walk answered"
    walker[e].busy
  ==>
  begin
    alias en: entry[e] do
      switch en.state
      case WALKING:
        if en.stale then
          retire(e, false, false, false);
        else
          en.state := WALKED;
          en.known := true;
          en.fault := fault;
          if fault then
            en.tdoomed := false;
          else
            en.large := shape_large;
            en.global := shape_global;
            en.tdoomed := walker[e].doomed;
          endif;
        endif;
      else
        error "walk answer for an entry that is not walking";
      endswitch;
    endalias;
    undefine walker[e];
    walker[e].busy := false;
  end;
end;

-- Descriptor source, answers in any order

ruleset e: EntryId do
  rule "fetch request taken"
    entry[e].state = FETCH_SEND
  ==>
  begin
    if source[e].busy then
      error "fetch id sent again before its answer";
    endif;
    entry[e].state := FETCHING;
    source[e].busy := true;
    source[e].doomed := false;
  end;

  rule "fetch answered"
    source[e].busy
  ==>
  begin
    alias en: entry[e] do
      switch en.state
      case FETCHING:
        if en.stale then
          retire(e, false, false, false);
        else
          en.state := FETCHED;
          en.ddoomed := source[e].doomed;
        endif;
      else
        error "fetch answer for an entry that is not fetching";
      endswitch;
    endalias;
    undefine source[e];
    source[e].busy := false;
  end;
end;

-- Table change, made once and followed by a purge that covers it

ruleset page: Page; asid: Asid do
  rule "mapping changed"
    change = UNCHANGED
  ==>
  begin
    change := CHANGED;
    change_target := MAPPING;
    change_page := page;
    change_asid := asid;
    doom_copies();
  end;
end;

ruleset descriptor: Page do
  rule "descriptor changed"
    change = UNCHANGED
  ==>
  begin
    change := CHANGED;
    change_target := DESCRIPTOR;
    change_descriptor := descriptor;
    doom_copies();
  end;
end;

-- Invalidation engine

procedure accept_purge(kind: PurgeKind);
begin
  ack_expected := true;
  engine := DRAIN;
  change := COVER_SENT;
  undefine purge;
  purge.kind := kind;
end;

ruleset kind: PurgeKind do
  rule "purge accepted"
    engine = ENGINE_IDLE & !ack_expected & change = CHANGED
    & ((kind = TLB_ALL & change_target = MAPPING)
       | (kind = GPC_ALL & change_target = DESCRIPTOR))
  ==>
  begin
    accept_purge(kind);
  end;
end;

ruleset page: Page; asid: Asid do
  rule "purge by VA accepted"
    engine = ENGINE_IDLE & !ack_expected & change = CHANGED
    & va_purge_covers(page, asid)
  ==>
  begin
    accept_purge(TLB_BY_VA);
    purge.page := page;
    purge.asid := asid;
  end;
end;

ruleset asid: Asid do
  rule "purge by ASID accepted"
    engine = ENGINE_IDLE & !ack_expected & change = CHANGED
    & change_target = MAPPING & !shape_global & asid = change_asid
  ==>
  begin
    accept_purge(TLB_BY_ASID);
    purge.asid := asid;
  end;
end;

rule "granule transition accepted"
  engine = ENGINE_IDLE & !ack_expected & change = CHANGED & change_target = DESCRIPTOR
==>
begin
  accept_purge(GRANULE);
  purge.descriptor := change_descriptor;
end;

rule "drained, marked and cleared"
  engine = DRAIN & op.kind = NO_OP
==>
begin
  -- Stale marking. An entry whose request has not gone out, or whose
  -- answer is already in, retires now. One that waits for its answer
  -- keeps its id until the answer arrives.
  for e: EntryId do
    if entry[e].state != FREE then
      if entry_matches(e) then
        switch entry[e].state
        case WALK_SEND, WALKED, FETCH_SEND, FETCHED:
          retire(e, false, false, false);
        else
          entry[e].stale := true;
        endswitch;
      endif;
    endif;
  end;

  -- responses written before the drain ended
  for p: Port do
    if slot[p].state = ANSWERED then
      slot[p].marked := true;
    endif;
  end;

  -- set walk or flash clear
  if purge.kind = GPC_ALL | (purge.kind = GRANULE & gpc_hit(purge.descriptor)) then
    undefine gpc;
    gpc.valid := false;
  elsif purge.kind != GRANULE then
    for w: Way do
      if tlb[w].valid & way_purged(w) then
        undefine tlb[w];
        tlb[w].valid := false;
      endif;
    end;
  endif;

  engine := RELEASE;
end;

rule "acknowledge raised"
  engine = RELEASE & forall p: Port do !(slot[p].state = ANSWERED & slot[p].marked) end
==>
begin
  engine := ACKING;
  change := COVER_ACKED;
end;

rule "acknowledge transferred"
  engine = ACKING
==>
begin
  if !ack_expected then
    error "acknowledge with no purge outstanding";
  endif;
  ack_expected := false;
  engine := ENGINE_IDLE;
  undefine purge;
end;

rule "traffic stops"
  !quiet
==>
begin
  quiet := true;
end;

rule "drained, traffic resumes"
  quiet
  & forall p: Port do slot[p].state = IDLE end
  & forall e: EntryId do entry[e].state = FREE end
  & engine = ENGINE_IDLE
==>
begin
  quiet := false;
end;

-- Checks

invariant "no purged translation or descriptor cached after the acknowledge"
  change = COVER_ACKED ->
    (forall w: Way do !(tlb[w].valid & tlb[w].doomed) end & !(gpc.valid & gpc.doomed));

invariant "at most one walk for a page"
  forall e: EntryId do forall f: EntryId do
    (e != f & entry[e].state != FREE & !is_fetch(e) & entry[f].state != FREE & !is_fetch(f))
      -> entry[e].page != entry[f].page
  end end;

invariant "at most one fetch for a descriptor"
  forall e: EntryId do forall f: EntryId do
    (e != f & is_fetch(e) & is_fetch(f)) -> entry[e].page != entry[f].page
  end end;

invariant "every request in the block is expected"
  forall p: Port do slot[p].state != IDLE -> expected[p] end;

-- From every state, and so also after traffic stops, the block can
-- answer every request and acknowledge every purge.
liveness "every request can be answered and every purge acknowledged"
  forall p: Port do slot[p].state = IDLE end
  & engine = ENGINE_IDLE
  & forall e: EntryId do entry[e].state = FREE end;

cover "walk outstanding for a stale entry"
  exists e: EntryId do entry[e].state = WALKING & entry[e].stale end;

cover "fetch started by a TLB hit"
  exists e: EntryId do entry[e].state = FETCHING & entry[e].from_hit end;

cover "acknowledge raised while a stale walk is outstanding"
  engine = ACKING & exists e: EntryId do entry[e].state = WALKING & entry[e].stale end;

cover "large global page cached"
  exists w: Way do tlb[w].valid & tlb[w].large & tlb[w].global end;
