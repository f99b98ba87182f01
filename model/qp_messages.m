-- Queue-pair checker, transport messages

-- One request stream of one connection: side A sends requests on lane 0 and
-- side B answers on lane 1. Both lanes are tapped ahead of any loss, so the
-- checker sees every packet in wire order. PSNs are taken modulo 8 with a
-- window of 4, the smallest size at which a retry, a NAK and a read of three
-- responses overlap in one window.

const
  PSN_MOD: 8;
  WINDOW: 4;
  MAX_OUTSTANDING: 3;
  MAX_COUNT: 3;
  REQUEST_WIRE: 3;
  RESPONSE_WIRE: 4;
  MAX_DROPS: 2;

type
  psn_t: 0..PSN_MOD-1;
  distance_t: 0..PSN_MOD-1;
  count_t: 1..MAX_COUNT;
  kind_t: enum { REQ_SEND, REQ_READ, ACK, NAK, RD_FIRST, RD_MIDDLE, RD_LAST, RD_ONLY };
  message_t: record
    kind: kind_t;
    psn: psn_t;
    count: count_t;
  end;
  request_wire_t: record
    length: 0..REQUEST_WIRE;
    slot: array [0..REQUEST_WIRE-1] of message_t;
  end;
  response_wire_t: record
    length: 0..RESPONSE_WIRE;
    slot: array [0..RESPONSE_WIRE-1] of message_t;
  end;
  request_record_t: record
    is_read: boolean;
    count: count_t;
  end;
  tap_t: enum { TAP_NORMAL, TAP_LOSING, TAP_RESTARTED };
  entry_t: record
    expected: psn_t;
    unacknowledged: psn_t;
    expected_known: boolean;
    unacknowledged_known: boolean;
    in_response: boolean;
    nak_pending: boolean;
  end;

var
  -- requester (side A)
  next_new: psn_t;
  oldest: psn_t;
  next_send: psn_t;
  requests: array [psn_t] of request_record_t;

  -- responder (side B)
  responder_expected: psn_t;
  nak_sent: boolean;

  -- wires after the tap
  to_responder: request_wire_t;
  to_requester: response_wire_t;

  -- checker entry (A, k) and what the environment has done
  entry: entry_t;
  tap: tap_t;
  drops: 0..MAX_DROPS;
  nak_seen: boolean;
  nak_checked: boolean;
  resend_after_nak: boolean;
  first_after_nak: boolean;

function distance(low: psn_t; high: psn_t): distance_t;
begin
  return (high + PSN_MOD - low) % PSN_MOD;
end;

function advance(p: psn_t; n: distance_t): psn_t;
begin
  return (p + n) % PSN_MOD;
end;

function behind(p: psn_t; reference: psn_t): boolean;
begin
  return distance(reference, p) >= WINDOW;
end;

-- PSN p lies in [low, high)
function inside(p: psn_t; low: psn_t; high: psn_t): boolean;
begin
  return distance(low, p) < distance(low, high);
end;

-- Checker classification

procedure check_request(p: psn_t; count: count_t; resend: boolean);
var
  d: distance_t;
begin
  if entry.expected_known then
    d := distance(entry.expected, p);
  else
    d := 0;
  endif;

  -- retry after a NAK
  if entry.nak_pending & entry.unacknowledged_known & p = entry.unacknowledged then
    assert resend & nak_seen "NAK retry flagged on a new request";
    nak_checked := false;
    entry.nak_pending := false;
    entry.expected := advance(p, count);
    entry.expected_known := true;

  -- first request to an empty entry
  elsif !entry.expected_known then
    assert !(first_after_nak & nak_checked) "NAK retry missed";
    entry.expected := advance(p, count);
    entry.expected_known := true;

  -- in order
  elsif d = 0 then
    assert !(first_after_nak & nak_checked) "NAK retry missed";
    entry.expected := advance(p, count);

  -- gap
  elsif d < WINDOW then
    error "gap flagged on a connection that the tap saw whole";

  -- duplicate
  else
    assert resend "duplicate flagged on a new request";
    assert !resend_after_nak "duplicate flagged on a resend that follows a NAK";
    assert !(first_after_nak & nak_checked) "NAK retry missed";
  endif;
end;

procedure take_response(p: psn_t; open_response: boolean);
begin
  entry.unacknowledged := advance(p, 1);
  entry.unacknowledged_known := true;
  entry.in_response := open_response;
  entry.nak_pending := false;
end;

procedure take_nak(p: psn_t);
begin
  nak_checked := true;
  entry.unacknowledged := p;
  entry.unacknowledged_known := true;
  entry.in_response := false;
  entry.nak_pending := true;
end;

procedure check_response(m: message_t);
begin
  switch m.kind
  case ACK:
    if !entry.unacknowledged_known then
      take_response(m.psn, false);
    elsif entry.expected_known then
      if inside(m.psn, entry.unacknowledged, entry.expected) then
        take_response(m.psn, false);
      endif;
    elsif !behind(m.psn, entry.unacknowledged) then
      take_response(m.psn, false);
    endif;

  case NAK:
    if !entry.unacknowledged_known then
      take_nak(m.psn);
    elsif entry.expected_known then
      if distance(entry.unacknowledged, m.psn) <= distance(entry.unacknowledged, entry.expected) then
        take_nak(m.psn);
      endif;
    elsif !behind(m.psn, entry.unacknowledged) then
      take_nak(m.psn);
    endif;

  case RD_FIRST, RD_ONLY:
    if !entry.unacknowledged_known then
      take_response(m.psn, m.kind = RD_FIRST);
    elsif behind(m.psn, entry.unacknowledged) then
      -- duplicate response to a read executed again
    elsif entry.in_response then
      error "read response order: FIRST or ONLY inside a response";
    elsif entry.expected_known & !inside(m.psn, entry.unacknowledged, entry.expected) then
      error "read response order: response beyond the expected PSN";
    else
      take_response(m.psn, m.kind = RD_FIRST);
    endif;

  case RD_MIDDLE, RD_LAST:
    if !entry.unacknowledged_known then
      take_response(m.psn, m.kind = RD_MIDDLE);
    elsif entry.in_response & m.psn = entry.unacknowledged then
      take_response(m.psn, m.kind = RD_MIDDLE);
    elsif behind(m.psn, entry.unacknowledged) then
      -- duplicate response to a read executed again
    else
      error "read response order: MIDDLE or LAST out of sequence";
    endif;

  else
    error "request kind on the response lane";
  endswitch;
end;

-- Wires, with the tap ahead of them

procedure send_request(m: message_t; resend: boolean);
begin
  assert to_responder.length < REQUEST_WIRE "request wire overflow";
  to_responder.slot[to_responder.length] := m;
  to_responder.length := to_responder.length + 1;
  if tap != TAP_LOSING then
    check_request(m.psn, m.count, resend);
  endif;
  first_after_nak := false;
end;

procedure send_response(kind: kind_t; p: psn_t);
var
  m: message_t;
begin
  m.kind := kind;
  m.psn := p;
  m.count := 1;
  if kind = NAK then
    nak_seen := true;
  endif;
  assert to_requester.length < RESPONSE_WIRE "response wire overflow";
  to_requester.slot[to_requester.length] := m;
  to_requester.length := to_requester.length + 1;
  if tap != TAP_LOSING then
    check_response(m);
  endif;
end;

procedure pop_request_wire();
begin
  for i: 0..REQUEST_WIRE-2 do
    to_responder.slot[i] := to_responder.slot[i+1];
  endfor;
  to_responder.length := to_responder.length - 1;
  undefine to_responder.slot[to_responder.length];
end;

procedure pop_response_wire();
begin
  for i: 0..RESPONSE_WIRE-2 do
    to_requester.slot[i] := to_requester.slot[i+1];
  endfor;
  to_requester.length := to_requester.length - 1;
  undefine to_requester.slot[to_requester.length];
end;

procedure send_read_responses(p: psn_t; count: count_t);
begin
  if count = 1 then
    send_response(RD_ONLY, p);
  else
    send_response(RD_FIRST, p);
    for i: 1..MAX_COUNT-1 do
      if i < count - 1 then
        send_response(RD_MIDDLE, advance(p, i));
      endif;
    endfor;
    send_response(RD_LAST, advance(p, count - 1));
  endif;
end;

-- Requester bookkeeping

procedure retire_to(p: psn_t);
begin
  while oldest != p do
    undefine requests[oldest];
    oldest := advance(oldest, 1);
  endwhile;
  if !inside(next_send, oldest, next_new) & next_send != next_new then
    next_send := oldest;
  endif;
end;

startstate
begin
  next_new := 0;
  oldest := 0;
  next_send := 0;
  undefine requests;
  responder_expected := 0;
  nak_sent := false;
  to_responder.length := 0;
  undefine to_responder.slot;
  to_requester.length := 0;
  undefine to_requester.slot;
  entry.expected := 0;
  entry.unacknowledged := 0;
  entry.expected_known := true;
  entry.unacknowledged_known := true;
  entry.in_response := false;
  entry.nak_pending := false;
  tap := TAP_NORMAL;
  drops := 0;
  nak_seen := false;
  nak_checked := false;
  resend_after_nak := false;
  first_after_nak := false;
end;

-- New requests
ruleset read: boolean; count: count_t do
  rule "requester sends a new request"
    next_send = next_new & !first_after_nak
    & distance(oldest, next_new) + count <= MAX_OUTSTANDING
    & to_responder.length < REQUEST_WIRE
    & (read | count = 1)
  ==>
  var
    m: message_t;
  begin
    requests[next_new].is_read := read;
    requests[next_new].count := count;
    m.kind := read ? REQ_READ : REQ_SEND;
    m.psn := next_new;
    m.count := count;
    next_new := advance(next_new, count);
    next_send := next_new;
    resend_after_nak := false;
    send_request(m, false);
  end;
end;

-- Retransmission
rule "requester resends"
  next_send != next_new & to_responder.length < REQUEST_WIRE
==>
var
  m: message_t;
begin
  assert !isundefined(requests[next_send].count) "resend from inside a request";
  m.kind := requests[next_send].is_read ? REQ_READ : REQ_SEND;
  m.psn := next_send;
  m.count := requests[next_send].count;
  next_send := advance(next_send, m.count);
  send_request(m, true);
end;

rule "requester times out"
  oldest != next_new & to_responder.length = 0 & to_requester.length = 0
==>
begin
  next_send := oldest;
  resend_after_nak := false;
  first_after_nak := false;
end;

-- Responder
rule "responder takes a request"
  to_responder.length > 0 & to_requester.length + MAX_COUNT <= RESPONSE_WIRE
==>
var
  m: message_t;
begin
  m := to_responder.slot[0];
  pop_request_wire();

  if m.psn = responder_expected then
    nak_sent := false;
    responder_expected := advance(m.psn, m.count);
    if m.kind = REQ_READ then
      send_read_responses(m.psn, m.count);
    else
      send_response(ACK, m.psn);
    endif;
  elsif behind(m.psn, responder_expected) then
    if m.kind = REQ_READ then
      send_read_responses(m.psn, m.count);
    else
      send_response(ACK, m.psn);
    endif;
  elsif !nak_sent then
    nak_sent := true;
    send_response(NAK, responder_expected);
  endif;
end;

-- Requester receives
rule "requester takes a response"
  to_requester.length > 0
==>
var
  m: message_t;
begin
  m := to_requester.slot[0];
  pop_response_wire();

  switch m.kind
  case ACK, RD_LAST, RD_ONLY:
    if inside(m.psn, oldest, next_new) then
      retire_to(advance(m.psn, 1));
    elsif !behind(m.psn, oldest) then
      error "response for a PSN never sent";
    endif;
  case RD_FIRST:
    if inside(m.psn, oldest, next_new) then
      retire_to(m.psn);
    elsif !behind(m.psn, oldest) then
      error "read response for a PSN never sent";
    endif;
  case RD_MIDDLE:
    if !inside(m.psn, oldest, next_new) & !behind(m.psn, oldest) then
      error "read response for a PSN never sent";
    endif;
  case NAK:
    if inside(m.psn, oldest, next_new) then
      retire_to(m.psn);
      next_send := m.psn;
      resend_after_nak := nak_checked;
      first_after_nak := true;
    elsif m.psn = next_new then
      retire_to(m.psn);
    elsif !behind(m.psn, oldest) then
      error "NAK for a PSN never sent";
    endif;
  else
    error "request kind on the response wire";
  endswitch;
end;

-- Loss after the tap
rule "a request is lost after the tap"
  to_responder.length > 0 & drops < MAX_DROPS
==>
begin
  pop_request_wire();
  drops := drops + 1;
end;

rule "a response is lost after the tap"
  to_requester.length > 0 & drops < MAX_DROPS
==>
begin
  pop_response_wire();
  drops := drops + 1;
end;

-- Summaries lost ahead of the checker, then the loss summary clears the table
rule "summaries start to be lost"
  tap = TAP_NORMAL
==>
begin
  tap := TAP_LOSING;
end;

rule "loss summary clears the entry"
  tap = TAP_LOSING
==>
begin
  tap := TAP_RESTARTED;
  nak_checked := false;
  resend_after_nak := false;
  entry.expected_known := false;
  entry.unacknowledged_known := false;
  entry.in_response := false;
  entry.nak_pending := false;
  undefine entry.expected;
  undefine entry.unacknowledged;
end;

invariant "requester stays inside its window"
  distance(oldest, next_new) <= MAX_OUTSTANDING;

invariant "no NAK retry flag without a NAK"
  entry.nak_pending -> nak_seen;
