const
  ENTRIES: 2;
  PORTS: 2;
  CORES: 1;
  RETRY: 2;
  GENERATIONS: 4;
  QUEUE_DEPTH: 3;
  EXPIRY_TICKS: 2;
  ANSWER_TICKS: 2;
  HOLD_TICKS: 3;

  -- design rules, false only in the fault runs
  HOLD_FROM_LAST_SNOOP: true;
  REISSUE_ADVANCES: true;
  COMPLETION_CLEARS: true;
  ONE_LINE: true;
  DECIDE_AT_ACK: true;

  -- die behaviour
  LOST_SNOOPS: false;
  LINK_RESETS: true;

type
  entry_t: scalarset(ENTRIES);
  port_t: scalarset(PORTS);
  core_t: scalarset(CORES);
  lag_t: 0..GENERATIONS-1;
  age_t: 0..ANSWER_TICKS;
  hold_t: 0..HOLD_TICKS;
  shape_t: enum { no_core, one_core, all_cores };
  kind_t: enum { shared_read, invalidate };
  life_t: enum { live, done_ok, done_err };
  state_t: enum { idle, busy, draining };
  status_t: 0..2;

  -- lag counts the generations by which a copy trails its port's current
  -- one, modulo four, so only lag 0 matches
  snoop_t: record
    entry: entry_t;
    lag: lag_t;
    kind: kind_t;
    life: life_t;
    age: age_t;
  end;

  snoop_queue_t: record
    item: array [0..QUEUE_DEPTH-1] of snoop_t;
    count: 0..QUEUE_DEPTH;
  end;

  line_t: record
    valid: boolean;
    entry: entry_t;
    lag: lag_t;
    accepted: boolean;
    dirty: boolean;
    life: life_t;
    owed_to_request: boolean;
    reused: boolean;
  end;

  port_entry_t: record
    owed: array [core_t] of boolean;
    timer: 0..EXPIRY_TICKS;
    reissues: 0..RETRY;
  end;

  entry_rec_t: record
    state: state_t;
    kind: kind_t;
    port: array [port_t] of port_entry_t;
    port_reset: boolean;
    reissued: boolean;
    data_received: boolean;
    line_pending: boolean;
    hold: boolean;
    quiet: hold_t;
    lines: 0..1;
  end;

var
  entries: array [entry_t] of entry_rec_t;
  free_list: array [0..ENTRIES-1] of entry_t;
  free_count: 0..ENTRIES;
  snoops: array [port_t] of array [core_t] of snoop_queue_t;
  beats: array [port_t] of line_t;
  link_reset: array [port_t] of boolean;
  owner_valid: boolean;
  owner_port: port_t;
  owner_core: core_t;

-- the first port takes shape0 and every other port shape1
function targets(first: port_t; core0: core_t; shape0: shape_t;
                 core1: core_t; shape1: shape_t; p: port_t; c: core_t): boolean;
begin
  if p = first then
    return shape0 = all_cores | (shape0 = one_core & c = core0);
  endif;
  return shape1 = all_cores | (shape1 = one_core & c = core1);
end;

function port_owes(e: entry_t; p: port_t): boolean;
begin
  return exists c: core_t do entries[e].port[p].owed[c] endexists;
end;

function entry_owes(e: entry_t): boolean;
begin
  return exists p: port_t do port_owes(e, p) endexists;
end;

-- a generation used by an attempt of the live request on this port
function attempt(e: entry_t; p: port_t; lag: lag_t): boolean;
begin
  return entries[e].state = busy &
         !isundefined(entries[e].port[p].reissues) &
         lag <= entries[e].port[p].reissues;
end;

function message_overdue(): boolean;
begin
  return exists p: port_t do exists c: core_t do exists i: 0..QUEUE_DEPTH-1 do
    i < snoops[p][c].count & snoops[p][c].item[i].age = ANSWER_TICKS
  endexists endexists endexists;
end;

function copy_in_flight(e: entry_t; life: life_t): boolean;
begin
  return exists p: port_t do exists c: core_t do exists i: 0..QUEUE_DEPTH-1 do
    i < snoops[p][c].count & snoops[p][c].item[i].entry = e &
    (snoops[p][c].item[i].life = live) = (life = live)
  endexists endexists endexists;
end;

function modified_line_in_flight(): boolean;
begin
  return exists p: port_t do beats[p].valid & beats[p].dirty endexists;
end;

procedure send(e: entry_t; p: port_t; c: core_t);
begin
  alias q: snoops[p][c] do
    assert q.count < QUEUE_DEPTH "snoop queue overflow";
    q.item[q.count].entry := e;
    q.item[q.count].lag := 0;
    q.item[q.count].kind := entries[e].kind;
    q.item[q.count].life := live;
    q.item[q.count].age := 0;
    q.count := q.count + 1;
    cover q.count = QUEUE_DEPTH "snoop queue full";
  endalias;
end;

procedure advance(e: entry_t; p: port_t);
begin
  for c: core_t do
    for i: 0..QUEUE_DEPTH-1 do
      if i < snoops[p][c].count & snoops[p][c].item[i].entry = e then
        snoops[p][c].item[i].lag := (snoops[p][c].item[i].lag + 1) % GENERATIONS;
      endif;
    endfor;
  endfor;
  if beats[p].valid & beats[p].entry = e then
    beats[p].lag := (beats[p].lag + 1) % GENERATIONS;
  endif;
end;

-- ghost only: copies of a finished request
procedure retire(e: entry_t; life: life_t);
begin
  for p: port_t do
    for c: core_t do
      for i: 0..QUEUE_DEPTH-1 do
        if i < snoops[p][c].count & snoops[p][c].item[i].entry = e &
           snoops[p][c].item[i].life = live then
          snoops[p][c].item[i].life := life;
        endif;
      endfor;
    endfor;
  endfor;
end;

procedure try_release(e: entry_t);
begin
  alias x: entries[e] do
    if x.state = draining & !x.line_pending & (!x.hold | x.quiet = HOLD_TICKS) then
      x.state := idle;
      undefine x.kind;
      undefine x.port_reset;
      undefine x.reissued;
      undefine x.data_received;
      undefine x.line_pending;
      undefine x.hold;
      undefine x.quiet;
      undefine x.lines;
      free_list[free_count] := e;
      free_count := free_count + 1;
    endif;
  endalias;
end;

procedure complete(e: entry_t; status: status_t);
begin
  assert entries[e].state = busy "a request completes twice";
  if status = 0 then
    assert !copy_in_flight(e, live) "a snoop copy outlives its normal completion";
  endif;
  retire(e, status = 0 ? done_ok : done_err);

  alias x: entries[e] do
    for p: port_t do
      if COMPLETION_CLEARS | status = 0 then
        advance(e, p);
        for c: core_t do
          x.port[p].owed[c] := false;
        endfor;
      endif;
      undefine x.port[p].timer;
      undefine x.port[p].reissues;
    endfor;
    x.state := draining;
    x.hold := x.reissued | status != 0;
    if !HOLD_FROM_LAST_SNOOP then
      x.quiet := 0;
    endif;
  endalias;

  cover status = 1 "error completion";
  cover status = 2 "port reset completion";
  try_release(e);
end;

startstate "reset"
begin
  for e: entry_t do
    entries[e].state := idle;
    for p: port_t do
      for c: core_t do
        entries[e].port[p].owed[c] := false;
      endfor;
      undefine entries[e].port[p].timer;
      undefine entries[e].port[p].reissues;
    endfor;
    undefine entries[e].kind;
    undefine entries[e].port_reset;
    undefine entries[e].reissued;
    undefine entries[e].data_received;
    undefine entries[e].line_pending;
    undefine entries[e].hold;
    undefine entries[e].quiet;
    undefine entries[e].lines;
  endfor;
  free_count := 0;
  for e: entry_t do
    free_list[free_count] := e;
    free_count := free_count + 1;
  endfor;

  for p: port_t do
    for c: core_t do
      undefine snoops[p][c].item;
      snoops[p][c].count := 0;
    endfor;
    undefine beats[p];
    beats[p].valid := false;
    link_reset[p] := false;
  endfor;

  owner_valid := false;
  undefine owner_port;
  undefine owner_core;
end;

-- home agent
ruleset first: port_t; core0: core_t; shape0: shape_t;
        core1: core_t; shape1: shape_t; kind: kind_t do
  rule "request"
    shape0 != no_core & free_count > 0 &
    forall p: port_t do forall c: core_t do
      !targets(first, core0, shape0, core1, shape1, p, c) |
      (!link_reset[p] & snoops[p][c].count < QUEUE_DEPTH)
    endforall endforall
  ==>
  var e: entry_t;
  begin
    e := free_list[0];
    free_count := free_count - 1;
    for i: 0..ENTRIES-1 do
      if i < free_count then
        free_list[i] := free_list[i + 1];
      endif;
    endfor;
    undefine free_list[free_count];

    for p: port_t do
      if beats[p].valid & beats[p].entry = e then
        beats[p].reused := true;
      endif;
    endfor;

    alias x: entries[e] do
      x.state := busy;
      x.kind := kind;
      x.port_reset := false;
      x.reissued := false;
      x.data_received := false;
      x.line_pending := false;
      x.lines := 0;
      if HOLD_FROM_LAST_SNOOP then
        x.quiet := 0;
      endif;
      for p: port_t do
        if exists c: core_t do targets(first, core0, shape0, core1, shape1, p, c) endexists then
          x.port[p].timer := 0;
          x.port[p].reissues := 0;
        endif;
        for c: core_t do
          if targets(first, core0, shape0, core1, shape1, p, c) then
            x.port[p].owed[c] := true;
            send(e, p, c);
          endif;
        endfor;
      endfor;
    endalias;
  end;
endruleset;

ruleset p: port_t; c: core_t do
  rule "grant line"
    !owner_valid & !modified_line_in_flight() &
    forall e: entry_t do entries[e].state != busy endforall
  ==>
  begin
    owner_valid := true;
    owner_port := p;
    owner_core := c;
  end;
endruleset;

-- a core answers its oldest snoop, and the ack reaches the scoreboard in the same step
ruleset p: port_t; c: core_t do
  rule "answer"
    snoops[p][c].count > 0 & !link_reset[p] & !beats[p].valid
  ==>
  var s: snoop_t;
      e: entry_t;
      has_line: boolean;
      accept: boolean;
  begin
    s := snoops[p][c].item[0];
    snoops[p][c].count := snoops[p][c].count - 1;
    for i: 0..QUEUE_DEPTH-2 do
      if i < snoops[p][c].count then
        snoops[p][c].item[i] := snoops[p][c].item[i + 1];
      endif;
    endfor;
    undefine snoops[p][c].item[snoops[p][c].count];
    e := s.entry;

    -- core
    assert s.life != done_ok "a snoop acts on a core after its request completed normally";
    has_line := owner_valid & owner_port = p & owner_core = c;
    cover has_line & s.life = done_err & s.kind = invalidate "line given up to a request completed with status 1 or 2";
    if has_line & s.kind = invalidate then
      owner_valid := false;
      undefine owner_port;
      undefine owner_core;
    endif;

    -- owner data
    if has_line then
      accept := attempt(e, p, s.lag) & (!ONE_LINE | !entries[e].data_received);
      beats[p].valid := true;
      beats[p].entry := e;
      beats[p].lag := s.lag;
      beats[p].dirty := s.kind = invalidate;
      beats[p].life := s.life;
      beats[p].owed_to_request := s.life = live & entries[e].lines = 0;
      beats[p].reused := false;
      if DECIDE_AT_ACK then
        beats[p].accepted := accept;
        if accept then
          entries[e].data_received := true;
          entries[e].line_pending := true;
        endif;
      endif;
      cover s.life = live & !accept "second line of a request discarded";
    endif;

    -- scoreboard
    assert entries[e].state = busy | s.life != live "an ack of a live request finds its entry finished";
    alias x: entries[e].port[p] do
      if s.lag = 0 & x.owed[c] then
        assert entries[e].state != busy | s.life = live "an old attempt's ack clears an owed bit of a new life";
        x.owed[c] := false;
        if !port_owes(e, p) then
          undefine x.timer;
          if !entry_owes(e) then
            complete(e, entries[e].port_reset ? 2 : 0);
          endif;
        endif;
      else
        cover s.life = live & s.lag != 0 "late ack of an earlier attempt dropped";
        cover s.life != live "ack of a finished request dropped";
      endif;
    endalias;
  end;

  rule "snoop lost"
    LOST_SNOOPS & snoops[p][c].count > 0 & !link_reset[p]
  ==>
  begin
    snoops[p][c].count := snoops[p][c].count - 1;
    for i: 0..QUEUE_DEPTH-2 do
      if i < snoops[p][c].count then
        snoops[p][c].item[i] := snoops[p][c].item[i + 1];
      endif;
    endfor;
    undefine snoops[p][c].item[snoops[p][c].count];
  end;

  -- snoops that had not left the adapter when its link reset
  rule "undelivered snoop flushed"
    link_reset[p] & snoops[p][c].count > 0
  ==>
  begin
    snoops[p][c].count := snoops[p][c].count - 1;
    undefine snoops[p][c].item[snoops[p][c].count];
  end;
endruleset;

ruleset p: port_t do
  rule "line written"
    beats[p].valid
  ==>
  var e: entry_t;
      accept: boolean;
  begin
    e := beats[p].entry;
    if DECIDE_AT_ACK then
      accept := beats[p].accepted;
    else
      accept := attempt(e, p, beats[p].lag) & (!ONE_LINE | !entries[e].data_received);
      if accept then
        entries[e].data_received := true;
      endif;
    endif;

    if accept then
      assert beats[p].life = live & !beats[p].reused "a line is sent under another request";
      assert entries[e].lines = 0 "a request sends two lines";
      entries[e].lines := 1;
      entries[e].line_pending := false;
      try_release(e);
    else
      assert !beats[p].owed_to_request "the line of the live request is discarded";
      assert !beats[p].dirty | beats[p].life = done_err "a modified line is discarded";
      cover beats[p].dirty "modified line lost after a completion with status 1 or 2";
    endif;
    undefine beats[p];
    beats[p].valid := false;
  end;
endruleset;

-- time-out and reissue
ruleset e: entry_t; p: port_t do
  rule "time-out"
    entries[e].state = busy &
    !isundefined(entries[e].port[p].timer) &
    entries[e].port[p].timer = EXPIRY_TICKS &
    (entries[e].port[p].reissues = RETRY |
     forall c: core_t do
       !entries[e].port[p].owed[c] | snoops[p][c].count < QUEUE_DEPTH
     endforall)
  ==>
  begin
    alias x: entries[e] do
      if x.port[p].reissues < RETRY then
        if REISSUE_ADVANCES then
          advance(e, p);
        endif;
        x.port[p].reissues := x.port[p].reissues + 1;
        x.port[p].timer := 0;
        x.reissued := true;
        if HOLD_FROM_LAST_SNOOP then
          x.quiet := 0;
        endif;
        for c: core_t do
          if x.port[p].owed[c] then
            send(e, p, c);
          endif;
        endfor;
      else
        complete(e, 1);
      endif;
    endalias;
  end;
endruleset;

-- a tick cannot pass a snoop that is due, which bounds every answer
rule "tick"
  !message_overdue()
==>
begin
  for p: port_t do
    for c: core_t do
      for i: 0..QUEUE_DEPTH-1 do
        if i < snoops[p][c].count then
          snoops[p][c].item[i].age := snoops[p][c].item[i].age + 1;
        endif;
      endfor;
    endfor;
  endfor;

  for e: entry_t do
    alias x: entries[e] do
      if x.state = busy then
        for p: port_t do
          if !isundefined(x.port[p].timer) & x.port[p].timer < EXPIRY_TICKS then
            x.port[p].timer := x.port[p].timer + 1;
          endif;
        endfor;
      endif;
      if x.state != idle & !isundefined(x.quiet) & x.quiet < HOLD_TICKS then
        x.quiet := x.quiet + 1;
      endif;
    endalias;
    try_release(e);
  endfor;
end;

ruleset p: port_t do
  rule "link reset"
    LINK_RESETS & !link_reset[p]
  ==>
  begin
    link_reset[p] := true;
    for e: entry_t do
      if entries[e].state = busy & port_owes(e, p) then
        for c: core_t do
          entries[e].port[p].owed[c] := false;
        endfor;
        undefine entries[e].port[p].timer;
        entries[e].port_reset := true;
        if !entry_owes(e) then
          complete(e, 2);
        endif;
      endif;
    endfor;
  end;

  rule "link up"
    link_reset[p]
  ==>
  begin
    link_reset[p] := false;
  end;
endruleset;

invariant "free list holds idle entries"
  forall i: 0..ENTRIES-1 do
    i >= free_count | entries[free_list[i]].state = idle
  endforall;

liveness "every entry returns to the free list"
  forall e: entry_t do entries[e].state = idle endforall;
