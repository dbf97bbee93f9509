-- Watermark protocol of one merge node between two record sources and the framer.

const
  TS_SPAN : 8;            -- 3-bit timestamps, compared over half range
  IN_FLIGHT : 4;          -- records of one source between its sender and the framer
  BUFFER_DEPTH : 2;       -- skid buffer entries per input
  LAG_LIMIT : 3;          -- hold limit this far past the node watermark
  STALL_LIMIT : 2;        -- node steps without a take before the stall rule holds
  LIMIT_LATE : false;     -- the hold limit may also wait any number of further edges

  -- protocol choices, the checked design is 1, 2, true, true, true, true
  FORWARD_RULE : 1;       -- 0 watermark alone qualifies a head, 1 heads compare first
  HOLD_RULE : 2;          -- hold bit after stalled steps (0) or on watermark lag (1), hold limit (2)
  CATCH_UP : true;        -- under a hold bit a source behind the newest bin may open bins
  HOLD_BELOW : true;      -- node watermark held below the records it holds
  INPUT_REGISTER : true;  -- node registers the input watermarks before using them
  BYPASS : true;          -- a record reaching an empty buffer can be selected at once

type
  ts_t : 0..TS_SPAN - 1;
  seq_t : 0..IN_FLIGHT - 1;   -- ghost position among the source's records in flight
  source_t : 0..1;
  depth_t : 0..BUFFER_DEPTH;
  slot_t : 0..BUFFER_DEPTH - 1;
  stall_t : 0..STALL_LIMIT;

  entry_t : record
    ts : ts_t;
    seq : seq_t;
  end;

  output_t : record
    valid : boolean;
    source : source_t;
    ts : ts_t;
    seq : seq_t;
  end;

  sender_t : record
    open_ts : ts_t;        -- bin being read
    closed : boolean;      -- that bin has no more records
    valid : boolean;       -- sender output register
    ts : ts_t;
    seq : seq_t;
    done_ts : ts_t;        -- link watermark, a register
  end;

var
  newest : ts_t;                                  -- newest bin opened anywhere
  newest_moved : boolean;                         -- at most one new bin per node step
  sender : array [source_t] of sender_t;
  count : array [source_t] of depth_t;
  buffer : array [source_t] of array [slot_t] of entry_t;
  ready : array [source_t] of boolean;
  input_done_ts : array [source_t] of ts_t;      -- node copy of the link watermarks
  output : output_t;
  done_ts : ts_t;                                 -- node output watermark
  stall : stall_t;
  last_ts : ts_t;                                 -- framer's last record, ghost
  last_valid : boolean;
  hold_ts : ts_t;                                 -- hold limit as the sources see it

-- TIMESTAMP ARITHMETIC

function older(a : ts_t; b : ts_t) : boolean;
var
  difference : 0..TS_SPAN - 1;
begin
  difference := (b + TS_SPAN - a) % TS_SPAN;
  return difference >= 1 & difference <= TS_SPAN / 2 - 1;
end;

function previous(a : ts_t) : ts_t;
begin
  return (a + TS_SPAN - 1) % TS_SPAN;
end;

function following(a : ts_t) : ts_t;
begin
  return (a + 1) % TS_SPAN;
end;

function older_of(a : ts_t; b : ts_t) : ts_t;
begin
  if older(b, a) then
    return b;
  endif;
  return a;
end;

-- age of a value against the newest open bin, ghost only
function age(a : ts_t) : 0..TS_SPAN - 1;
begin
  return (newest + TS_SPAN - a) % TS_SPAN;
end;

-- HOLD

-- the hold limit's compare, as in the region writer
function not_newer(a : ts_t; limit : ts_t) : boolean;
begin
  return (limit + TS_SPAN - a) % TS_SPAN <= TS_SPAN / 2 - 1;
end;

function may_open(i : source_t) : boolean;
begin
  return HOLD_RULE != 2 | not_newer(following(sender[i].open_ts), hold_ts);
end;

-- hold bit of the variants 0 and 1
function hold() : boolean;
begin
  if HOLD_RULE = 0 then
    return stall = STALL_LIMIT;
  elsif HOLD_RULE = 1 then
    return age(done_ts) >= LAG_LIMIT;
  endif;
  return false;
end;

-- FRAMER CHECKS

function in_flight(i : source_t) : 0..IN_FLIGHT;
begin
  return count[i]
         + (sender[i].valid ? 1 : 0)
         + ((output.valid & output.source = i) ? 1 : 0);
end;

-- Sequence numbers count from the framer's side, so each delivery renumbers the
-- source's records still in flight. A lost record leaves a gap at 0, a copy
-- goes below 0.
procedure deliver();
var
  source : source_t;
begin
  assert !older(output.ts, done_ts) & output.ts != done_ts "record behind the node watermark";
  assert output.seq = 0 "record lost";
  if last_valid then
    assert !older(output.ts, last_ts) "records out of timestamp order";
  endif;
  last_ts := output.ts;
  last_valid := true;

  source := output.source;
  for slot : slot_t do
    if slot < count[source] then
      assert buffer[source][slot].seq > 0 "record duplicated";
      buffer[source][slot].seq := buffer[source][slot].seq - 1;
    endif;
  endfor;
  if sender[source].valid then
    assert sender[source].seq > 0 "record duplicated";
    sender[source].seq := sender[source].seq - 1;
  endif;
end;

-- LINK TRANSFERS AT THE EDGE

procedure transfer();
var
  entry : entry_t;
begin
  for i : source_t do
    if sender[i].valid & ready[i] then
      if count[i] = BUFFER_DEPTH then
        error "record offered to a full buffer";
      endif;
      assert older(sender[i].done_ts, sender[i].ts) "record behind its link watermark";
      entry.ts := sender[i].ts;
      entry.seq := sender[i].seq;
      buffer[i][count[i]] := entry;
      count[i] := count[i] + 1;
      sender[i].valid := false;
      undefine sender[i].ts;
      undefine sender[i].seq;
    endif;
  endfor;
end;

-- START

startstate "reset"
begin
  newest := 0;
  newest_moved := false;
  for i : source_t do
    sender[i].open_ts := 0;
    sender[i].closed := false;
    sender[i].valid := false;
    undefine sender[i].ts;
    undefine sender[i].seq;
    sender[i].done_ts := previous(0);
    count[i] := 0;
    undefine buffer[i];
    ready[i] := true;
    input_done_ts[i] := previous(0);
  endfor;
  output.valid := false;
  undefine output.source;
  undefine output.ts;
  undefine output.seq;
  done_ts := previous(0);
  stall := 0;
  last_valid := false;
  undefine last_ts;
  if HOLD_RULE = 2 then
    hold_ts := (previous(0) + LAG_LIMIT) % TS_SPAN;
  else
    undefine hold_ts;
  endif;
end;

-- SOURCES

ruleset i : source_t do

  rule "source sends a record of its open bin"
    !sender[i].closed & !sender[i].valid
  ==>
  begin
    sender[i].seq := in_flight(i);
    sender[i].valid := true;
    sender[i].ts := sender[i].open_ts;
  end;

  rule "source closes its bin"
    !sender[i].closed
  ==>
  begin
    sender[i].closed := true;
  end;

  rule "source catches up to the newest bin"
    sender[i].closed & sender[i].open_ts != newest & (CATCH_UP | !hold()) & may_open(i)
  ==>
  begin
    sender[i].open_ts := following(sender[i].open_ts);
    sender[i].closed := false;
  end;

  rule "source opens a new bin"
    sender[i].closed & sender[i].open_ts = newest & !newest_moved & !hold() & may_open(i)
  ==>
  begin
    newest := following(newest);
    newest_moved := true;
    sender[i].open_ts := newest;
    sender[i].closed := false;

    -- the framer's last record leaves the compare window
    if last_valid then
      if age(last_ts) > TS_SPAN / 2 - 1 then
        last_valid := false;
        undefine last_ts;
      endif;
    endif;
  end;

endruleset;

-- MERGE NODE, ONE CLOCK EDGE

-- The hold limit reaches the sources one edge after the watermark. With
-- LIMIT_LATE an edge with limit_load false keeps the old limit, so the limit
-- can arrive any number of edges late.
ruleset take_ready : boolean; limit_load : boolean do
  rule "node clock edge"
    limit_load | (HOLD_RULE = 2 & LIMIT_LATE)
  ==>
  var
    take : boolean;
    link_done_ts : array [source_t] of ts_t;
    select_valid : boolean;
    selected : source_t;
    a_eligible : boolean;
    b_eligible : boolean;
    watermark : ts_t;
  begin
    take := output.valid & take_ready;
    for i : source_t do
      if INPUT_REGISTER then
        link_done_ts[i] := input_done_ts[i];
      else
        link_done_ts[i] := sender[i].done_ts;
      endif;
    endfor;

    -- WATERMARK FROM THE STATE BEFORE THE EDGE
    watermark := older_of(link_done_ts[0], link_done_ts[1]);
    if HOLD_BELOW then
      for i : source_t do
        if count[i] > 0 then
          watermark := older_of(watermark, previous(buffer[i][0].ts));
        endif;
      endfor;
      if output.valid then
        watermark := older_of(watermark, previous(output.ts));
      endif;
    endif;

    -- A record arriving at an empty buffer is a head already
    if BYPASS then
      transfer();
    endif;

    -- SELECT
    select_valid := false;
    if FORWARD_RULE = 1 then
      if count[0] > 0 & count[1] > 0 then
        select_valid := true;
        if older(buffer[1][0].ts, buffer[0][0].ts) then
          selected := 1;
        else
          selected := 0;
        endif;
      elsif count[0] > 0 then
        if !older(link_done_ts[1], buffer[0][0].ts) then
          select_valid := true;
          selected := 0;
        endif;
      elsif count[1] > 0 then
        if !older(link_done_ts[0], buffer[1][0].ts) then
          select_valid := true;
          selected := 1;
        endif;
      endif;
    else
      a_eligible := false;
      b_eligible := false;
      if count[0] > 0 then
        a_eligible := !older(link_done_ts[1], buffer[0][0].ts);
        if count[1] > 0 then
          a_eligible := a_eligible | !older(buffer[1][0].ts, buffer[0][0].ts);
        endif;
      endif;
      if count[1] > 0 then
        b_eligible := !older(link_done_ts[0], buffer[1][0].ts);
        if count[0] > 0 then
          b_eligible := b_eligible | older(buffer[1][0].ts, buffer[0][0].ts);
        endif;
      endif;
      if a_eligible then
        select_valid := true;
        selected := 0;
      elsif b_eligible then
        select_valid := true;
        selected := 1;
      endif;
    endif;

    -- OUTPUT REGISTER
    if take then
      deliver();
      output.valid := false;
      undefine output.source;
      undefine output.ts;
      undefine output.seq;
    endif;
    if select_valid & !output.valid then
      output.valid := true;
      output.source := selected;
      output.ts := buffer[selected][0].ts;
      output.seq := buffer[selected][0].seq;
      for slot : slot_t do
        if slot < BUFFER_DEPTH - 1 then
          if slot + 1 < count[selected] then
            buffer[selected][slot] := buffer[selected][slot + 1];
          endif;
        endif;
      endfor;
      count[selected] := count[selected] - 1;
      undefine buffer[selected][count[selected]];
    endif;

    if !BYPASS then
      transfer();
    endif;
    for i : source_t do
      ready[i] := count[i] < BUFFER_DEPTH;
    endfor;

    -- HOLD LIMIT FROM THE WATERMARK BEFORE THE EDGE
    if HOLD_RULE = 2 & limit_load then
      hold_ts := (done_ts + LAG_LIMIT) % TS_SPAN;
    endif;

    done_ts := watermark;
    for i : source_t do
      input_done_ts[i] := sender[i].done_ts;
    endfor;

    -- SOURCE WATERMARK REGISTERS
    for i : source_t do
      if sender[i].valid then
        sender[i].done_ts := previous(sender[i].ts);
      elsif sender[i].closed then
        sender[i].done_ts := sender[i].open_ts;
      else
        sender[i].done_ts := previous(sender[i].open_ts);
      endif;
    endfor;

    -- FRAMER STALL COUNT
    if HOLD_RULE = 0 then
      if take then
        stall := 0;
      elsif output.valid & stall < STALL_LIMIT then
        stall := stall + 1;
      endif;
    endif;

    newest_moved := false;
  end;
endruleset;

-- PROPERTIES

invariant "every value inside the compare window"
  age(done_ts) <= TS_SPAN / 2 - 1
  & forall i : source_t do
      age(sender[i].done_ts) <= TS_SPAN / 2 - 1
      & age(sender[i].open_ts) <= TS_SPAN / 2 - 1
      & (sender[i].valid -> age(sender[i].ts) <= TS_SPAN / 2 - 1)
      & forall slot : slot_t do
          slot < count[i] -> age(buffer[i][slot].ts) <= TS_SPAN / 2 - 1
        endforall
    endforall
  & (output.valid -> age(output.ts) <= TS_SPAN / 2 - 1);

invariant "node watermark below every record not yet taken"
  (output.valid -> older(done_ts, output.ts))
  & forall i : source_t do
      (sender[i].valid -> older(done_ts, sender[i].ts))
      & (sender[i].closed -> !older(sender[i].open_ts, done_ts))
      & (!sender[i].closed -> older(done_ts, sender[i].open_ts))
      & forall slot : slot_t do
          slot < count[i] -> older(done_ts, buffer[i][slot].ts)
        endforall
    endforall;

function ahead(i : source_t) : 0..1;
begin
  if output.valid then
    if output.source = i then
      return 1;
    endif;
  endif;
  return 0;
end;

invariant "records of each source in flight in sending order"
  (output.valid -> (output.seq = 0))
  & forall i : source_t do
      (forall slot : slot_t do
         (slot < count[i]) -> (buffer[i][slot].seq = slot + ahead(i))
       endforall)
      & (sender[i].valid -> (sender[i].seq = count[i] + ahead(i)))
    endforall;

liveness "node drains and its watermark reaches the newest bin"
  output.valid = false
  & done_ts = newest
  & forall i : source_t do
      count[i] = 0 & !sender[i].valid
    endforall;

-- COVERAGE

cover "both buffers full"
  count[0] = BUFFER_DEPTH & count[1] = BUFFER_DEPTH;

cover "hold with records in the node"
  (HOLD_RULE = 2 -> !may_open(0) & !may_open(1))
  & (HOLD_RULE != 2 -> hold())
  & output.valid & count[0] > 0;

cover "hold limit behind the watermark's limit"
  HOLD_RULE = 2 -> hold_ts != (done_ts + LAG_LIMIT) % TS_SPAN;

cover "equal timestamps at both heads"
  count[0] > 0 & count[1] > 0 & buffer[0][0].ts = buffer[1][0].ts;

cover "node holds records of the wrap"
  output.valid & count[0] > 0 & output.ts = TS_SPAN - 1 & buffer[0][0].ts = 0;

cover "a source three bins behind the other"
  age(sender[0].open_ts) = TS_SPAN / 2 - 1 & sender[1].open_ts = newest;
