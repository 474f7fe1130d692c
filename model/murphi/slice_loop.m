-- Slice front, loop, tables and result buffers, one rule firing per clock edge

const
  WINDOW : 4;
  SPACE : 16;
  HALF : 8;
  START_PSN : 14;
  QPS : 2;
  RECORDS : 4;
  STAGES : 7;
  BUFFER : 2;
  ENTRIES : 9;
  HEADERS_PER_QP : 4;
  TAG_SPACE : 8;

type
  psn_t : 0..SPACE-1;
  distance_t : 0..SPACE-1;
  qp_t : 0..QPS-1;
  offset_t : 0..WINDOW-1;
  record_t : 0..RECORDS-1;
  stage_t : 0..STAGES-1;
  entry_t : 0..ENTRIES;
  slot_t : 0..BUFFER-1;
  fill_t : 0..BUFFER;
  choice_t : 0..3;
  tag_t : 0..TAG_SPACE-1;
  kind_t : enum { ACK, NAK, DUPLICATE };
  syndrome_t : enum { NONE, SEQUENCE, RESOURCE, INVALID_QP };

  -- one word of the three tables
  qp_state_t : record
    valid : boolean;
    expected : psn_t;
    highest : psn_t;
    received : array [offset_t] of boolean;
    records : array [record_t] of offset_t;
  end;

  placement_t : record
    qp : qp_t;
    psn : psn_t;
  end;

  ack_t : record
    qp : qp_t;
    kind : kind_t;
    syndrome : syndrome_t;
    cumulative : psn_t;
    received : array [offset_t] of boolean;
    highest : 0..WINDOW;
  end;

  completion_t : record
    qp : qp_t;
    count : 1..RECORDS+1;
    last_psn : psn_t;
    tag : tag_t;
  end;

  results_t : record
    placed : boolean;
    placement : placement_t;
    acked : boolean;
    ack : ack_t;
    completed : boolean;
    completion : completion_t;
  end;

  entry_data_t : record
    setup : boolean;
    qp : qp_t;
    psn : psn_t;
    last : boolean;
  end;

  operation_t : record
    entry : entry_data_t;
    word : qp_state_t;
    results : results_t;
  end;

var
  even : boolean;
  next_entry : entry_t;
  front : entry_data_t;
  loop : array [stage_t] of operation_t;

  -- single-port tables, one word per QP
  bitmap_table : array [qp_t] of array [offset_t] of boolean;
  state_table : array [qp_t] of record valid : boolean; expected : psn_t; highest : psn_t; end;
  record_table : array [qp_t] of array [record_t] of offset_t;

  -- result buffers
  dma_buffer : array [slot_t] of placement_t;
  ack_buffer : array [slot_t] of ack_t;
  cpl_buffer : array [slot_t] of completion_t;
  placements_issued : tag_t;

  -- sequential reference, updated in loop order
  reference : array [qp_t] of qp_state_t;
  reference_placements : tag_t;
  expected_dma : array [qp_t] of array [0..HEADERS_PER_QP-1] of placement_t;
  expected_ack : array [qp_t] of array [0..HEADERS_PER_QP-1] of ack_t;
  expected_cpl : array [qp_t] of array [0..HEADERS_PER_QP-1] of completion_t;

-- Entry stream from the hub queue: QP and kind are fixed, header PSNs are chosen on arrival
function script_setup(e : entry_t) : boolean;
begin
  return e = 0 | e = 3 | e = 7;
end;

function script_qp(e : entry_t) : qp_t;
begin
  if e = 2 | e = 3 | e = 4 then
    return 1;
  end;
  return 0;
end;

function choice_offset(c : choice_t) : distance_t;
begin
  if c = 0 then return 0; end;
  if c = 1 then return 1; end;
  if c = 2 then return 2; end;
  return 6;
end;

function distance(origin : psn_t; target : psn_t) : distance_t;
begin
  return (target - origin + SPACE) % SPACE;
end;

-- Header processing, used by the loop and the reference
procedure sort_records(var word : qp_state_t);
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
      if !isundefined(word.records[r]) then
        if word.records[r] < smallest then
          smallest := word.records[r];
          choice := r;
        end;
      end;
    end;
    if choice < RECORDS then
      value[used] := smallest;
      used := used + 1;
      undefine word.records[choice];
    end;
  end;
  word.records := value;
end;

procedure process(var word : qp_state_t; entry : entry_data_t; var results : results_t; var placements : tag_t);
var d : distance_t;
    n : 0..WINDOW;
    finished : 0..RECORDS+1;
    newest : offset_t;
    old_expected : psn_t;
    used : 0..RECORDS;
    taken : boolean;
    remaining : boolean;
    is_new : boolean;
begin
  undefine results;
  results.placed := false;
  results.acked := false;
  results.completed := false;

  if entry.setup then
    word.valid := true;
    word.expected := entry.psn;
    word.highest := (entry.psn + SPACE - 1) % SPACE;
    for i : offset_t do
      word.received[i] := false;
    end;
    undefine word.records;
    return;
  end;

  results.acked := true;
  results.ack.qp := entry.qp;
  results.ack.syndrome := NONE;
  is_new := false;
  if !word.valid then
    cover "header on an invalid QP" true;
    results.ack.kind := NAK;
    results.ack.syndrome := INVALID_QP;
    results.ack.cumulative := 0;
    for i : offset_t do
      results.ack.received[i] := false;
    end;
    results.ack.highest := 0;
    return;
  end;

  d := distance(word.expected, entry.psn);
  old_expected := word.expected;
  if d = 0 then
    is_new := true;
    word.received[0] := true;
    if distance(word.expected, entry.psn) > distance(word.expected, word.highest)
       | distance(word.expected, word.highest) >= HALF then
      word.highest := entry.psn;
    end;
    n := 0;
    while n < WINDOW & word.received[n] do
      n := n + 1;
    end;
    for i : offset_t do
      if i + n < WINDOW then
        word.received[i] := word.received[i + n];
      else
        word.received[i] := false;
      end;
    end;
    word.expected := (word.expected + n) % SPACE;
    finished := 0;
    newest := 0;
    if entry.last then
      finished := 1;
    end;
    for r : record_t do
      if !isundefined(word.records[r]) then
        if word.records[r] < n then
          finished := finished + 1;
          if word.records[r] > newest then
            newest := word.records[r];
          end;
          undefine word.records[r];
        else
          word.records[r] := word.records[r] - n;
        end;
      end;
    end;
    sort_records(word);
    results.ack.kind := ACK;
    remaining := false;
    for i : offset_t do
      remaining := remaining | word.received[i];
    end;
    results.acked := remaining;
    if finished > 1 then
      cover "one header completes two messages" true;
    end;
    if finished > 0 then
      results.completed := true;
      results.completion.qp := entry.qp;
      results.completion.count := finished;
      results.completion.last_psn := (old_expected + newest) % SPACE;
    end;
  elsif d < WINDOW then
    used := 0;
    for r : record_t do
      if !isundefined(word.records[r]) then
        used := used + 1;
      end;
    end;
    if word.received[d] then
      cover "duplicate in the window" true;
      results.ack.kind := DUPLICATE;
    elsif entry.last & used = RECORDS then
      results.ack.kind := NAK;
      results.ack.syndrome := RESOURCE;
    else
      is_new := true;
      word.received[d] := true;
      if distance(word.expected, entry.psn) > distance(word.expected, word.highest)
         | distance(word.expected, word.highest) >= HALF then
        word.highest := entry.psn;
      end;
      if entry.last then
        taken := false;
        for r : record_t do
          if isundefined(word.records[r]) & !taken then
            word.records[r] := d;
            taken := true;
          end;
        end;
        sort_records(word);
      end;
      results.ack.kind := ACK;
    end;
  elsif d >= HALF then
    cover "duplicate behind the window" true;
    results.ack.kind := DUPLICATE;
  else
    cover "beyond the window" true;
    results.ack.kind := NAK;
    results.ack.syndrome := SEQUENCE;
  end;

  if is_new then
    results.placed := true;
    results.placement.qp := entry.qp;
    results.placement.psn := entry.psn;
    placements := (placements + 1) % TAG_SPACE;
  end;
  if results.completed then
    results.completion.tag := placements;
  end;
  results.ack.cumulative := word.expected;
  results.ack.received := word.received;
  results.ack.highest := distance(word.expected, (word.highest + 1) % SPACE);
  if !results.acked then
    undefine results.ack;
  end;
end;

-- Table access
function table_word(q : qp_t) : qp_state_t;
var word : qp_state_t;
begin
  word.valid := state_table[q].valid;
  word.expected := state_table[q].expected;
  word.highest := state_table[q].highest;
  word.received := bitmap_table[q];
  word.records := record_table[q];
  return word;
end;

procedure write_back(q : qp_t; word : qp_state_t);
begin
  state_table[q].valid := word.valid;
  state_table[q].expected := word.expected;
  state_table[q].highest := word.highest;
  bitmap_table[q] := word.received;
  record_table[q] := word.records;
end;

-- Buffers and credits
function buffer_fill(stream : 0..2) : fill_t;
var fill : fill_t;
begin
  fill := 0;
  for s : slot_t do
    if stream = 0 & !isundefined(dma_buffer[s].qp) then fill := fill + 1; end;
    if stream = 1 & !isundefined(ack_buffer[s].qp) then fill := fill + 1; end;
    if stream = 2 & !isundefined(cpl_buffer[s].qp) then fill := fill + 1; end;
  end;
  return fill;
end;

function loop_operations() : 0..STAGES;
var count : 0..STAGES;
begin
  count := 0;
  for s : stage_t do
    if !isundefined(loop[s].entry.qp) then
      count := count + 1;
    end;
  end;
  return count;
end;

function credits_free() : boolean;
begin
  for stream := 0 to 2 do
    if buffer_fill(stream) + loop_operations() >= BUFFER then
      return false;
    end;
  end;
  return true;
end;

function qp_in_loop(q : qp_t) : boolean;
begin
  for s : stage_t do
    if !isundefined(loop[s].entry.qp) then
      if loop[s].entry.qp = q then
        return true;
      end;
    end;
  end;
  return false;
end;

function can_issue() : boolean;
begin
  return even & !isundefined(front.qp) & credits_free() & !qp_in_loop(front.qp);
end;

-- Expected results, queued per QP at loop admission
procedure expect(results : results_t);
var k : 0..HEADERS_PER_QP;
begin
  if results.placed then
    k := 0;
    while !isundefined(expected_dma[results.placement.qp][k].qp) do k := k + 1; end;
    expected_dma[results.placement.qp][k] := results.placement;
  end;
  if results.acked then
    k := 0;
    while !isundefined(expected_ack[results.ack.qp][k].qp) do k := k + 1; end;
    expected_ack[results.ack.qp][k] := results.ack;
  end;
  if results.completed then
    k := 0;
    while !isundefined(expected_cpl[results.completion.qp][k].qp) do k := k + 1; end;
    expected_cpl[results.completion.qp][k] := results.completion;
  end;
end;

procedure push_results(results : results_t);
var fill : fill_t;
begin
  if results.placed then
    fill := buffer_fill(0);
    if fill = BUFFER then error "placement dropped at a full buffer"; end;
    dma_buffer[fill] := results.placement;
  end;
  if results.acked then
    fill := buffer_fill(1);
    if fill = BUFFER then error "ACK request dropped at a full buffer"; end;
    ack_buffer[fill] := results.ack;
  end;
  if results.completed then
    fill := buffer_fill(2);
    if fill = BUFFER then error "completion dropped at a full buffer"; end;
    cpl_buffer[fill] := results.completion;
  end;
end;

-- Output side: the head of each buffer must be the oldest expected result of its QP
procedure take_dma();
var q : qp_t;
begin
  q := dma_buffer[0].qp;
  if isundefined(expected_dma[q][0].qp) | dma_buffer[0] != expected_dma[q][0] then
    error "placement differs from the sequential reference";
  end;
  for k := 0 to HEADERS_PER_QP - 2 do expected_dma[q][k] := expected_dma[q][k + 1]; end;
  undefine expected_dma[q][HEADERS_PER_QP - 1];
  for s := 0 to BUFFER - 2 do dma_buffer[s] := dma_buffer[s + 1]; end;
  undefine dma_buffer[BUFFER - 1];
end;

procedure take_ack();
var q : qp_t;
begin
  q := ack_buffer[0].qp;
  if isundefined(expected_ack[q][0].qp) | ack_buffer[0] != expected_ack[q][0] then
    error "ACK request differs from the sequential reference";
  end;
  for k := 0 to HEADERS_PER_QP - 2 do expected_ack[q][k] := expected_ack[q][k + 1]; end;
  undefine expected_ack[q][HEADERS_PER_QP - 1];
  for s := 0 to BUFFER - 2 do ack_buffer[s] := ack_buffer[s + 1]; end;
  undefine ack_buffer[BUFFER - 1];
end;

procedure take_cpl();
var q : qp_t;
begin
  q := cpl_buffer[0].qp;
  if isundefined(expected_cpl[q][0].qp) | cpl_buffer[0] != expected_cpl[q][0] then
    error "completion differs from the sequential reference";
  end;
  for k := 0 to HEADERS_PER_QP - 2 do expected_cpl[q][k] := expected_cpl[q][k + 1]; end;
  undefine expected_cpl[q][HEADERS_PER_QP - 1];
  for s := 0 to BUFFER - 2 do cpl_buffer[s] := cpl_buffer[s + 1]; end;
  undefine cpl_buffer[BUFFER - 1];
end;

function idle() : boolean;
begin
  return next_entry = ENTRIES & isundefined(front.qp) & loop_operations() = 0
         & buffer_fill(0) = 0 & buffer_fill(1) = 0 & buffer_fill(2) = 0;
end;

-- The tables are compared word by word in a function to avoid a record-valued call in a quantifier
function finished_clean() : boolean;
var word : qp_state_t;
begin
  for q : qp_t do
    if !isundefined(expected_dma[q][0].qp) | !isundefined(expected_ack[q][0].qp)
       | !isundefined(expected_cpl[q][0].qp) then
      return false;
    end;
    word := table_word(q);
    if word != reference[q] then
      return false;
    end;
  end;
  return true;
end;

startstate "reset and sweep done"
  even := true;
  next_entry := 0;
  undefine front;
  undefine loop;
  for q : qp_t do
    state_table[q].valid := false;
    state_table[q].expected := 0;
    state_table[q].highest := 0;
    for i : offset_t do
      bitmap_table[q][i] := false;
    end;
    undefine record_table[q];
    reference[q] := table_word(q);
  end;
  undefine dma_buffer;
  undefine ack_buffer;
  undefine cpl_buffer;
  placements_issued := 0;
  reference_placements := 0;
  undefine expected_dma;
  undefine expected_ack;
  undefine expected_cpl;
end;

-- One clock edge, with the hub's valid, the header's PSN and the three output readies as inputs
ruleset hub_valid : boolean; choice : choice_t; dma_ready : boolean; ack_ready : boolean; cpl_ready : boolean do
  rule "clock edge"
    (hub_valid & next_entry < ENTRIES) | (choice = 0 & !hub_valid)
  ==>
  var issue : boolean;
      hdr_ready : boolean;
      reads : boolean;
      writes : boolean;
      operation : operation_t;
      entry : entry_data_t;
  begin
    issue := can_issue();
    hdr_ready := isundefined(front.qp) | issue;

    -- outputs taken at this edge
    if dma_ready & buffer_fill(0) > 0 then take_dma(); end;
    if ack_ready & buffer_fill(1) > 0 then take_ack(); end;
    if cpl_ready & buffer_fill(2) > 0 then take_cpl(); end;

    -- write-back from the last stage
    writes := !isundefined(loop[STAGES - 1].entry.qp);
    if writes then
      if even then
        error "write-back on an even cycle";
      end;
      write_back(loop[STAGES - 1].entry.qp, loop[STAGES - 1].word);
      push_results(loop[STAGES - 1].results);
    end;

    -- loop stages advance; the classify stage computes the new word and results
    for s := STAGES - 1 to 1 by -1 do
      loop[s] := loop[s - 1];
    end;
    undefine loop[0];
    if !isundefined(loop[1].entry.qp) then
      operation := loop[1];
      process(operation.word, operation.entry, operation.results, placements_issued);
      loop[1] := operation;
    end;

    -- read issue from the front
    reads := issue;
    if reads then
      if writes then
        error "read and write meet at a single-port table";
      end;
      if table_word(front.qp) != reference[front.qp] then
        error "read returns a stale word";
      end;
      operation.entry := front;
      operation.word := table_word(front.qp);
      undefine operation.results;
      loop[0] := operation;

      -- reference, in loop order
      process(reference[front.qp], front, operation.results, reference_placements);
      expect(operation.results);
      undefine front;
    end;

    -- hub transfer into the front register
    if hub_valid & hdr_ready & next_entry < ENTRIES then
      entry.setup := script_setup(next_entry);
      entry.qp := script_qp(next_entry);
      if entry.setup then
        entry.psn := START_PSN;
        entry.last := false;
      else
        entry.psn := (START_PSN + choice_offset(choice)) % SPACE;
        entry.last := true;
      end;
      front := entry;
      next_entry := next_entry + 1;
    end;

    even := !even;
  end;
end;

-- Reachability of the collisions
cover "same-QP header waits in the front"
  even & !isundefined(front.qp) & credits_free() & qp_in_loop(front.qp);

cover "setup waits behind a header of its QP"
  even & !isundefined(front.qp) & front.setup & qp_in_loop(front.qp);

cover "front waits for a result credit"
  even & !isundefined(front.qp) & !credits_free() & !qp_in_loop(front.qp);

cover "both QPs in the loop"
  loop_operations() = 2;

cover "full placement buffer"
  buffer_fill(0) = BUFFER;

cover "full ACK buffer"
  buffer_fill(1) = BUFFER;

-- Properties
invariant "a finished run delivered every expected result and left the tables equal to the reference"
  !idle() | finished_clean();

liveness "every entry is processed and every result leaves"
  idle();
