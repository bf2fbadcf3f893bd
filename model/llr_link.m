-- SIZES, each run of model.mk overrides some of them
const
  WINDOW : 2;             -- frames outstanding at end A and on abstract links
  WINDOW_B : 2;           -- frames outstanding at end B
  SEQS : 8;               -- sequence numbers, a window is at most half of them
  INDEXES : 16;           -- ghost frame index, two turns of the sequence number
  DEPTH : 2;              -- frames in flight per direction
  STORE : 2;              -- receive store, frames
  LINKS : 3;
  DATA_B : false;         -- end B sends data frames, else control frames only
  BACKPRESSURE : true;    -- fabric may hold the receive store full
  RESETS : 1;             -- resets of both ends
  BARRIER : false;        -- bar_close is used
  PAIR : true;            -- link 0 is the modelled pair, else abstract like the others
  QUIET_RULE : true;

type
  side_t : 0..1;          -- 0 is end A, 1 is end B
  link_t : 0..LINKS-1;
  seq_t : 0..SEQS-1;
  index_t : 0..INDEXES-1;
  slot_t : 0..WINDOW-1;
  fill_t : 0..DEPTH;
  store_fill_t : 0..STORE;
  kind_t : enum { DATA, CONTROL };
  frame_t : record
    kind : kind_t;
    index : index_t;      -- payload of a data frame, its seq is index mod SEQS
    ack : seq_t;
    nak : boolean;
    old : boolean;        -- ghost, sent before the last reset
  end;
  channel_t : record
    fill : fill_t;
    frame : array [0..DEPTH-1] of frame_t;
  end;
  wire_t : enum { IDLE, NEW, REPLAY, CTRL };
  nak_t : enum { NONE, PENDING, SENT };
  transmitter_t : record
    next : index_t;
    acked : index_t;
    replaying : boolean;
    pointer : index_t;    -- next frame to replay
    wire : wire_t;        -- frame being sent
    sending : index_t;
    held : array [slot_t] of boolean;
    buffer : array [slot_t] of index_t;
  end;
  receiver_t : record
    expected : index_t;   -- the protocol sees only expected mod SEQS
    nak : nak_t;
    report : boolean;     -- ack or nak changed since the last trailer
    quiet : boolean;
    fill : store_fill_t;
    store : array [0..STORE-1] of index_t;
  end;

var
  tx : array [side_t] of transmitter_t;
  rx : array [side_t] of receiver_t;
  channel : array [side_t] of channel_t;    -- indexed by the sending end
  resets : 0..RESETS;

  -- BARRIER, end A only
  closed : boolean;
  enable : array [link_t] of boolean;
  mask : array [link_t] of boolean;
  pending : array [link_t] of boolean;      -- flits of the closing cycle not framed yet
  recorded : array [link_t] of index_t;     -- seq after the cycle's last frame
  done : array [link_t] of boolean;
  other_next : array [link_t] of index_t;   -- abstract links
  other_acked : array [link_t] of index_t;

-- HELPERS
function distance(from : index_t; upto : index_t) : index_t;
begin
  return (upto + INDEXES - from) % INDEXES;
end;

function after(value : index_t) : index_t;
begin
  return (value + 1) % INDEXES;
end;

function window_of(side : side_t) : index_t;
begin
  if side = 0 then
    return WINDOW;
  end;
  return WINDOW_B;
end;

function is_pair(link : link_t) : boolean;
begin
  return PAIR & link = 0;
end;

function link_next(link : link_t) : index_t;
begin
  if is_pair(link) then
    return tx[0].next;
  end;
  return other_next[link];
end;

function link_acked(link : link_t) : index_t;
begin
  if is_pair(link) then
    return tx[0].acked;
  end;
  return other_acked[link];
end;

procedure push(side : side_t; frame : frame_t);
begin
  assert channel[side].fill < DEPTH "channel overflow";
  channel[side].frame[channel[side].fill] := frame;
  channel[side].fill := channel[side].fill + 1;
end;

procedure pop(side : side_t);
begin
  for i : 0..DEPTH-1 do
    if i + 1 < channel[side].fill then
      channel[side].frame[i] := channel[side].frame[i + 1];
    end;
  end;
  channel[side].fill := channel[side].fill - 1;
  undefine channel[side].frame[channel[side].fill];
end;

-- RESET, channels keep their frames
procedure reset_ends(quiet : boolean);
begin
  for side : side_t do
    tx[side].next := 0;
    tx[side].acked := 0;
    tx[side].replaying := false;
    undefine tx[side].pointer;
    tx[side].wire := IDLE;
    undefine tx[side].sending;
    for slot : slot_t do
      tx[side].held[slot] := false;
    end;
    undefine tx[side].buffer;
    rx[side].expected := 0;
    rx[side].nak := NONE;
    rx[side].report := false;
    rx[side].quiet := quiet;
    rx[side].fill := 0;
    undefine rx[side].store;
  end;

  closed := false;
  for link : link_t do
    pending[link] := false;
    done[link] := false;
    other_next[link] := 0;
    other_acked[link] := 0;
  end;
  undefine mask;
  undefine recorded;
end;

-- TRANSMITTER
procedure begin_replay(side : side_t);
begin
  -- The frame on the wire is cut by a gap, which the far receiver drops like a lost frame.
  if tx[side].wire = NEW then
    cover "new frame cut for a replay" true;
  end;
  if tx[side].replaying then
    cover "replay restarted" true;
  end;
  tx[side].wire := IDLE;
  undefine tx[side].sending;
  tx[side].replaying := true;
  tx[side].pointer := tx[side].acked;
end;

procedure take_report(side : side_t; ack : seq_t; nak : boolean);
var
  step : index_t;
begin
  step := (ack + SEQS - tx[side].acked % SEQS) % SEQS;
  assert step <= distance(tx[side].acked, tx[side].next) "ACK outside the outstanding window";

  -- free acknowledged slots
  for i : 1..WINDOW do
    if i <= step then
      tx[side].held[tx[side].acked % WINDOW] := false;
      undefine tx[side].buffer[tx[side].acked % WINDOW];
      tx[side].acked := after(tx[side].acked);
    end;
  end;

  -- replay pointer never behind acked
  if tx[side].replaying then
    if distance(tx[side].acked, tx[side].pointer) > distance(tx[side].acked, tx[side].next) then
      tx[side].pointer := tx[side].acked;
    end;
    if tx[side].pointer = tx[side].next then
      tx[side].replaying := false;
      undefine tx[side].pointer;
    end;
  end;

  if nak & tx[side].acked != tx[side].next then
    if tx[side].replaying then
      cover "NAK during a replay" true;
    end;
    begin_replay(side);
  end;
end;

-- RECEIVER
procedure take_frame(side : side_t; frame : frame_t);
var
  offset : seq_t;
begin
  take_report(side, frame.ack, frame.nak);
  if frame.kind = CONTROL then
    return;
  end;

  offset := (frame.index % SEQS + SEQS - rx[side].expected % SEQS) % SEQS;
  if offset = 0 then
    if rx[side].fill < STORE then
      assert !frame.old "frame from before the reset accepted as new data";
      assert frame.index = rx[side].expected "accepted payload is not the expected frame";
      if BACKPRESSURE then
        rx[side].store[rx[side].fill] := frame.index;
        rx[side].fill := rx[side].fill + 1;
      end;
      rx[side].expected := after(rx[side].expected);
      rx[side].nak := NONE;
      rx[side].report := true;
    else
      -- no room for the whole frame, dropped and acknowledged again
      rx[side].report := true;
    end;
  elsif offset < window_of(1 - side) then
    if rx[side].nak = NONE then
      rx[side].nak := PENDING;
      rx[side].report := true;
    end;
  elsif offset >= SEQS - window_of(1 - side) then
    cover "duplicate acknowledged again" true;
    rx[side].report := true;
  else
    error "frame seq outside both windows";
  end;
end;

-- START STATE
startstate
begin
  reset_ends(false);
  for side : side_t do
    channel[side].fill := 0;
    undefine channel[side].frame;
  end;
  resets := 0;
  for link : link_t do
    enable[link] := true;
  end;
end;

-- RULES PER END
ruleset side : side_t do

  rule "start new frame"
    !rx[side].quiet
    & tx[side].wire = IDLE
    & !tx[side].replaying
    & distance(tx[side].acked, tx[side].next) < window_of(side)
    & (side = 0 -> PAIR & ((!closed & enable[0]) | (closed & pending[0])))
    & (side = 1 -> DATA_B)
  ==>
  begin
    assert !tx[side].held[tx[side].next % WINDOW] "replay slot reused while its frame is unacknowledged";
    tx[side].held[tx[side].next % WINDOW] := true;
    tx[side].buffer[tx[side].next % WINDOW] := tx[side].next;
    tx[side].wire := NEW;
    tx[side].sending := tx[side].next;
    tx[side].next := after(tx[side].next);
    if side = 0 & closed then
      pending[0] := false;
    end;
  end;

  rule "start replayed frame"
    !rx[side].quiet
    & tx[side].wire = IDLE
    & tx[side].replaying
  ==>
  begin
    assert tx[side].held[tx[side].pointer % WINDOW] "replay of a released slot";
    assert tx[side].buffer[tx[side].pointer % WINDOW] = tx[side].pointer "replay slot holds another frame";
    tx[side].wire := REPLAY;
    tx[side].sending := tx[side].buffer[tx[side].pointer % WINDOW];
    tx[side].pointer := after(tx[side].pointer);
    if tx[side].pointer = tx[side].next then
      tx[side].replaying := false;
      undefine tx[side].pointer;
    end;
  end;

  -- the fabric may offer nothing at any time, so no data frame is ready
  rule "start control frame"
    !rx[side].quiet
    & tx[side].wire = IDLE
    & !tx[side].replaying
    & rx[side].report
  ==>
  begin
    tx[side].wire := CTRL;
  end;

  rule "finish frame"
    tx[side].wire != IDLE
    & channel[side].fill < DEPTH
  ==>
  var
    frame : frame_t;
  begin
    if tx[side].wire = CTRL then
      frame.kind := CONTROL;
      undefine frame.index;
      cover "control frame sent" true;
    else
      frame.kind := DATA;
      frame.index := tx[side].sending;
    end;

    -- trailer built at send time, NAK in exactly one trailer
    frame.ack := rx[side].expected % SEQS;
    frame.nak := rx[side].nak = PENDING;
    frame.old := false;
    if rx[side].nak = PENDING then
      rx[side].nak := SENT;
    end;
    rx[side].report := false;

    push(side, frame);
    tx[side].wire := IDLE;
    undefine tx[side].sending;
  end;

  rule "timeout"
    !rx[side].quiet
    & tx[side].acked != tx[side].next
  ==>
  begin
    if tx[side].replaying then
      cover "timeout during a replay" true;
    end;
    begin_replay(side);
  end;

  -- the channel into this end, faults applied at its head
  rule "receive frame"
    channel[1 - side].fill > 0
  ==>
  var
    frame : frame_t;
  begin
    frame := channel[1 - side].frame[0];
    pop(1 - side);
    if !rx[side].quiet then
      take_frame(side, frame);
    end;
  end;

  rule "receive corrupted frame"
    channel[1 - side].fill > 0
  ==>
  begin
    pop(1 - side);
    if !rx[side].quiet & rx[side].nak = NONE then
      rx[side].nak := PENDING;
      rx[side].report := true;
    end;
  end;

  -- also a frame whose tail was dropped, which the receiver drops whole
  rule "lose frame"
    channel[1 - side].fill > 0
  ==>
  begin
    pop(1 - side);
  end;

  rule "deliver to fabric"
    rx[side].fill > 0
  ==>
  begin
    assert rx[side].store[0] = distance(rx[side].fill, rx[side].expected) "delivered out of order";
    for i : 0..STORE-1 do
      if i + 1 < rx[side].fill then
        rx[side].store[i] := rx[side].store[i + 1];
      end;
    end;
    rx[side].fill := rx[side].fill - 1;
    undefine rx[side].store[rx[side].fill];
  end;

  -- quiet lasts longer than the longest flight, so every older frame has arrived
  rule "end quiet period"
    rx[side].quiet
    & forall i : 0..DEPTH-1 do
        i < channel[1 - side].fill -> !channel[1 - side].frame[i].old
      end
  ==>
  begin
    rx[side].quiet := false;
  end;

end;

rule "reset both ends"
  resets < RESETS
==>
begin
  resets := resets + 1;
  reset_ends(QUIET_RULE);
  for side : side_t do
    for i : 0..DEPTH-1 do
      if i < channel[side].fill then
        channel[side].frame[i].old := true;
      end;
    end;
  end;
end;

-- BARRIER
rule "bar_close"
  BARRIER & !closed
==>
begin
  closed := true;
  for link : link_t do
    mask[link] := enable[link];
    pending[link] := enable[link];
    done[link] := false;
  end;
end;

ruleset link : link_t do

  rule "enable toggled"
    BARRIER
  ==>
  begin
    enable[link] := !enable[link];
  end;

  rule "intake held no flits"
    closed & pending[link]
  ==>
  begin
    pending[link] := false;
  end;

  rule "record seq"
    closed & mask[link] & !pending[link] & isundefined(recorded[link])
  ==>
  begin
    recorded[link] := link_next(link);
  end;

  rule "link done"
    closed & mask[link] & !done[link]
    & !isundefined(recorded[link])
    & link_acked(link) = recorded[link]
  ==>
  begin
    done[link] := true;
  end;

  rule "abstract link sends"
    BARRIER & !is_pair(link)
    & distance(other_acked[link], other_next[link]) < WINDOW
    & ((!closed & enable[link]) | (closed & pending[link]))
  ==>
  begin
    other_next[link] := after(other_next[link]);
    if closed then
      pending[link] := false;
    end;
  end;

  rule "abstract link acknowledged"
    !is_pair(link)
    & other_acked[link] != other_next[link]
  ==>
  begin
    other_acked[link] := after(other_acked[link]);
  end;

end;

rule "bar_release"
  closed
  & forall link : link_t do mask[link] -> done[link] end
==>
begin
  for link : link_t do
    if mask[link] then
      assert link_acked(link) = link_next(link) & !pending[link] "released before every frame of the cycle was acknowledged";
    end;
  end;
  closed := false;
  for link : link_t do
    pending[link] := false;
  end;
  undefine mask;
  undefine recorded;
end;

-- PROPERTIES
invariant "acknowledged frames were accepted"
  forall side : side_t do
    distance(tx[side].acked, rx[1 - side].expected) <= distance(tx[side].acked, tx[side].next)
  end;

invariant "window never exceeded"
  forall side : side_t do
    distance(tx[side].acked, tx[side].next) <= window_of(side)
  end;

liveness "every frame acknowledged and the barrier open"
  !closed
  & forall side : side_t do
      !rx[side].quiet & tx[side].acked = tx[side].next
    end
  & forall link : link_t do
      link_acked(link) = link_next(link)
    end;

-- SCENARIOS that a run must reach, where its sizes allow them
cover "sequence number wraps at end A"
  !PAIR | tx[0].acked = SEQS + 1;

cover "sequence number wraps at end B"
  !DATA_B | tx[1].acked = SEQS + 1;

cover "frame waits while the store is full"
  !PAIR | !BACKPRESSURE
  | (rx[1].fill = STORE & channel[0].fill > 0 & channel[0].frame[0].kind = DATA
     & channel[0].frame[0].index = rx[1].expected);

cover "old frame arrives during the quiet period"
  !PAIR | RESETS = 0 | !QUIET_RULE
  | exists side : side_t do
      rx[side].quiet & channel[1 - side].fill > 0 & channel[1 - side].frame[0].old
    end;

cover "enable changed between close and release"
  !BARRIER | exists link : link_t do closed & enable[link] != mask[link] end;

cover "release pending with every link in the mask"
  !BARRIER | (closed & forall link : link_t do mask[link] & done[link] end);
