-- SIZES
const
  SLOTS : 2;              -- window, frames
  SEQS : 4;               -- sequence numbers
  LAST : 7;               -- trailer position and word
  LATENCY : 7;            -- NAK at the receive port to first replayed flit on the wire
  LATENCY_LIMIT : 9;
  CUT_TRAILER : true;     -- a cut frame gets its trailer entry before the replay

type
  index_t : 0..SEQS-1;
  slot_t : 0..SLOTS-1;
  word_t : 0..LAST;
  count_t : 0..LAST;
  age_t : 0..LATENCY_LIMIT;
  op_t : enum { NOP, WRITE, READ };
  flit_t : enum { NONE, PAYLOAD, ZERO, TRAILER };
  source_t : enum { NEW, REPLAY, CONTROL, CUT };

  -- one register stage: buffer address and the flit that goes with it
  stage_t : record
    op : op_t;
    flit : flit_t;
    source : source_t;
    frame : index_t;      -- data frames
    word : word_t;        -- flit position, also the buffer word
    first : boolean;      -- first flit of a replay
    age : age_t;          -- first flit only, cycles since the NAK reached the receive port
  end;

  trailer_t : record
    valid : boolean;
    ack : index_t;
    nak : boolean;
  end;

var
  -- PIPELINE REGISTERS, cycle numbers of the latency table
  received : trailer_t;   -- 1, PHY input register
  decoded : trailer_t;    -- 2, NAK decoded
  timed_out : boolean;    -- 2, timeout registered
  address : stage_t;      -- 3 and 4, buffer address register
  access : stage_t;       -- 5, buffer access
  merge : stage_t;        -- 6, merge register
  output : stage_t;       -- 7, PHY output register, the wire

  -- FRAMER
  framing : boolean;
  framing_control : boolean;
  framing_frame : index_t;
  framing_word : word_t;  -- next flit position
  padding : boolean;

  -- RETRY CONTROLLER
  next : index_t;
  acked : index_t;
  replaying : boolean;
  replay_frame : index_t;
  replay_word : word_t;
  replay_first : boolean;
  replay_age : age_t;
  count : array [slot_t] of count_t;    -- count flops, no reset

  -- GHOSTS
  owner : array [slot_t] of index_t;    -- frame whose words the slot holds
  written : array [slot_t] of array [word_t] of boolean;
  remote_expected : index_t;            -- far receiver, whole frames in order

-- HELPERS
function distance(from : index_t; upto : index_t) : index_t;
begin
  return (upto + SEQS - from) % SEQS;
end;

function after(value : index_t) : index_t;
begin
  return (value + 1) % SEQS;
end;

procedure idle(var stage : stage_t);
begin
  stage.op := NOP;
  stage.flit := NONE;
  undefine stage.source;
  undefine stage.frame;
  undefine stage.word;
  stage.first := false;
  undefine stage.age;
end;

procedure load(var stage : stage_t; op : op_t; flit : flit_t; source : source_t; frame : index_t; word : word_t);
begin
  stage.op := op;
  stage.flit := flit;
  stage.source := source;
  stage.frame := frame;
  stage.word := word;
  stage.first := false;
  undefine stage.age;
end;

procedure clear_trailer(var trailer : trailer_t);
begin
  trailer.valid := false;
  undefine trailer.ack;
  undefine trailer.nak;
end;

procedure stop_framer();
begin
  framing := false;
  framing_control := false;
  undefine framing_frame;
  undefine framing_word;
  padding := false;
end;

-- BUFFER PORT, one access per cycle
procedure buffer_access(stage : stage_t);
var
  slot : slot_t;
begin
  if stage.op = NOP then
    return;
  end;
  slot := stage.frame % SLOTS;

  if stage.op = WRITE & stage.word = 0 then
    if !isundefined(owner[slot]) then
      assert distance(acked, owner[slot]) >= distance(acked, stage.frame) "replay slot reused while its frame is unacknowledged";
    end;
    owner[slot] := stage.frame;
    for word : word_t do
      written[slot][word] := word = 0;
    end;
  elsif stage.op = WRITE then
    assert !isundefined(owner[slot]) & owner[slot] = stage.frame "write into a slot of another frame";
    if stage.word = LAST then
      -- count flops hold exactly the payload words written
      assert count[slot] > 0 "trailer entry with count 0";
      assert written[slot][count[slot] - 1] "count above the payload words written";
      assert count[slot] = LAST | !written[slot][count[slot]] "count below the payload words written";
    end;
    written[slot][stage.word] := true;
  else
    assert !isundefined(owner[slot]) "replay reads a slot not written since reset";
    assert owner[slot] = stage.frame "replay reads a slot of another frame";
    assert written[slot][stage.word] "replay reads a word not written for its frame";
  end;
end;

-- WIRE CHECKS, from the flit on the wire now to the one in the next cycle
procedure check_wire(now : stage_t; later : stage_t);
begin
  if later.flit = NONE then
    return;
  end;

  if later.word = 0 then
    assert now.flit = NONE | now.word = LAST "frame cut without a gap";
  else
    assert now.flit != NONE "frame starts in the middle";
    assert now.word + 1 = later.word & now.source = later.source "flits of a frame not consecutive";
    if later.source != CONTROL then
      assert now.frame = later.frame "flits of two frames in one";
    end;
  end;

  if later.first then
    assert now.flit = NONE "replay without a gap before it";
    assert later.age = LATENCY "first replayed flit not at the planned cycle";
  end;
end;

-- START STATE, buffer words and count flops hold garbage
startstate
begin
  clear_trailer(received);
  clear_trailer(decoded);
  timed_out := false;
  idle(address);
  idle(access);
  idle(merge);
  idle(output);
  stop_framer();
  next := 0;
  acked := 0;
  replaying := false;
  undefine replay_frame;
  undefine replay_word;
  replay_first := false;
  undefine replay_age;
  undefine count;
  undefine owner;
  undefine written;
  remote_expected := 0;
end;

-- CLOCK EDGE
-- arrival: 0 none, 1 trailer with ACK, 2 trailer with NAK; fabric: a flit is offered; control: a control frame is due
ruleset arrival : 0..2; ack : index_t; timeout : boolean; fabric : boolean; control : boolean do
rule "clock"
  (arrival = 0 -> ack = 0)
  & (arrival != 0 -> !received.valid & !decoded.valid
                     & distance(acked, ack) <= distance(acked, remote_expected))
  & (timeout -> acked != next & !replaying)
  & (control -> !fabric)
==>
var
  trigger : boolean;
  cut : boolean;
  framer_request : boolean;
  replay_request : boolean;
  slot : slot_t;
  issued : stage_t;
  wire : stage_t;
begin
  -- far receiver takes whole frames in order
  if output.flit = TRAILER & output.source != CONTROL then
    if output.frame = remote_expected then
      remote_expected := after(remote_expected);
    end;
  end;

  -- output, merge and access stages
  wire := output;
  output := merge;
  if output.first then
    output.age := output.age + 1;
  end;
  check_wire(wire, output);
  merge := access;
  if merge.first then
    merge.age := merge.age + 1;
  end;
  buffer_access(address);
  access := address;
  if access.first then
    access.age := access.age + 1;
  end;

  -- pointer loop
  if decoded.valid then
    acked := decoded.ack;
  end;
  trigger := (decoded.valid & decoded.nak & decoded.ack != next) | (timed_out & acked != next);
  cut := trigger & framing & !framing_control;

  -- replay past acknowledged frames
  if replaying & replay_word = 0 then
    if distance(acked, replay_frame) >= distance(acked, next) then
      replay_frame := acked;
    end;
    if replay_frame = next then
      replaying := false;
      undefine replay_frame;
      undefine replay_word;
      replay_first := false;
      undefine replay_age;
    end;
  end;

  -- port requests, each from its own unit
  replay_request := !trigger & replaying;
  framer_request := !trigger & framing & !framing_control;
  assert !(cut & replay_request) & !(cut & framer_request) & !(replay_request & framer_request) "buffer port claimed twice";

  idle(issued);
  if cut & CUT_TRAILER then
    -- cut frame closed at the payload words written, trailer entry first
    slot := framing_frame % SLOTS;
    assert count[slot] > 0 "cut frame with count 0";
    load(issued, WRITE, NONE, CUT, framing_frame, LAST);
  end;

  if trigger then
    if cut then
      switch framing_word
        case 1: cover "new frame cut after flit 0" true;
        case 2: cover "new frame cut after flit 1" true;
        case 3: cover "new frame cut after flit 2" true;
        case 4: cover "new frame cut after flit 3" true;
        case 5: cover "new frame cut after flit 4" true;
        case 6: cover "new frame cut after flit 5" true;
        case 7: cover "new frame cut after flit 6" true;
      end;
      if padding then
        cover "new frame cut while padding" true;
      end;
    end;
    if framing & framing_control then
      cover "control frame cut" true;
    end;
    if replaying & decoded.valid & decoded.nak then
      cover "NAK during a replay" true;
    end;
    if timed_out & decoded.valid & decoded.nak then
      cover "NAK and timeout together" true;
    end;
    stop_framer();
    replaying := true;
    replay_frame := acked;
    replay_word := 0;
    replay_first := true;
    replay_age := 3;
  elsif replaying then
    slot := replay_frame % SLOTS;
    if replay_word = LAST then
      load(issued, READ, TRAILER, REPLAY, replay_frame, LAST);
    elsif replay_word < count[slot] then
      load(issued, READ, PAYLOAD, REPLAY, replay_frame, replay_word);
    else
      load(issued, NOP, ZERO, REPLAY, replay_frame, replay_word);
    end;
    if replay_first then
      issued.first := true;
      issued.age := replay_age + 1;
      replay_first := false;
      undefine replay_age;
    end;
    if replay_word = LAST then
      replay_word := 0;
      replay_frame := after(replay_frame);
      if replay_frame = next then
        replaying := false;
        undefine replay_frame;
        undefine replay_word;
      end;
    else
      replay_word := replay_word + 1;
    end;
  else
    if !framing then
      if fabric & distance(acked, next) < SLOTS then
        -- new frame takes its seq with the first payload word
        framing := true;
        framing_control := false;
        framing_frame := next;
        framing_word := 0;
        padding := false;
        next := after(next);
      elsif control then
        framing := true;
        framing_control := true;
        undefine framing_frame;
        framing_word := 0;
        padding := false;
      end;
    end;

    if framing & framing_control then
      if framing_word = LAST then
        load(issued, NOP, TRAILER, CONTROL, 0, LAST);
        undefine issued.frame;
      else
        load(issued, NOP, ZERO, CONTROL, 0, framing_word);
        undefine issued.frame;
      end;
    elsif framing then
      slot := framing_frame % SLOTS;
      if framing_word = LAST then
        load(issued, WRITE, TRAILER, NEW, framing_frame, LAST);
      elsif !padding & (framing_word = 0 | fabric) then
        load(issued, WRITE, PAYLOAD, NEW, framing_frame, framing_word);
        count[slot] := framing_word + 1;
      else
        padding := true;
        load(issued, NOP, ZERO, NEW, framing_frame, framing_word);
      end;
    end;

    if framing then
      if framing_word = LAST then
        stop_framer();
      else
        framing_word := framing_word + 1;
      end;
    end;
  end;
  address := issued;

  -- first replayed flit waits
  if replay_first & !trigger then
    assert replay_age < LATENCY_LIMIT "first replayed flit later than the limit";
    replay_age := replay_age + 1;
  end;

  -- receive pipeline
  decoded := received;
  if arrival = 0 then
    clear_trailer(received);
  else
    received.valid := true;
    received.ack := ack;
    received.nak := arrival = 2;
  end;
  timed_out := timeout;
end;
end;

-- PROPERTIES
invariant "count never 0 for a written frame"
  forall slot : slot_t do
    isundefined(count[slot]) | count[slot] > 0
  end;

invariant "window never exceeded"
  distance(acked, next) <= SLOTS;

liveness "every frame acknowledged"
  acked = next & !replaying;

-- SCENARIOS
cover "cut frame with count 1 replayed first"
  address.first & access.op = WRITE & access.source = CUT
  & access.frame = address.frame & count[access.frame % SLOTS] = 1;

cover "replay while a slot still holds garbage"
  replaying & exists slot : slot_t do isundefined(owner[slot]) end;

cover "sequence number wraps"
  !isundefined(owner[0]) & !isundefined(owner[1]) & owner[0] = 0 & owner[1] = 3;
