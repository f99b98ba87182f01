-- Queue-pair table pipeline, cycle by cycle

-- Two lanes of one link, cut down to three entries: rows 0 and 1 of bank 0
-- and row 0 of bank 1, so that two lanes can meet on one entry, on one bank
-- at two rows, or on two banks. Every rule is one core clock edge. An entry value
-- is a version that every update advances, so a check that reads anything
-- but its predecessor's result shows as a wrong version. Lane d's requests
-- go to entry (d, k) and its responses to (1 - d, k), so a lane input is
-- the entry itself.

const
  BANKS: 2;
  SIDES: 2;
  ENTRIES: 3;
  VERSIONS: 3;
  CLEAR_ROWS: 2;
  WATCHED: 0;
  MAX_WAIT: 3;
  DROP_OVERWRITTEN: true;

type
  lane_t: 0..1;
  entry_t: 0..ENTRIES-1;
  bank_t: 0..BANKS-1;
  version_t: 0..VERSIONS-1;
  cell_t: record
    empty: boolean;
    version: version_t;
  end;
  input_t: enum { IDLE, UPDATE, LOSS };
  summary_t: record
    valid: boolean;
    kind: input_t;
    entry: entry_t;
    wait: 0..MAX_WAIT;
  end;
  stage_t: record
    valid: boolean;
    entry: entry_t;
    skip: boolean;
    data: cell_t;
  end;
  result_t: record
    valid: boolean;
    entry: entry_t;
    result: cell_t;
  end;

var
  e1: array [lane_t] of summary_t;

  -- E2 to E5 hold at most one update of each bank, so they are kept by bank
  e2: array [bank_t] of stage_t;
  e3: array [bank_t] of stage_t;
  e4: array [bank_t] of result_t;
  shadow: array [bank_t] of result_t;
  table: array [entry_t] of cell_t;
  priority: lane_t;
  clear_pending: boolean;
  clear_busy: boolean;
  clear_row: 0..CLEAR_ROWS-1;

  -- the last result that the check stage gave for each entry
  checked: array [entry_t] of cell_t;

function bank_of(e: entry_t): bank_t;
begin
  return e / SIDES;
end;

function row_of(e: entry_t): 0..SIDES-1;
begin
  return e % SIDES;
end;

-- Only the watched entry counts versions. Entry 1 is its mirror image in
-- the same bank, and entry 2 meets a subset of its conflicts, so the others
-- only tell an empty entry from a written one.
function successor(c: cell_t; e: entry_t): cell_t;
var
  n: cell_t;
begin
  n.empty := false;
  if c.empty | e != WATCHED then
    n.version := 0;
  else
    n.version := (c.version + 1) % VERSIONS;
  endif;
  return n;
end;

function same_cell(a: cell_t; b: cell_t): boolean;
begin
  if a.empty | b.empty then
    return a.empty & b.empty;
  endif;
  return a.version = b.version;
end;

function in_flight_at_e2_e3(e: entry_t): boolean;
begin
  for l: bank_t do
    if e2[l].valid & e2[l].entry = e then
      return true;
    endif;
    if e3[l].valid & e3[l].entry = e then
      return true;
    endif;
  endfor;
  return false;
end;

function pipeline_empty(): boolean;
begin
  for l: bank_t do
    if e2[l].valid | e3[l].valid | e4[l].valid then
      return false;
    endif;
  endfor;
  return true;
end;

-- A write-back at this edge is dropped when a younger update to its entry
-- is already at E2 or E3, since that one writes later.
function write_dropped(l: bank_t): boolean;
begin
  return DROP_OVERWRITTEN & e4[l].valid & in_flight_at_e2_e3(e4[l].entry);
end;

function bank_written(b: bank_t): boolean;
begin
  for l: bank_t do
    if e4[l].valid & !write_dropped(l) & bank_of(e4[l].entry) = b then
      return true;
    endif;
  endfor;
  return false;
end;

procedure clear_slot(var s: stage_t);
begin
  s.valid := false;
  undefine s.entry;
  undefine s.skip;
  undefine s.data;
end;

procedure clear_result(var r: result_t);
begin
  r.valid := false;
  undefine r.entry;
  undefine r.result;
end;

startstate
begin
  for l: lane_t do
    e1[l].valid := false;
    undefine e1[l].kind;
    undefine e1[l].entry;
    undefine e1[l].wait;
  endfor;
  for b: bank_t do
    clear_slot(e2[b]);
    clear_slot(e3[b]);
    clear_result(e4[b]);
    clear_result(shadow[b]);
  endfor;

  -- the banks power up with anything in them, so the reset starts a clear
  undefine table;
  undefine checked;
  priority := 0;
  clear_pending := true;
  clear_busy := false;
  clear_row := 0;
end;

-- Versions count from the table's own value, entry by entry, so that
-- states that differ only by a renumbering are one state.
procedure shift_version(var c: cell_t; amount: version_t);
begin
  if !isundefined(c.empty) then
    if !c.empty then
      c.version := (c.version + VERSIONS - amount) % VERSIONS;
    endif;
  endif;
end;

procedure normalize();
var
  amount: version_t;
begin
  for e: entry_t do
    if !isundefined(table[e].empty) then
      if !table[e].empty then
        amount := table[e].version;
        shift_version(table[e], amount);
        shift_version(checked[e], amount);
        for l: bank_t do
          if e2[l].valid & e2[l].entry = e then
            shift_version(e2[l].data, amount);
          endif;
          if e3[l].valid & e3[l].entry = e then
            shift_version(e3[l].data, amount);
          endif;
          if e4[l].valid & e4[l].entry = e then
            shift_version(e4[l].result, amount);
          endif;
          if shadow[l].valid & shadow[l].entry = e then
            shift_version(shadow[l].result, amount);
          endif;
        endfor;
      endif;
    endif;
  endfor;
end;

ruleset input0: input_t; entry0: entry_t; input1: input_t; entry1: entry_t do
  -- A loss summary takes one path whichever lane it arrives on, so only
  -- lane 0 offers one.
  rule "core clock edge"
    (input0 = UPDATE | entry0 = 0) & (input1 = UPDATE | entry1 = 0) & input1 != LOSS
  ==>
  var
    check_result: array [bank_t] of result_t;
    seen: cell_t;
    matches: 0..2;
    eligible: array [lane_t] of boolean;
    skip: array [lane_t] of boolean;
    granted: array [lane_t] of boolean;
    consumed: array [lane_t] of boolean;
    next_e2: array [bank_t] of stage_t;
    writes: array [bank_t] of 0..2;
    start_clear: boolean;
    b: bank_t;
  begin
    -- check stage, E3 to E4, with the bypass
    for l: bank_t do
      if e3[l].valid then
        matches := 0;
        for m: bank_t do
          if e4[m].valid & e4[m].entry = e3[l].entry then
            matches := matches + 1;
            seen := e4[m].result;
          endif;
        endfor;
        assert matches <= 1 "two E4 results for one entry";
        if matches = 0 then
          for m: bank_t do
            if shadow[m].valid & shadow[m].entry = e3[l].entry then
              matches := matches + 1;
              seen := shadow[m].result;
            endif;
          endfor;
          assert matches <= 1 "two write shadows for one entry";
        endif;
        if matches = 0 then
          assert !e3[l].skip "skipped read with nothing to forward";
          seen := e3[l].data;
        endif;
        assert !isundefined(seen.empty) "check reads a row that was never written";
        assert same_cell(seen, checked[e3[l].entry]) "check does not see its predecessor's result";
        check_result[l].valid := true;
        check_result[l].entry := e3[l].entry;
        check_result[l].result := successor(seen, e3[l].entry);
        checked[e3[l].entry] := successor(seen, e3[l].entry);
      else
        clear_result(check_result[l]);
      endif;
    endfor;

    -- write-back at E5, and the write shadow
    for c: bank_t do
      writes[c] := 0;
    endfor;
    for l: bank_t do
      if e4[l].valid & !write_dropped(l) then
        b := bank_of(e4[l].entry);
        writes[b] := writes[b] + 1;
      endif;
    endfor;
    for c: bank_t do
      assert writes[c] <= 1 "two write-backs meet in a bank";
    endfor;

    -- admission from E1 to E2
    start_clear := false;
    for c: bank_t do
      clear_slot(next_e2[c]);
    endfor;
    for l: lane_t do
      eligible[l] := false;
      skip[l] := false;
      granted[l] := false;
      consumed[l] := false;
      if e1[l].valid then
        if e1[l].kind = LOSS then
          start_clear := true;
          consumed[l] := true;
        elsif clear_pending | clear_busy then
          consumed[l] := true;
        else
          skip[l] := in_flight_at_e2_e3(e1[l].entry);
          eligible[l] := skip[l] | !bank_written(bank_of(e1[l].entry));
        endif;
      endif;
    endfor;
    if eligible[0] & eligible[1] & bank_of(e1[0].entry) = bank_of(e1[1].entry) then
      granted[priority] := true;
      priority := 1 - priority;
    else
      granted[0] := eligible[0];
      granted[1] := eligible[1];
    endif;

    -- stream and two-lane rate
    for l: lane_t do
      if e1[l].valid & e1[l].kind = UPDATE & !clear_pending & !clear_busy
         & e2[bank_of(e1[l].entry)].valid & e2[bank_of(e1[l].entry)].entry = e1[l].entry
         & !(e1[1-l].valid & e1[1-l].kind = UPDATE & bank_of(e1[1-l].entry) = bank_of(e1[l].entry)) then
        assert granted[l] "an update to the entry admitted one cycle earlier waits";
      endif;
    endfor;
    if eligible[0] & eligible[1] & bank_of(e1[0].entry) != bank_of(e1[1].entry) then
      assert granted[0] & granted[1] "two updates to different free banks do not both enter";
    endif;

    for l: lane_t do
      if granted[l] then
        consumed[l] := true;
        b := bank_of(e1[l].entry);
        assert !next_e2[b].valid "two updates enter one bank in one cycle";
        next_e2[b].valid := true;
        next_e2[b].entry := e1[l].entry;
        next_e2[b].skip := skip[l];
        if !skip[l] then
          assert !bank_written(bank_of(e1[l].entry)) "a read meets a write-back";
          next_e2[b].data := table[e1[l].entry];
        endif;
      endif;
    endfor;

    -- bank writes take effect at this edge
    for l: bank_t do
      if e4[l].valid & !write_dropped(l) then
        assert !clear_busy "a write-back meets the clear";
        table[e4[l].entry] := e4[l].result;
      endif;
    endfor;

    -- clear, one row of every bank a cycle
    if clear_busy then
      for e: entry_t do
        if row_of(e) = clear_row then
          table[e].empty := true;
          undefine table[e].version;
        endif;
      endfor;
      if clear_row = CLEAR_ROWS - 1 then
        clear_busy := false;
        clear_row := 0;
      else
        clear_row := clear_row + 1;
      endif;
    elsif clear_pending & pipeline_empty() then
      clear_pending := false;
      clear_busy := true;
      clear_row := 0;
      for e: entry_t do
        checked[e].empty := true;
        undefine checked[e].version;
      endfor;
    endif;
    if start_clear & !clear_busy then
      clear_pending := true;
    endif;

    -- pipeline registers
    for l: bank_t do
      shadow[l] := e4[l];
      e4[l] := check_result[l];
      e3[l] := e2[l];
      e2[l] := next_e2[l];
    endfor;

    -- E1 takes a new summary where the old one left. The lanes are
    -- symmetric, so only lane 1 counts how long it waits.
    for l: lane_t do
      if e1[l].valid & !consumed[l] then
        if l = 1 then
          assert e1[l].wait < MAX_WAIT "a lane waits too long";
          e1[l].wait := e1[l].wait + 1;
        endif;
      else
        e1[l].valid := false;
        undefine e1[l].kind;
        undefine e1[l].entry;
        undefine e1[l].wait;
      endif;
    endfor;
    if !e1[0].valid & input0 != IDLE then
      e1[0].valid := true;
      e1[0].kind := input0;
      if input0 = UPDATE then
        e1[0].entry := entry0;
      endif;
    endif;
    if !e1[1].valid & input1 != IDLE then
      e1[1].valid := true;
      e1[1].kind := input1;
      e1[1].wait := 0;
      if input1 = UPDATE then
        e1[1].entry := entry1;
      endif;
    endif;

    normalize();
  end;
end;

invariant "the clear finds the pipeline empty"
  clear_busy -> pipeline_empty();
