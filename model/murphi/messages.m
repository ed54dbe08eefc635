-- RXU messages: sender, one descriptor, three lanes, posting queue and ring

const
  -- broken variants, chosen by make model MURPHI_BREAK=name
  BREAK_NONE : 0;
  BREAK_OPEN_GRANT : 1;
  BREAK_REJECT : 2;
  BREAK_THRESHOLD : 3;
  BREAK_PENDING : 4;
  BREAK_RESEND : 5;
  BREAK_LAPPED_BOUND : 6;
  BREAK : BREAK_NONE;

  -- sizes
  -- The window is below the slot count, so that completions behind the head reach both LAPPED and WINDOW.
  WINDOW : 2;
  SLOTS : 4;
  SEQ_MOD : 8;
  LANES : 2;
  LANE_DEPTH : 1;
  WORDS : 2;
  QUEUE_DEPTH : 2;
  THRESHOLD : 2;
  RETRY_LIMIT : 2;

  -- bounds on the environment
  ENABLE_LIMIT : 3;
  DISABLE_LIMIT : 2;
  DUPLICATE_LIMIT : 1;
  RING_RESET_LIMIT : 1;

type
  seq_t : 0..SEQ_MOD - 1;
  lane_t : scalarset(LANES);
  entry_t : 0..LANE_DEPTH - 1;
  bit_t : 0..WINDOW - 1;
  slot_t : 0..SLOTS - 1;
  word_t : 0..WORDS - 1;
  gen_t : 0..1;
  epoch_t : 0..ENABLE_LIMIT;
  credit_t : 0..WINDOW;
  grants_t : 0..LANES * LANE_DEPTH + 1;

  phase_t : enum { STAGED, WAITING, GRANTED, DONE };

  -- LATE: a copy of a packet that head copy 1 has passed. RESENT: a copy of a packet that may be in flight.
  copy_t : enum { ORIGINAL, LATE, RESENT };

  -- a packet is named by its sequence number and the enable it was sent under
  packet_id_t : record
    seq : seq_t;
    epoch : epoch_t;
  end;

  packet_t : record
    id : packet_id_t;
    copy : copy_t;
    -- both copies of a sequence number sent again while in flight
    breach : boolean;
    -- a word written over a word of a later lap
    overwrote : boolean;
    phase : phase_t;
    tries : 0..RETRY_LIMIT;
    gen : gen_t;
    grant_epoch : epoch_t;
    words : 0..WORDS;
  end;

  -- A lane holds whole packets. Its staging slots and the link credits are left out, so a drop that comes
  -- before the rest of its packet cannot arise here (the reference model's LinkLane covers it).
  lane_t_state : record
    count : 0..LANE_DEPTH;
    packet : array [entry_t] of packet_t;
  end;

  slot_state_t : record
    word : array [word_t] of packet_id_t;
  end;

  message_t : record
    other : boolean;
    count : credit_t;
    epoch : epoch_t;
  end;

  write_t : enum { NO_WRITE, DISABLE_WRITE, ENABLE_WRITE };

var
  sender : record
    active : boolean;
    stopped : boolean;
    credits : credit_t;
    next : seq_t;
    epoch : epoch_t;
    duplicates : 0..DUPLICATE_LIMIT;
  end;

  lane : array [lane_t] of lane_t_state;
  -- the link that carries the sender's copy
  copy_lane : lane_t_state;

  desc : record
    enabled : boolean;
    gen : gen_t;
    head : seq_t;
    -- head copy 1, which allocation reads
    alloc_head : seq_t;
    bitmap : array [bit_t] of boolean;
    due : credit_t;
    pending : boolean;
    open : array [gen_t] of grants_t;
    epoch : epoch_t;
  end;

  slot : array [slot_t] of slot_state_t;

  queue : record
    count : 0..QUEUE_DEPTH;
    entry : array [0..QUEUE_DEPTH - 1] of message_t;
  end;

  ring : record
    write : write_t;
    request : boolean;
    busy : boolean;
    op : write_t;
    op_head : seq_t;
    connected : boolean;
    draining : boolean;
    runs : 0..2;
    enables : 0..ENABLE_LIMIT;
    disables : 0..DISABLE_LIMIT;
    resets : 0..RING_RESET_LIMIT;
  end;

-- functions

function offset(s : seq_t) : seq_t;
begin
  return (s + SEQ_MOD - desc.head) % SEQ_MOD;
end;

function alloc_offset(s : seq_t) : seq_t;
begin
  return (s + SEQ_MOD - desc.alloc_head) % SEQ_MOD;
end;

-- the counting rule of LAPPED, d + WINDOW - 1 >= SLOTS for the lag d behind the head
function lapped(s : seq_t) : boolean;
var lag : seq_t;
begin
  lag := (desc.head + SEQ_MOD - s) % SEQ_MOD;
  if BREAK = BREAK_LAPPED_BOUND then
    return lag + WINDOW - 2 >= SLOTS;
  end;
  return lag + WINDOW - 1 >= SLOTS;
end;

function same_id(a : packet_id_t; b : packet_id_t) : boolean;
begin
  return a.seq = b.seq & a.epoch = b.epoch;
end;

function queued_credits() : 0..QUEUE_DEPTH * WINDOW;
var total : 0..QUEUE_DEPTH * WINDOW;
begin
  total := 0;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue.count then
      if !queue.entry[i].other & queue.entry[i].epoch = desc.epoch then
        total := total + queue.entry[i].count;
      end;
    end;
  end;
  return total;
end;

function granted(p : packet_t) : boolean;
begin
  return p.phase = GRANTED | p.phase = DONE;
end;

function granted_packets() : grants_t;
var total : grants_t;
begin
  total := 0;
  for l : lane_t do
    for e : entry_t do
      if e < lane[l].count then
        if granted(lane[l].packet[e]) then
          total := total + 1;
        end;
      end;
    end;
  end;
  if copy_lane.count > 0 then
    if granted(copy_lane.packet[0]) then
      total := total + 1;
    end;
  end;
  return total;
end;

-- a packet of another lap granted in the slot of s, or its word in the slot
function other_lap_granted(s : seq_t) : boolean;
begin
  for l : lane_t do
    for e : entry_t do
      if e < lane[l].count then
        alias p : lane[l].packet[e] do
          if granted(p) & p.id.epoch = desc.epoch & p.id.seq % SLOTS = s % SLOTS & p.id.seq != s then
            return true;
          end;
        end;
      end;
    end;
  end;
  if copy_lane.count > 0 then
    alias p : copy_lane.packet[0] do
      if granted(p) & p.id.epoch = desc.epoch & p.id.seq % SLOTS = s % SLOTS & p.id.seq != s then
        return true;
      end;
    end;
  end;
  for w : word_t do
    if !isundefined(slot[s % SLOTS].word[w].seq) then
      if slot[s % SLOTS].word[w].seq != s then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure push_message(other : boolean);
begin
  assert queue.count < QUEUE_DEPTH "push into a full posting queue";
  alias m : queue.entry[queue.count] do
    m.other := other;
    if other then
      undefine m.count;
      undefine m.epoch;
    else
      m.count := desc.due;
      m.epoch := desc.epoch;
    end;
  end;
  queue.count := queue.count + 1;
end;

-- posting after an accepted completion or an enable
procedure post();
begin
  if desc.due > 0 then
    if (desc.due >= THRESHOLD | queue.count = 0) & queue.count < QUEUE_DEPTH then
      push_message(false);
      desc.due := 0;
      desc.pending := false;
    elsif BREAK = BREAK_PENDING then
      desc.pending := false;
    elsif BREAK = BREAK_THRESHOLD then
      desc.pending := desc.due >= THRESHOLD;
    else
      desc.pending := true;
    end;
  end;
end;

procedure remove_at(var ln : lane_t_state; e : entry_t);
begin
  for i : entry_t do
    if i >= e & i < LANE_DEPTH - 1 then
      ln.packet[i] := ln.packet[i + 1];
    end;
  end;
  undefine ln.packet[LANE_DEPTH - 1];
  ln.count := ln.count - 1;
end;

procedure push_packet(var ln : lane_t_state; s : seq_t; copy : copy_t);
begin
  alias p : ln.packet[ln.count] do
    p.id.seq := s;
    p.id.epoch := sender.epoch;
    p.copy := copy;
    p.breach := copy = RESENT & BREAK != BREAK_RESEND;
    p.overwrote := false;
    p.phase := STAGED;
    p.tries := 0;
    undefine p.gen;
    undefine p.grant_epoch;
    undefine p.words;
  end;
  ln.count := ln.count + 1;
end;

procedure answer(status_ok : boolean);
begin
  ring.busy := false;
  ring.draining := false;
  undefine ring.op;
  undefine ring.op_head;
  if ring.connected then
    ring.write := NO_WRITE;
    end;
  undefine ring.connected;
end;

procedure run_enable();
begin
  desc.head := ring.op_head;
  desc.alloc_head := ring.op_head;
  for b : bit_t do
    desc.bitmap[b] := false;
  end;
  desc.gen := 1 - desc.gen;
  desc.epoch := desc.epoch + 1;
  desc.enabled := true;
  desc.due := WINDOW;
  desc.pending := false;

  -- new buffer, nothing owned yet
  undefine slot;

  -- the sender restarts from the ring write's head
  sender.active := true;
  sender.credits := 0;
  sender.next := ring.op_head;
  sender.epoch := desc.epoch;

  ring.runs := ring.runs + 1;
  assert ring.runs <= 1 "enable ran twice for one ring write";

  post();
end;

-- start

startstate
begin
  sender.active := false;
  sender.stopped := false;
  sender.credits := 0;
  sender.next := 0;
  sender.epoch := 0;
  sender.duplicates := 0;

  for l : lane_t do
    lane[l].count := 0;
    undefine lane[l].packet;
  end;
  copy_lane.count := 0;
  undefine copy_lane.packet;

  desc.enabled := false;
  desc.gen := 0;
  desc.head := 0;
  desc.alloc_head := 0;
  for b : bit_t do
    desc.bitmap[b] := false;
  end;
  desc.due := 0;
  desc.pending := false;
  desc.open[0] := 0;
  desc.open[1] := 0;
  desc.epoch := 0;

  undefine slot;

  queue.count := 0;
  undefine queue.entry;

  ring.write := NO_WRITE;
  ring.request := false;
  ring.busy := false;
  undefine ring.op;
  undefine ring.op_head;
  undefine ring.connected;
  ring.draining := false;
  ring.runs := 0;
  ring.enables := 0;
  ring.disables := 0;
  ring.resets := 0;
end;

-- packets at the lanes

procedure allocate(var ln : lane_t_state; e : entry_t);
var distance : seq_t;
begin
  alias p : ln.packet[e] do
    distance := alloc_offset(p.id.seq);
    if !desc.enabled then
      remove_at(ln, e);
    elsif distance < WINDOW then
      p.phase := GRANTED;
      p.gen := desc.gen;
      p.grant_epoch := desc.epoch;
      p.words := 0;
      undefine p.tries;
      desc.open[desc.gen] := desc.open[desc.gen] + 1;
    elsif distance < SEQ_MOD / 2 then
      if p.tries = RETRY_LIMIT - 1 then
        -- a packet of the running enable dropped here would lose its credit
        assert !(sender.active & p.id.epoch = desc.epoch & p.copy = ORIGINAL) "conforming packet dropped at the retry limit";
        remove_at(ln, e);
      else
        p.phase := WAITING;
        p.tries := p.tries + 1;
      end;
    else
      remove_at(ln, e);
    end;
  end;
end;

-- The slot's words are followed by owner: a word written over a word of a later lap keeps that lap's name, and
-- the writer is marked.
procedure write_word(var p : packet_t);
var s : slot_t;
begin
  assert p.grant_epoch = desc.epoch "slot written by an old grant after a re-enable";
  s := p.id.seq % SLOTS;
  alias word : slot[s].word[p.words] do
    if isundefined(word.seq) then
      word := p.id;
    elsif same_id(word, p.id) then
      -- the other copy's word
    elsif offset(p.id.seq) < WINDOW then
      -- a word left by a copy of an earlier lap after the consumer took the slot
      assert offset(word.seq) >= SEQ_MOD / 2 "slot written by two packets of one lap";
      word := p.id;
    elsif p.breach then
      p.overwrote := true;
    else
      -- a late copy of a consumed packet is harmless only while the next lap has not started
      assert false "packet of a finished lap overwrites the next lap";
    end;
  end;
  p.words := p.words + 1;
  if p.words = WORDS then
    p.phase := DONE;
  end;
end;

procedure complete(var p : packet_t);
var b : bit_t;
var outside : boolean;
begin
  assert p.words = WORDS "completion before the last word";
  assert desc.open[p.gen] > 0 "completion without an open grant";
  desc.open[p.gen] := desc.open[p.gen] - 1;
  b := p.id.seq % WINDOW;
  outside := p.gen = desc.gen & offset(p.id.seq) >= WINDOW;

  -- LAPPED and WINDOW as the completion is counted
  assert !p.overwrote | (outside & lapped(p.id.seq)) "overwrite of a later lap not counted under LAPPED";
  if outside & !lapped(p.id.seq) then
    assert !other_lap_granted(p.id.seq) "WINDOW completion after a later lap was granted in its slot";
  end;

  if p.gen != desc.gen then
    -- stale
  elsif outside then
    -- lapped or window
  elsif desc.bitmap[b] then
    -- duplicate
  else
    assert p.grant_epoch = desc.epoch "old grant completes in the new buffer";
    for w : word_t do
      assert same_id(slot[p.id.seq % SLOTS].word[w], p.id) "completed slot does not hold its packet";
    end;
    desc.bitmap[b] := true;

    -- advance over completed slots
    while desc.bitmap[desc.head % WINDOW] do
      alias h : slot[desc.head % SLOTS] do
        for w : word_t do
          assert !isundefined(h.word[w].seq) & h.word[w].seq = desc.head & h.word[w].epoch = desc.epoch
            "head passes a slot that does not hold its packet";
        end;
        -- the consumer takes the slot
        undefine h;
      end;
      desc.bitmap[desc.head % WINDOW] := false;
      desc.head := (desc.head + 1) % SEQ_MOD;
      desc.due := desc.due + 1;
    end;
    post();
  end;
end;

-- sender

ruleset l : lane_t do
  rule "send"
    sender.active & !sender.stopped & sender.credits > 0 & lane[l].count < LANE_DEPTH
  ==>
  begin
    push_packet(lane[l], sender.next, ORIGINAL);
    sender.next := (sender.next + 1) % SEQ_MOD;
    sender.credits := sender.credits - 1;
  end;
end;

-- A copy of a packet that head copy 1 has passed follows the sender rule, because the sender learns of the head
-- only from credit messages, which leave after head copy 1 is written. It is sent on a link of the stream.
ruleset l : lane_t; back : 1..WINDOW do
  rule "send late copy"
    sender.active & !sender.stopped & sender.duplicates < DUPLICATE_LIMIT & lane[l].count < LANE_DEPTH
    & back > (sender.next + SEQ_MOD - desc.alloc_head) % SEQ_MOD
  ==>
  begin
    push_packet(lane[l], (sender.next + SEQ_MOD - back) % SEQ_MOD, LATE);
    sender.duplicates := sender.duplicates + 1;
  end;
end;

-- A copy of any later packet breaks the rule. It is sent on a link of its own and under the first enable only. While
-- it is in that lane, software keeps off the ring and the other tags post nothing. Both cuts keep the run short.
ruleset back : 1..WINDOW do
  rule "send copy in flight"
    sender.active & !sender.stopped & sender.duplicates < DUPLICATE_LIMIT & copy_lane.count < LANE_DEPTH
    & back <= (sender.next + SEQ_MOD - desc.alloc_head) % SEQ_MOD & sender.epoch = 1
  ==>
  begin
    push_packet(copy_lane, (sender.next + SEQ_MOD - back) % SEQ_MOD, RESENT);
    -- the first copy is part of the breach too
    for l : lane_t do
      for e : entry_t do
        if e < lane[l].count then
          if same_id(lane[l].packet[e].id, copy_lane.packet[0].id) then
            lane[l].packet[e].breach := copy_lane.packet[0].breach;
          end;
        end;
      end;
    end;
    sender.duplicates := sender.duplicates + 1;
  end;
end;

rule "sender stops"
  !sender.stopped
==>
begin
  sender.stopped := true;
end;

-- allocation, in arrival order per lane

ruleset l : lane_t; e : entry_t do
  rule "allocate"
    e < lane[l].count
    & (lane[l].packet[e].phase = STAGED | lane[l].packet[e].phase = WAITING)
    & (e = 0 | lane[l].packet[e - 1].phase = GRANTED | lane[l].packet[e - 1].phase = DONE)
  ==>
  begin
    allocate(lane[l], e);
  end;
end;

rule "allocate copy"
  copy_lane.count > 0
  & (copy_lane.packet[0].phase = STAGED | copy_lane.packet[0].phase = WAITING)
==>
begin
  allocate(copy_lane, 0);
end;

-- head copy 1 is written in the post stage, a few cycles after the completion pipeline's head moved
rule "head copy 1 written"
  desc.alloc_head != desc.head
==>
begin
  desc.alloc_head := desc.head;
end;

-- scratchpad writes, in flit order and arrival order per lane

ruleset l : lane_t; e : entry_t do
  rule "write word"
    e < lane[l].count
    & lane[l].packet[e].phase = GRANTED
    & (e = 0 | lane[l].packet[e - 1].phase = DONE)
  ==>
  begin
    write_word(lane[l].packet[e]);
  end;
end;

rule "write copy word"
  copy_lane.count > 0 & copy_lane.packet[0].phase = GRANTED
==>
begin
  write_word(copy_lane.packet[0]);
end;

-- completion at the descriptor

ruleset l : lane_t do
  rule "complete"
    lane[l].count > 0 & lane[l].packet[0].phase = DONE
  ==>
  begin
    complete(lane[l].packet[0]);
    remove_at(lane[l], 0);
  end;
end;

rule "complete copy"
  copy_lane.count > 0 & copy_lane.packet[0].phase = DONE
==>
begin
  complete(copy_lane.packet[0]);
  remove_at(copy_lane, 0);
end;

-- posting queue and credit-message output

-- the poller offers a poll only into an empty queue, and the poll posts whatever is due
rule "poll"
  desc.pending & queue.count = 0
==>
begin
  if desc.due > 0 then
    push_message(false);
    desc.due := 0;
  end;
  desc.pending := false;
end;

-- none while the copy in flight is in its lane
rule "other tag posts"
  !sender.stopped & queue.count < QUEUE_DEPTH & copy_lane.count = 0
==>
begin
  push_message(true);
end;

-- a credit message of the tag leaves after head copy 1 holds the head that it carries
rule "router takes message"
  queue.count > 0 & (queue.entry[0].other | desc.alloc_head = desc.head)
==>
begin
  alias m : queue.entry[0] do
    if !m.other & sender.active & m.epoch = sender.epoch then
      assert sender.credits + m.count <= WINDOW "sender given more credits than the window";
      sender.credits := sender.credits + m.count;
    end;
  end;
  for i := 0 to QUEUE_DEPTH - 2 do
    queue.entry[i] := queue.entry[i + 1];
  end;
  undefine queue.entry[QUEUE_DEPTH - 1];
  queue.count := queue.count - 1;
end;

-- software writes over the ring, none while the copy in flight is in its lane

rule "software disables"
  ring.write = NO_WRITE & !sender.stopped & ring.disables < DISABLE_LIMIT & copy_lane.count = 0
==>
begin
  ring.write := DISABLE_WRITE;
  ring.request := true;
  ring.disables := ring.disables + 1;
end;

rule "software enables"
  ring.write = NO_WRITE & !sender.stopped & ring.enables < ENABLE_LIMIT & copy_lane.count = 0
==>
begin
  ring.write := ENABLE_WRITE;
  ring.request := true;
  ring.runs := 0;
  ring.enables := ring.enables + 1;
end;

-- the node holds a request while its main side is busy, which stands for the BUSY answers
rule "node takes request"
  ring.request & !ring.busy
==>
begin
  ring.request := false;
  ring.busy := true;
  ring.connected := true;
  ring.op := ring.write;
  if ring.op = DISABLE_WRITE then
    desc.enabled := false;
    sender.active := false;
    answer(true);
  elsif desc.enabled & BREAK != BREAK_REJECT then
    answer(false);
  else
    ring.op_head := sender.next;
    desc.enabled := false;
    sender.active := false;
    ring.draining := true;
  end;
end;

rule "enable runs"
  ring.busy & ring.draining
  & (desc.open[desc.gen] = 0 | BREAK = BREAK_OPEN_GRANT)
==>
begin
  run_enable();
  answer(true);
end;

-- the response is lost and software repeats the write
rule "ring reset"
  !sender.stopped & ring.resets < RING_RESET_LIMIT & ring.write != NO_WRITE
  & (ring.request | ring.busy) & copy_lane.count = 0
==>
begin
  ring.resets := ring.resets + 1;
  if ring.busy then
    ring.connected := false;
  end;
  ring.request := true;
end;

-- properties

-- Sequence numbers wrap at eight here, so a packet left in a lane while the head moves on would turn from behind
-- to ahead. At the real size that takes 32704 head advances, so such states are discarded rather than checked:
-- a copy or a packet of an older enable stays behind until it is granted, and no packet is granted more than
-- half the sequence space behind the head.
function in_range(p : packet_t) : boolean;
begin
  if (p.phase = STAGED | p.phase = WAITING) & (p.copy = LATE | p.id.epoch != desc.epoch) then
    return offset(p.id.seq) >= SEQ_MOD / 2;
  end;
  return p.id.epoch != desc.epoch | offset(p.id.seq) < WINDOW | offset(p.id.seq) >= SEQ_MOD / 2;
end;

assume "packets stay in the sequence space"
  (forall l : lane_t do
    forall e : entry_t do
      e < lane[l].count -> in_range(lane[l].packet[e])
    end
  end)
  & (copy_lane.count > 0 -> in_range(copy_lane.packet[0]));

invariant "credit conservation"
  (desc.enabled & sender.active)
  -> sender.credits + (sender.next + SEQ_MOD - desc.head) % SEQ_MOD + desc.due + queued_credits() = WINDOW;

invariant "open grants counted"
  desc.open[0] + desc.open[1] = granted_packets();

invariant "no completed slot at the head"
  !desc.bitmap[desc.head % WINDOW];

liveness "drain"
  sender.stopped ->
    (forall l : lane_t do lane[l].count = 0 end) & copy_lane.count = 0 & desc.alloc_head = desc.head
    & queue.count = 0 & !desc.pending & !ring.busy & ring.write = NO_WRITE
    & (desc.enabled -> sender.credits = WINDOW & desc.due = 0);
