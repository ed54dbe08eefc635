-- RXU messages: sender, one descriptor, two lanes, posting queue and ring

const
  -- broken variants, chosen by make model MURPHI_BREAK=name
  BREAK_NONE : 0;
  BREAK_OPEN_GRANT : 1;
  BREAK_REJECT : 2;
  BREAK_THRESHOLD : 3;
  BREAK_PENDING : 4;
  BREAK_RESEND : 5;
  BREAK : BREAK_NONE;

  -- sizes
  WINDOW : 4;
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
  slot_t : 0..WINDOW - 1;
  word_t : 0..WORDS - 1;
  gen_t : 0..1;
  epoch_t : 0..ENABLE_LIMIT;
  credit_t : 0..WINDOW;
  grants_t : 0..LANES * LANE_DEPTH;

  phase_t : enum { STAGED, WAITING, GRANTED, DONE };

  -- a packet is named by its sequence number and the enable it was sent under
  packet_id_t : record
    seq : seq_t;
    epoch : epoch_t;
  end;

  packet_t : record
    id : packet_id_t;
    duplicate : boolean;
    phase : phase_t;
    tries : 0..RETRY_LIMIT;
    gen : gen_t;
    grant_epoch : epoch_t;
    words : 0..WORDS;
  end;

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

  desc : record
    enabled : boolean;
    gen : gen_t;
    head : seq_t;
    bitmap : array [slot_t] of boolean;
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

function granted_packets() : grants_t;
var total : grants_t;
begin
  total := 0;
  for l : lane_t do
    for e : entry_t do
      if e < lane[l].count then
        if lane[l].packet[e].phase = GRANTED | lane[l].packet[e].phase = DONE then
          total := total + 1;
        end;
      end;
    end;
  end;
  return total;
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

procedure remove_first(l : lane_t);
begin
  for i : entry_t do
    if i < LANE_DEPTH - 1 then
      lane[l].packet[i] := lane[l].packet[i + 1];
    end;
  end;
  undefine lane[l].packet[LANE_DEPTH - 1];
  lane[l].count := lane[l].count - 1;
end;

procedure remove_at(l : lane_t; e : entry_t);
begin
  for i : entry_t do
    if i >= e & i < LANE_DEPTH - 1 then
      lane[l].packet[i] := lane[l].packet[i + 1];
    end;
  end;
  undefine lane[l].packet[LANE_DEPTH - 1];
  lane[l].count := lane[l].count - 1;
end;

procedure drop(l : lane_t; e : entry_t);
begin
  remove_at(l, e);
end;

procedure push_packet(l : lane_t; s : seq_t; duplicate : boolean);
begin
  alias p : lane[l].packet[lane[l].count] do
    p.id.seq := s;
    p.id.epoch := sender.epoch;
    p.duplicate := duplicate;
    p.phase := STAGED;
    p.tries := 0;
    undefine p.gen;
    undefine p.grant_epoch;
    undefine p.words;
  end;
  lane[l].count := lane[l].count + 1;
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
  for s : slot_t do
    desc.bitmap[s] := false;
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

  desc.enabled := false;
  desc.gen := 0;
  desc.head := 0;
  for s : slot_t do
    desc.bitmap[s] := false;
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

-- sender

ruleset l : lane_t do
  rule "send"
    sender.active & !sender.stopped & sender.credits > 0 & lane[l].count < LANE_DEPTH
  ==>
  begin
    push_packet(l, sender.next, false);
    sender.next := (sender.next + 1) % SEQ_MOD;
    sender.credits := sender.credits - 1;
  end;
end;

-- a late copy of a packet that the head has passed, or with the resend variant a copy of one in flight
ruleset l : lane_t; back : 1..WINDOW do
  rule "send duplicate"
    sender.active & !sender.stopped & sender.duplicates < DUPLICATE_LIMIT
    & lane[l].count < LANE_DEPTH
    & ((BREAK = BREAK_RESEND & back <= (sender.next + SEQ_MOD - desc.head) % SEQ_MOD)
       | (BREAK != BREAK_RESEND & offset((sender.next + SEQ_MOD - back) % SEQ_MOD) >= WINDOW))
  ==>
  begin
    push_packet(l, (sender.next + SEQ_MOD - back) % SEQ_MOD, true);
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
  var distance : seq_t;
  begin
    alias p : lane[l].packet[e] do
      distance := offset(p.id.seq);
      if !desc.enabled then
        drop(l, e);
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
          assert !(sender.active & p.id.epoch = desc.epoch & !p.duplicate) "conforming packet dropped at the retry limit";
          drop(l, e);
        else
          p.phase := WAITING;
          p.tries := p.tries + 1;
        end;
      else
        drop(l, e);
      end;
    end;
  end;
end;

-- scratchpad writes, in flit order and arrival order per lane

ruleset l : lane_t; e : entry_t do
  rule "write word"
    e < lane[l].count
    & lane[l].packet[e].phase = GRANTED
    & (e = 0 | lane[l].packet[e - 1].phase = DONE)
  ==>
  var s : slot_t;
  begin
    alias p : lane[l].packet[e] do
      assert p.grant_epoch = desc.epoch "slot written by an old grant after a re-enable";
      s := p.id.seq % WINDOW;
      for w : word_t do
        if !isundefined(slot[s].word[w].seq) then
          if offset(p.id.seq) < WINDOW then
            assert same_id(slot[s].word[w], p.id) "slot written by two packets of one lap";
          else
            -- a late copy of a consumed packet is harmless only while the next lap has not started
            assert false "packet of a finished lap overwrites the next lap";
          end;
        end;
      end;
      slot[s].word[p.words] := p.id;
      p.words := p.words + 1;
      if p.words = WORDS then
        p.phase := DONE;
      end;
    end;
  end;
end;

-- completion at the descriptor

ruleset l : lane_t do
  rule "complete"
    lane[l].count > 0 & lane[l].packet[0].phase = DONE
  ==>
  var s : slot_t;
  begin
    alias p : lane[l].packet[0] do
      assert p.words = WORDS "completion before the last word";
      assert desc.open[p.gen] > 0 "completion without an open grant";
      desc.open[p.gen] := desc.open[p.gen] - 1;
      s := p.id.seq % WINDOW;

      if p.gen != desc.gen then
        -- stale
      elsif offset(p.id.seq) >= WINDOW then
        -- window
      elsif desc.bitmap[s] then
        -- duplicate
      else
        assert p.grant_epoch = desc.epoch "old grant completes in the new buffer";
        for w : word_t do
          assert same_id(slot[s].word[w], p.id) "completed slot does not hold its packet";
        end;
        desc.bitmap[s] := true;

        -- advance over completed slots
        while desc.bitmap[desc.head % WINDOW] do
          alias h : slot[desc.head % WINDOW] do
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
    remove_first(l);
  end;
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

rule "other tag posts"
  !sender.stopped & queue.count < QUEUE_DEPTH
==>
begin
  push_message(true);
end;

rule "router takes message"
  queue.count > 0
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

-- software writes over the ring

rule "software disables"
  ring.write = NO_WRITE & !sender.stopped & ring.disables < DISABLE_LIMIT
==>
begin
  ring.write := DISABLE_WRITE;
  ring.request := true;
  ring.disables := ring.disables + 1;
end;

rule "software enables"
  ring.write = NO_WRITE & !sender.stopped & ring.enables < ENABLE_LIMIT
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
  & (ring.request | ring.busy)
==>
begin
  ring.resets := ring.resets + 1;
  if ring.busy then
    ring.connected := false;
  end;
  ring.request := true;
end;

-- properties

-- Sequence numbers wrap at eight here, so a packet left unallocated while the head moves on
-- would turn from behind to ahead. At the real size that takes 32704 head advances, so such
-- states are discarded rather than checked.
assume "unallocated copies stay behind"
  forall l : lane_t do
    forall e : entry_t do
      (e < lane[l].count
       & (lane[l].packet[e].phase = STAGED | lane[l].packet[e].phase = WAITING)
       & ((lane[l].packet[e].duplicate & BREAK != BREAK_RESEND) | lane[l].packet[e].id.epoch != desc.epoch))
      -> offset(lane[l].packet[e].id.seq) >= SEQ_MOD / 2
    end
  end;

invariant "credit conservation"
  (desc.enabled & sender.active)
  -> sender.credits + (sender.next + SEQ_MOD - desc.head) % SEQ_MOD + desc.due + queued_credits() = WINDOW;

invariant "open grants counted"
  desc.open[0] + desc.open[1] = granted_packets();

invariant "no completed slot at the head"
  !desc.bitmap[desc.head % WINDOW];

liveness "drain"
  sender.stopped ->
    (forall l : lane_t do lane[l].count = 0 end)
    & queue.count = 0 & !desc.pending & !ring.busy & ring.write = NO_WRITE
    & (desc.enabled -> sender.credits = WINDOW & desc.due = 0);
