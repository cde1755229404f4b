const
  ENTRIES: 4;
  CORES: 2;
  SLOTS: 2;
  ALLOCATION_GAP: 1;

  -- design rules, false only in the fault runs
  ACK_PRIORITY_ALWAYS: true;
  INTAKE_WAITS_FOR_ROOM: true;
  WRITE_BACK_BYPASS: true;
  ALLOCATION_BYPASS: true;
  MERGE_SLOT: true;
  DROP_SLOT_AT_END: true;

type
  entry_t: 0..ENTRIES-1;
  mask_t: 0..(1 << CORES) - 1;
  cores_t: 1..(1 << CORES) - 1;
  slot_t: 0..SLOTS-1;
  bank_t: 0..1;
  read_t: enum { no_read, ack_read, reissue_read };
  gap_t: 0..ALLOCATION_GAP-1;

  word_t: record
    valid: boolean;
    entry: entry_t;
    mask: mask_t;
  end;

  -- read captured at the last edge, with the bypass chosen then
  check_t: record
    kind: read_t;
    entry: entry_t;
    cores: cores_t;
    bypass: boolean;
    data: mask_t;
  end;

var
  macro: array [entry_t] of mask_t;
  slot: array [slot_t] of word_t;
  check: check_t;
  allocation_wait: gap_t;

  -- per-entry registers
  live: array [entry_t] of boolean;
  pending: array [entry_t] of boolean;

  -- abstract owed mask, one update per ack in arrival order
  owed: array [entry_t] of mask_t;

function bank(e: entry_t): bank_t;
begin
  return e % 2;
end;

function without(mask: mask_t; cores: cores_t): mask_t;
var result: mask_t;
begin
  result := 0;
  for bit: 0..CORES-1 do
    if (mask / (1 << bit)) % 2 = 1 & (cores / (1 << bit)) % 2 = 0 then
      result := result + (1 << bit);
    endif;
  endfor;
  return result;
end;

function slot_count(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slot[s].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function slot_hits(e: entry_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slot[s].valid & slot[s].entry = e then n := n + 1; endif;
  endfor;
  return n;
end;

-- the word as the next read would see it
function word(e: entry_t): mask_t;
begin
  for s: slot_t do
    if slot[s].valid & slot[s].entry = e then
      return slot[s].mask;
    endif;
  endfor;
  return macro[e];
end;

startstate "reset"
begin
  undefine macro;
  for s: slot_t do
    slot[s].valid := false;
    undefine slot[s].entry;
    undefine slot[s].mask;
  endfor;
  check.kind := no_read;
  undefine check.entry;
  undefine check.cores;
  undefine check.bypass;
  undefine check.data;
  allocation_wait := 0;
  for e: entry_t do
    live[e] := false;
    pending[e] := false;
    undefine owed[e];
  endfor;
end;

-- one core cycle: an ack or a reissue read, and an allocation
procedure cycle(read_kind: read_t; read_entry: entry_t; cores: cores_t;
                allocate: boolean; new_entry: entry_t; new_cores: cores_t);
var e: entry_t;
    old: mask_t;
    remaining: mask_t;
    write_back: boolean;
    write_back_entry: entry_t;
    write_back_data: mask_t;
    slot_write: array [slot_t] of boolean;
    bank_busy: array [bank_t] of boolean;
    merged: array [slot_t] of boolean;
    full: boolean;
    bypass: boolean;
    bypass_data: mask_t;
    pushed: boolean;
begin
  write_back := false;
  for b: bank_t do bank_busy[b] := false; endfor;
  for s: slot_t do
    slot_write[s] := false;
    merged[s] := false;
  endfor;

  -- update stage
  if check.kind != no_read then
    e := check.entry;
    -- an entry cannot end and be taken again between the read and this check
    if live[e] then
      assert check.bypass | !isundefined(check.data) "an owed mask is read while its word is written";
      old := check.data;
      assert old = owed[e] "a read after bypass differs from the owed mask";

      if check.kind = ack_read then
        remaining := without(old, check.cores);
        owed[e] := without(owed[e], check.cores);
        write_back := true;
        write_back_entry := e;
        write_back_data := remaining;
        bank_busy[bank(e)] := true;
        if old != 0 & remaining = 0 then
          assert pending[e] "pending clears twice";
          pending[e] := false;
          live[e] := false;
        endif;
      endif;
    endif;
  endif;

  -- an ack write-back carries a buffered word of its own entry
  if write_back & MERGE_SLOT then
    for s: slot_t do
      if slot[s].valid & slot[s].entry = write_back_entry then
        merged[s] := true;
      endif;
    endfor;
  endif;

  cover exists s: slot_t do merged[s] endexists "write-back carries a buffered word";

  -- allocation writes take a bank that no write-back uses
  full := slot_count() = SLOTS;
  cover full "allocation buffer full";
  for s: slot_t do
    if slot[s].valid & !merged[s] then
      if !bank_busy[bank(slot[s].entry)] then
        slot_write[s] := true;
        bank_busy[bank(slot[s].entry)] := true;
      elsif !ACK_PRIORITY_ALWAYS & full & s = 0 &
            write_back & bank(write_back_entry) = bank(slot[s].entry) then
        -- the buffer wins its bank and the write-back is lost
        slot_write[s] := true;
        write_back := false;
      endif;
    endif;
  endfor;

  cover exists s: slot_t do slot[s].valid & !merged[s] & !slot_write[s] endexists
    "allocation write waits for its bank";

  -- read stage, compared with this edge's writes
  if read_kind != no_read then
    bypass := false;
    if WRITE_BACK_BYPASS & write_back & write_back_entry = read_entry then
      bypass := true;
      bypass_data := write_back_data;
      cover read_kind = ack_read "back-to-back acks of one entry";
    elsif ALLOCATION_BYPASS & slot_hits(read_entry) > 0 then
      assert slot_hits(read_entry) = 1 "two buffered words for one entry";
      bypass := true;
      bypass_data := word(read_entry);
      cover read_kind = ack_read "ack of a word in the allocation buffer";
      cover read_kind = reissue_read "reissue read of a word in the allocation buffer";
    endif;
    check.kind := read_kind;
    check.entry := read_entry;
    check.cores := cores;
    check.bypass := bypass;
    -- a word written at the same edge reads back as unknown
    if bypass then
      check.data := bypass_data;
    elsif isundefined(macro[read_entry]) |
          (write_back & write_back_entry = read_entry) |
          exists s: slot_t do slot_write[s] & slot[s].entry = read_entry endexists then
      undefine check.data;
    else
      check.data := macro[read_entry];
    endif;
  else
    check.kind := no_read;
    undefine check.entry;
    undefine check.cores;
    undefine check.bypass;
    undefine check.data;
  endif;

  -- edge
  if write_back then
    macro[write_back_entry] := write_back_data;
  endif;
  for s: slot_t do
    if slot_write[s] then
      macro[slot[s].entry] := slot[s].mask;
    endif;
    if slot_write[s] | merged[s] then
      slot[s].valid := false;
      undefine slot[s].entry;
      undefine slot[s].mask;
    endif;
  endfor;

  if allocate then
    assert slot_count() < SLOTS "allocation buffer overflow";
    pushed := false;
    for s: slot_t do
      if !slot[s].valid & !pushed then
        slot[s].valid := true;
        slot[s].entry := new_entry;
        slot[s].mask := new_cores;
        pushed := true;
      endif;
    endfor;
    live[new_entry] := true;
    pending[new_entry] := true;
    owed[new_entry] := new_cores;
    allocation_wait := ALLOCATION_GAP - 1;
  elsif allocation_wait > 0 then
    allocation_wait := allocation_wait - 1;
  endif;

  -- words of free entries carry no meaning
  for x: entry_t do
    if !live[x] then
      undefine macro[x];
      undefine owed[x];
    endif;
  endfor;
end;

function can_allocate(e: entry_t): boolean;
begin
  return !live[e] & allocation_wait = 0 &
         (!INTAKE_WAITS_FOR_ROOM | slot_count() < SLOTS);
end;

rule "idle cycle"
  true
==>
begin
  cycle(no_read, 0, 1, false, 0, 1);
end;

ruleset new_entry: entry_t; new_cores: cores_t do
  rule "allocation"
    can_allocate(new_entry)
  ==>
  begin
    cycle(no_read, 0, 1, true, new_entry, new_cores);
  end;
endruleset;

ruleset e: entry_t; cores: cores_t do
  rule "ack"
    live[e]
  ==>
  begin
    cycle(ack_read, e, cores, false, 0, 1);
  end;
endruleset;

ruleset e: entry_t; cores: cores_t; new_entry: entry_t; new_cores: cores_t do
  rule "ack and allocation"
    live[e] & can_allocate(new_entry)
  ==>
  begin
    cycle(ack_read, e, cores, true, new_entry, new_cores);
  end;
endruleset;

ruleset e: entry_t do
  rule "reissue read"
    live[e]
  ==>
  begin
    cycle(reissue_read, e, 1, false, 0, 1);
  end;
endruleset;

ruleset e: entry_t; new_entry: entry_t; new_cores: cores_t do
  rule "reissue read and allocation"
    live[e] & can_allocate(new_entry)
  ==>
  begin
    cycle(reissue_read, e, 1, true, new_entry, new_cores);
  end;
endruleset;

-- completion with status 1 or 2, at an edge
ruleset e: entry_t do
  rule "entry ends"
    live[e]
  ==>
  begin
    live[e] := false;
    pending[e] := false;
    undefine owed[e];
    undefine macro[e];
    if DROP_SLOT_AT_END then
      for s: slot_t do
        if slot[s].valid & slot[s].entry = e then
          slot[s].valid := false;
          undefine slot[s].entry;
          undefine slot[s].mask;
        endif;
      endfor;
    endif;
  end;
endruleset;

invariant "macros and buffer hold the owed masks"
  forall e: entry_t do
    !live[e] | word(e) = owed[e]
  endforall;

invariant "pending follows the owed mask"
  forall e: entry_t do
    pending[e] = (live[e] & owed[e] != 0)
  endforall;

liveness "every allocation write reaches its macro"
  slot_count() = 0;
