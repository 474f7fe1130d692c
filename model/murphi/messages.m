-- Selective repeat of one queue pair over a lossy link, at message level

const
  WINDOW : 8;
  SPACE : 16;
  HALF : 8;
  START_PSN : 12;
  PACKETS : 7;
  MESSAGES : 6;
  SEND_WINDOW : 8;
  RECORDS : 4;
  DATA_LINK : 2;
  ACK_LINK : 1;

type
  psn_t : 0..SPACE-1;
  distance_t : 0..SPACE-1;
  index_t : 0..PACKETS-1;
  count_t : 0..PACKETS;
  offset_t : 0..WINDOW-1;
  record_t : 0..RECORDS-1;
  range_index_t : 0..3;
  message_count_t : 0..MESSAGES;
  kind_t : enum { ACK, NAK, DUPLICATE };
  syndrome_t : enum { NONE, SEQUENCE, RESOURCE, INVALID_QP };

  range_t : record
    first_offset : offset_t;
    last_offset : offset_t;
  end;

  ack_t : record
    kind : kind_t;
    syndrome : syndrome_t;
    cumulative : psn_t;
    ranges : 0..4;
    sack : array [range_index_t] of range_t;
    highest : 0..WINDOW;
  end;

var
  -- receiver
  expected : psn_t;
  highest : psn_t;
  received : array [offset_t] of boolean;
  records : array [record_t] of offset_t;

  -- sender
  acked : count_t;
  sent : count_t;
  selected : array [index_t] of boolean;

  -- links
  in_flight : array [index_t] of boolean;
  acks : array [0..ACK_LINK-1] of ack_t;

  -- reference
  placed : array [index_t] of boolean;
  completed : message_count_t;

-- Message layout: message 0 is packets 0 and 1, every later message one packet
function is_last(i : index_t) : boolean;
begin
  return i != 0;
end;

function end_of(m : message_count_t) : index_t;
begin
  return m + 1;
end;

function first_of(m : message_count_t) : index_t;
begin
  if m = 0 then
    return 0;
  end;
  return m + 1;
end;

function psn_of(i : count_t) : psn_t;
begin
  return (START_PSN + i) % SPACE;
end;

function index_of(p : psn_t) : distance_t;
begin
  return (p - START_PSN + SPACE) % SPACE;
end;

function distance(origin : psn_t; target : psn_t) : distance_t;
begin
  return (target - origin + SPACE) % SPACE;
end;

-- Reference checks at the outputs
procedure place(p : psn_t);
var i : distance_t;
begin
  i := index_of(p);
  if i >= PACKETS then
    error "placement of a PSN that was never sent";
  end;
  if placed[i] then
    error "PSN placed twice";
  end;
  placed[i] := true;
end;

procedure complete(count : 0..RECORDS+1; last_psn : psn_t);
begin
  if count < 1 | count > RECORDS + 1 then
    error "completion count out of range";
  end;
  if completed + count > MESSAGES then
    error "more completions than messages";
  end;
  for m := completed to completed + count - 1 do
    for i := first_of(m) to end_of(m) do
      if !placed[i] then
        error "message completed before all its packets were placed";
      end;
    end;
  end;
  if last_psn != psn_of(end_of(completed + count - 1)) then
    error "completion names the wrong last PSN";
  end;
  completed := completed + count;
end;

-- Records are interchangeable, so they are kept sorted to keep one state per set
procedure sort_records();
var value : array [record_t] of offset_t;
    used : 0..RECORDS;
    smallest : 0..WINDOW;
    choice : 0..RECORDS;
begin
  used := 0;
  undefine value;
  for k : record_t do
    smallest := WINDOW;
    choice := RECORDS;
    for r : record_t do
      if !isundefined(records[r]) then
        if records[r] < smallest then
          smallest := records[r];
          choice := r;
        end;
      end;
    end;
    if choice < RECORDS then
      value[used] := smallest;
      used := used + 1;
      undefine records[choice];
    end;
  end;
  records := value;
end;

function records_in_use() : 0..RECORDS;
var used : 0..RECORDS;
begin
  used := 0;
  for r : record_t do
    if !isundefined(records[r]) then
      used := used + 1;
    end;
  end;
  return used;
end;

-- ACK request from the state after the update
procedure send_ack(kind : kind_t; syndrome : syndrome_t);
var ack : ack_t;
    slot : 0..ACK_LINK;
    in_run : boolean;
begin
  ack.kind := kind;
  ack.syndrome := syndrome;
  ack.cumulative := expected;
  ack.ranges := 0;
  for r : range_index_t do
    ack.sack[r].first_offset := 0;
    ack.sack[r].last_offset := 0;
  end;
  in_run := false;
  for i := 1 to WINDOW - 1 do
    if received[i] & !in_run & ack.ranges < 4 then
      ack.sack[ack.ranges].first_offset := i;
      ack.sack[ack.ranges].last_offset := i;
      ack.ranges := ack.ranges + 1;
      in_run := true;
    elsif received[i] & in_run then
      if ack.sack[ack.ranges - 1].first_offset != 0 & ack.sack[ack.ranges - 1].last_offset = i - 1 then
        ack.sack[ack.ranges - 1].last_offset := i;
      end;
    elsif !received[i] then
      in_run := false;
    end;
  end;
  if distance(expected, (highest + 1) % SPACE) > WINDOW then
    error "highest PSN too far from the cumulative point";
  end;
  ack.highest := distance(expected, (highest + 1) % SPACE);

  -- A full link loses the new request
  slot := ACK_LINK;
  for a := ACK_LINK - 1 to 0 by -1 do
    if isundefined(acks[a].kind) then
      slot := a;
    end;
  end;
  if slot < ACK_LINK then
    acks[slot] := ack;
  end;
end;

-- Header processing of the receiver
procedure receive(p : psn_t; last : boolean; ack_request : boolean);
var d : distance_t;
    n : 0..WINDOW;
    finished : 0..RECORDS+1;
    newest : offset_t;
    old_expected : psn_t;
    kind : kind_t;
    syndrome : syndrome_t;
    respond : boolean;
    remaining : boolean;
    taken : boolean;
begin
  d := distance(expected, p);
  old_expected := expected;
  syndrome := NONE;
  respond := true;

  if d = 0 then
    place(p);
    received[0] := true;
    if distance(expected, p) > distance(expected, highest) | distance(expected, highest) >= HALF then
      highest := p;
    end;

    -- find-first-zero advance
    n := 0;
    while n < WINDOW & received[n] do
      n := n + 1;
    end;
    for i := 0 to WINDOW - 1 do
      if i + n < WINDOW then
        received[i] := received[i + n];
      else
        received[i] := false;
      end;
    end;
    expected := (expected + n) % SPACE;

    -- message ends passed by the point
    finished := 0;
    newest := 0;
    if last then
      finished := 1;
    end;
    for r : record_t do
      if !isundefined(records[r]) then
        if records[r] < n then
          finished := finished + 1;
          if records[r] > newest then
            newest := records[r];
          end;
          undefine records[r];
        else
          records[r] := records[r] - n;
        end;
      end;
    end;
    sort_records();
    if finished = RECORDS + 1 then
      cover "five messages completed by one header" true;
    end;
    if finished > 0 then
      complete(finished, (old_expected + newest) % SPACE);
    end;

    kind := ACK;
    remaining := false;
    for i := 1 to WINDOW - 1 do
      remaining := remaining | received[i];
    end;
    respond := ack_request | remaining;

  elsif d < WINDOW then
    if received[d] then
      cover "duplicate in the window" true;
      kind := DUPLICATE;
    elsif last & records_in_use() = RECORDS then
      cover "fifth message end refused" true;
      kind := NAK;
      syndrome := RESOURCE;
    else
      place(p);
      received[d] := true;
      if distance(expected, p) > distance(expected, highest) | distance(expected, highest) >= HALF then
        highest := p;
      end;
      if last then
        taken := false;
        for r : record_t do
          if isundefined(records[r]) & !taken then
            records[r] := d;
            taken := true;
          end;
        end;
        sort_records();
      end;
      kind := ACK;
    end;

  elsif d >= HALF then
    cover "duplicate behind the window" true;
    kind := DUPLICATE;

  else
    kind := NAK;
    syndrome := SEQUENCE;
  end;

  if respond then
    send_ack(kind, syndrome);
  end;
end;

-- Sender side of an ACK request
procedure take_ack(ack : ack_t);
var c : distance_t;
    base : 0..PACKETS + WINDOW;
    i : 0..PACKETS + WINDOW;
begin
  if ack.kind = NAK & (ack.syndrome = NONE | ack.syndrome = INVALID_QP) then
    error "NAK that this queue pair cannot cause";
  end;
  if ack.kind != NAK & ack.syndrome != NONE then
    error "syndrome on an ACK or duplicate";
  end;

  c := distance(psn_of(acked), ack.cumulative);
  if c < HALF then
    if c > sent - acked then
      error "cumulative point beyond the packets sent";
    end;
    base := acked + c;
  else
    if SPACE - c > acked then
      error "cumulative point behind the first packet";
    end;
    base := acked - (SPACE - c);
  end;

  -- SACK ranges
  for r : range_index_t do
    if r < ack.ranges then
      if ack.sack[r].first_offset = 0 | ack.sack[r].last_offset < ack.sack[r].first_offset then
        error "malformed SACK range";
      end;
      if r > 0 then
        if ack.sack[r].first_offset <= ack.sack[r - 1].last_offset + 1 then
          error "SACK ranges out of order or touching";
        end;
      end;
      for o := 1 to WINDOW - 1 do
        if ack.sack[r].first_offset <= o & o <= ack.sack[r].last_offset then
          i := base + o;
          if i >= sent then
            error "SACK of a packet never sent";
          end;
          if i >= acked then
            selected[i] := true;
          end;
        end;
      end;
    elsif ack.sack[r].first_offset != 0 | ack.sack[r].last_offset != 0 then
      error "unused SACK range not zero";
    end;
  end;
  if ack.ranges = 0 then
    if ack.highest != 0 then
      error "highest set without any SACK range";
    end;
  elsif ack.ranges < 4 then
    if ack.highest != ack.sack[ack.ranges - 1].last_offset + 1 then
      error "highest does not match the last SACK range";
    end;
  elsif ack.highest < ack.sack[3].last_offset + 1 then
    error "highest below the last SACK range";
  end;

  -- cumulative point
  if base > acked then
    acked := base;
    for j : index_t do
      if j < acked then
        selected[j] := false;
      end;
    end;
  end;
end;

function packets_in_flight() : 0..PACKETS;
var count : 0..PACKETS;
begin
  count := 0;
  for i : index_t do
    if in_flight[i] then
      count := count + 1;
    end;
  end;
  return count;
end;

startstate "setup"
  expected := START_PSN;
  highest := (START_PSN + SPACE - 1) % SPACE;
  for i : offset_t do
    received[i] := false;
  end;
  undefine records;
  acked := 0;
  sent := 0;
  for i : index_t do
    selected[i] := false;
    in_flight[i] := false;
    placed[i] := false;
  end;
  undefine acks;
  completed := 0;
end;

-- Sender
rule "send new packet"
  sent < PACKETS & sent < acked + SEND_WINDOW & !in_flight[sent] & packets_in_flight() < DATA_LINK
==>
begin
  in_flight[sent] := true;
  sent := sent + 1;
end;

ruleset i : index_t do
  rule "retransmit"
    acked <= i & i < sent & !selected[i] & !in_flight[i] & packets_in_flight() < DATA_LINK
  ==>
  begin
    in_flight[i] := true;
  end;
end;

-- Data link: any order, copies may arrive again, packets may vanish
ruleset i : index_t do
  rule "deliver packet"
    in_flight[i]
  ==>
  begin
    in_flight[i] := false;
    receive(psn_of(i), is_last(i), is_last(i));
  end;

  rule "deliver a copy"
    in_flight[i]
  ==>
  begin
    receive(psn_of(i), is_last(i), is_last(i));
  end;

  rule "lose packet"
    in_flight[i]
  ==>
  begin
    in_flight[i] := false;
  end;
end;

-- ACK link: any order, requests may vanish
ruleset a : 0..ACK_LINK-1 do
  rule "deliver ACK"
    !isundefined(acks[a].kind)
  ==>
  var ack : ack_t;
  begin
    ack := acks[a];
    undefine acks[a];
    take_ack(ack);
  end;

  rule "lose ACK"
    !isundefined(acks[a].kind)
  ==>
  begin
    undefine acks[a];
  end;
end;

-- Properties
cover "cumulative point wrapped"
  expected < START_PSN & acked > 0;

invariant "bit 0 is clear between headers"
  !received[0];

invariant "every record marks a received end"
  forall r : record_t do
    isundefined(records[r]) | (records[r] > 0 & received[records[r]])
  end;

invariant "highest is the last received PSN"
  (distance(expected, highest) = SPACE - 1 &
     forall i : offset_t do !received[i] end)
  | (distance(expected, highest) < WINDOW & received[distance(expected, highest)] &
     forall i : offset_t do i <= distance(expected, highest) | !received[i] end);

invariant "the sender drops only placed packets"
  forall i : index_t do
    (i >= acked & !selected[i]) | placed[i]
  end;

invariant "a finished sender leaves every packet placed and every message completed"
  acked < PACKETS
  | (completed = MESSAGES & forall i : index_t do placed[i] end);

liveness "the sender finishes"
  acked = PACKETS;
