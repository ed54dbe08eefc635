-- RXU descriptor partition: completion and allocation pipelines, cycle by cycle

const
  -- broken variants, chosen by make model MURPHI_BREAK=name
  BREAK_NONE : 0;
  BREAK_FORWARDING : 1;
  BREAK_LATE_FORWARDING : 2;
  BREAK_OPEN_GRANT : 3;
  BREAK_EARLY_ENABLE : 4;
  BREAK_THRESHOLD : 5;
  BREAK : BREAK_NONE;

  -- sizes
  TAGS : 2;
  WINDOW : 2;
  SEQ_MOD : 4;
  DUE_LIMIT : 2 * WINDOW;
  GRANTS : 1;
  QUEUE_DEPTH : 1;
  THRESHOLD : 2;
  LAG_LIMIT : 4;

  -- bounds on the environment
  ENABLE_LIMIT : 1;
  OTHER_LIMIT : 2;

  -- The lanes, with their staging slots and link credits, are left out (the reference model's LinkLane covers a
  -- drop that comes before the rest of its packet).

  -- cycle choices: idle, the tracked grant, a completion at the head of either tag, the enable, a poll
  -- Allocation, the tracked grant and the enable are for tag 0 only, tag 1 stands for the other traffic.
  OFFSETS : 2;
  ISSUE_GRANT : 1;
  ISSUE_COMPLETE : ISSUE_GRANT + GRANTS;
  ISSUE_ENABLE : ISSUE_COMPLETE + TAGS;
  ISSUE_POST : ISSUE_ENABLE + 1;
  ISSUE_CHOICES : ISSUE_POST + TAGS;
  ALLOC_CHOICES : 1 + OFFSETS;

type
  tag_t : 0..TAGS - 1;
  seq_t : 0..SEQ_MOD - 1;
  slot_t : 0..WINDOW - 1;
  gen_t : 0..1;
  epoch_t : 0..ENABLE_LIMIT;
  due_t : 0..DUE_LIMIT;
  owed_t : 0..DUE_LIMIT + WINDOW;
  queue_count_t : 0..QUEUE_DEPTH;
  kind_t : enum { COMPLETE, ENABLE, POST };

  op_t : record
    valid : boolean;
    kind : kind_t;
    tag : tag_t;
    seq : seq_t;
    gen : gen_t;
    gen_match : boolean;
    epoch : epoch_t;
    bitmap : array [slot_t] of boolean;
    head : seq_t;
    due : due_t;
    advance : due_t;
    accept : boolean;
  end;

  head_entry_t : record
    head : seq_t;
    due : due_t;
  end;

  grant_t : record
    valid : boolean;
    tag : tag_t;
    seq : seq_t;
    gen : gen_t;
    epoch : epoch_t;
    late : boolean;
  end;

  alloc_t : record
    valid : boolean;
    tag : tag_t;
    seq : seq_t;
    view : seq_t;
  end;

  reference_t : record
    bitmap : array [slot_t] of boolean;
    head : seq_t;
    gen : gen_t;
    epoch : epoch_t;
  end;

var
  -- tables
  bitmap_table : array [tag_t] of array [slot_t] of boolean;
  head_copy0 : array [tag_t] of head_entry_t;
  head_copy1 : array [tag_t] of head_entry_t;

  -- flops
  generation : array [tag_t] of gen_t;
  pending : array [tag_t] of boolean;
  enabled : array [tag_t] of boolean;
  enable_request : array [tag_t] of boolean;
  commit : record valid : boolean; tag : tag_t; end;

  -- completion pipeline, one register per stage
  read_stage : op_t;
  update_stage : op_t;
  post_stage : op_t;
  held_stage : op_t;

  -- allocation: head copy 1 read, then the window check
  alloc_read : alloc_t;
  grant : array [0..GRANTS - 1] of grant_t;

  queue_count : queue_count_t;

  -- ghosts: epochs, every operation applied at issue in order, and the credits that it generated
  -- under the current enable and that no post has carried yet
  epoch : array [tag_t] of epoch_t;
  reference : array [tag_t] of reference_t;
  owed : array [tag_t] of owed_t;
  history : array [1..LAG_LIMIT] of seq_t;
  enables : 0..ENABLE_LIMIT;
  others : 0..OTHER_LIMIT;

-- functions

function offset(s : seq_t; head : seq_t) : seq_t;
begin
  return (s + SEQ_MOD - head) % SEQ_MOD;
end;

function open_grants(t : tag_t) : 0..GRANTS;
var count : 0..GRANTS;
begin
  count := 0;
  for g := 0 to GRANTS - 1 do
    if grant[g].valid then
      if grant[g].tag = t then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- a completion issued but not yet past the read stage is still open
function open_completions(t : tag_t) : 0..1;
begin
  return (read_stage.valid & read_stage.kind = COMPLETE & read_stage.tag = t) ? 1 : 0;
end;

function free_grants() : 0..GRANTS;
var count : 0..GRANTS;
begin
  count := 0;
  for g := 0 to GRANTS - 1 do
    if !grant[g].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function in_pipeline(t : tag_t) : boolean;
begin
  return (read_stage.valid & read_stage.tag = t)
       | (update_stage.valid & update_stage.tag = t)
       | (post_stage.valid & post_stage.tag = t)
       | (commit.valid & commit.tag = t);
end;

function poll_in_pipeline() : boolean;
begin
  return (read_stage.valid & read_stage.kind = POST)
       | (update_stage.valid & update_stage.kind = POST)
       | (post_stage.valid & post_stage.kind = POST)
       | (held_stage.valid & held_stage.kind = POST);
end;

function issue_ok(choice : 0..ISSUE_CHOICES - 1) : boolean;
var t : tag_t;
begin
  if choice = 0 then
    return true;
  elsif choice < ISSUE_COMPLETE then
    return grant[choice - ISSUE_GRANT].valid;
  elsif choice < ISSUE_ENABLE then
    -- a completion of a grant that the model does not track, so never under a pending enable
    -- and only while the sender can hold a credit for it
    t := choice - ISSUE_COMPLETE;
    return enabled[t] & !enable_request[t] & owed[t] < WINDOW & (t = 0 | others < OTHER_LIMIT);
  elsif choice < ISSUE_POST then
    return enable_request[0]
      & ((open_grants(0) = 0 & open_completions(0) = 0) | BREAK = BREAK_OPEN_GRANT);
  else
    -- The poller's pick is registered, so it can name a tag whose flag the held operation has just cleared.
    t := choice - ISSUE_POST;
    return (pending[t] | (held_stage.valid & held_stage.tag = t))
      & queue_count = 0 & !poll_in_pipeline();
  end;
end;

-- a request one behind the head, or one that the sender holds a credit for
function alloc_ok(choice : 1..ALLOC_CHOICES - 1) : boolean;
begin
  return choice = 1 | owed[0] < WINDOW;
end;

procedure clear_op(var op : op_t);
begin
  op.valid := false;
  undefine op.kind;
  undefine op.tag;
  undefine op.seq;
  undefine op.gen;
  undefine op.gen_match;
  undefine op.epoch;
  undefine op.bitmap;
  undefine op.head;
  undefine op.due;
  undefine op.advance;
  undefine op.accept;
end;

procedure clear_alloc(var a : alloc_t);
begin
  a.valid := false;
  undefine a.tag;
  undefine a.seq;
  undefine a.view;
end;

procedure clear_grant(var g : grant_t);
begin
  g.valid := false;
  undefine g.tag;
  undefine g.seq;
  undefine g.gen;
  undefine g.epoch;
  undefine g.late;
end;

-- reference update, applied when the operation issues
procedure apply(var r : reference_t; op : op_t);
begin
  if op.kind = COMPLETE then
    if op.gen = r.gen & offset(op.seq, r.head) < WINDOW & !r.bitmap[op.seq % WINDOW] then
      assert op.epoch = r.epoch "old grant completes in the new buffer";
      r.bitmap[op.seq % WINDOW] := true;
      while r.bitmap[r.head % WINDOW] do
        r.bitmap[r.head % WINDOW] := false;
        r.head := (r.head + 1) % SEQ_MOD;
      end;
    end;
  elsif op.kind = ENABLE then
    for s : slot_t do
      r.bitmap[s] := false;
    end;
    r.head := op.seq;
    r.gen := 1 - r.gen;
    r.epoch := r.epoch + 1;
  end;
end;

-- start: both tags enabled at head 0, initial credits posted and taken

startstate
begin
  for t : tag_t do
    for s : slot_t do
      bitmap_table[t][s] := false;
      reference[t].bitmap[s] := false;
    end;
    head_copy0[t].head := 0;
    head_copy0[t].due := 0;
    head_copy1[t] := head_copy0[t];
    generation[t] := 0;
    pending[t] := false;
    enabled[t] := true;
    enable_request[t] := false;
    epoch[t] := 0;
    reference[t].head := 0;
    reference[t].gen := 0;
    reference[t].epoch := 0;
    owed[t] := 0;
  end;
  for k : 1..LAG_LIMIT do
    history[k] := 0;
  end;
  commit.valid := false;
  undefine commit.tag;
  clear_op(read_stage);
  clear_op(update_stage);
  clear_op(post_stage);
  clear_op(held_stage);
  clear_alloc(alloc_read);
  for g := 0 to GRANTS - 1 do
    clear_grant(grant[g]);
  end;
  queue_count := 0;
  enables := 0;
  others := 0;
end;

-- one clock cycle; the ruleset parameters are the cycle's inputs

ruleset issue : 0..ISSUE_CHOICES - 1; request : 0..ALLOC_CHOICES - 1; take : boolean; ring : boolean do
  rule "cycle"
    issue_ok(issue)
    & (request = 0 | (free_grants() > (alloc_read.valid ? 1 : 0) & alloc_ok(request)))
    & (ring -> (enables < ENABLE_LIMIT & !enable_request[0] & enabled[0]))
    & (take -> queue_count > 0)
  ==>
  var
    issued : op_t;
    next_read : op_t;
    next_alloc : alloc_t;
    t : tag_t;
    found : boolean;
    sum : 0..2 * DUE_LIMIT;
    want_post : boolean;
    post : boolean;
    leave_due : boolean;
    old_head : seq_t;
    queue_full : boolean;
    queue_empty : boolean;
    base_due : due_t;
    write_bitmap : boolean;
  begin
    queue_full := queue_count = QUEUE_DEPTH;
    queue_empty := queue_count = 0;

    -- issue: the register file reads return the contents before this cycle's write
    clear_op(issued);
    if issue > 0 then
      issued.valid := true;
      if issue < ISSUE_COMPLETE then
        alias g : grant[issue - ISSUE_GRANT] do
          issued.kind := COMPLETE;
          issued.tag := g.tag;
          issued.seq := g.seq;
          issued.gen := g.gen;
          issued.epoch := g.epoch;
          clear_grant(g);
        end;
      elsif issue < ISSUE_ENABLE then
        issued.kind := COMPLETE;
        issued.tag := issue - ISSUE_COMPLETE;
        issued.seq := reference[issued.tag].head;
        issued.gen := reference[issued.tag].gen;
        issued.epoch := reference[issued.tag].epoch;
        if issued.tag = 1 then
          others := others + 1;
        end;
      elsif issue < ISSUE_POST then
        issued.kind := ENABLE;
        issued.tag := 0;
        issued.seq := (reference[0].head + WINDOW) % SEQ_MOD;
        issued.epoch := reference[0].epoch + 1;
        enable_request[0] := false;
      else
        issued.kind := POST;
        issued.tag := issue - ISSUE_POST;
        issued.epoch := reference[issued.tag].epoch;
      end;
      issued.bitmap := bitmap_table[issued.tag];
      issued.head := head_copy0[issued.tag].head;
      issued.due := head_copy0[issued.tag].due;
    end;

    clear_alloc(next_alloc);
    if request > 0 then
      next_alloc.valid := true;
      next_alloc.tag := 0;
      next_alloc.seq := (reference[0].head + SEQ_MOD + request - 2) % SEQ_MOD;
      next_alloc.view := head_copy1[0].head;
    end;

    -- allocation window check with the head copy 1 data
    if alloc_read.valid then
      t := alloc_read.tag;
      if enabled[t] then
        found := reference[t].head = alloc_read.view;
        for k : 1..LAG_LIMIT do
          if history[k] = alloc_read.view then
            found := true;
          end;
        end;
        assert found "allocation uses a head older than four cycles or of the previous enable";
      end;
      if enabled[t] & offset(alloc_read.seq, alloc_read.view) < WINDOW then
        found := false;
        for g := 0 to GRANTS - 1 do
          if !found & !grant[g].valid then
            found := true;
            grant[g].valid := true;
            grant[g].tag := t;
            grant[g].seq := alloc_read.seq;
            grant[g].gen := generation[t];
            grant[g].epoch := epoch[t];
            grant[g].late := offset(alloc_read.seq, reference[t].head) >= WINDOW;
          end;
        end;
        assert found "grant without a free entry";
      end;
    end;

    -- read stage: data, forwarded from the post and held stages
    next_read := read_stage;
    if read_stage.valid then
      t := read_stage.tag;
      if BREAK != BREAK_FORWARDING then
        if post_stage.valid & post_stage.tag = t then
          next_read.bitmap := post_stage.bitmap;
          next_read.head := post_stage.head;
        elsif held_stage.valid & held_stage.tag = t & BREAK != BREAK_LATE_FORWARDING then
          next_read.bitmap := held_stage.bitmap;
          next_read.head := held_stage.head;
        end;
        if held_stage.valid & held_stage.tag = t & BREAK != BREAK_LATE_FORWARDING then
          next_read.due := held_stage.due;
        end;
      end;
      if read_stage.kind = COMPLETE then
        next_read.gen_match := read_stage.gen = generation[t];
      end;
    end;

    -- update stage: bitmap and head, forwarded from the post stage
    if update_stage.valid then
      t := update_stage.tag;
      alias u : update_stage do
        if BREAK != BREAK_FORWARDING then
          if post_stage.valid & post_stage.tag = t then
            u.bitmap := post_stage.bitmap;
            u.head := post_stage.head;
          end;
          if held_stage.valid & held_stage.tag = t then
            u.due := held_stage.due;
          end;
        end;
        u.advance := 0;
        u.accept := false;
        if u.kind = COMPLETE then
          if u.gen_match & offset(u.seq, u.head) < WINDOW & !u.bitmap[u.seq % WINDOW] then
            u.accept := true;
            u.bitmap[u.seq % WINDOW] := true;
            while u.bitmap[u.head % WINDOW] do
              u.bitmap[u.head % WINDOW] := false;
              u.head := (u.head + 1) % SEQ_MOD;
              u.advance := u.advance + 1;
            end;
          end;
        elsif u.kind = ENABLE then
          for s : slot_t do
            u.bitmap[s] := false;
          end;
          u.head := u.seq;
        end;
      end;
    end;

    -- post stage: credits due, the post decision and the register file writes
    if take then
      queue_count := queue_count - 1;
    end;
    if post_stage.valid then
      t := post_stage.tag;
      alias p : post_stage do
        base_due := p.due;
        if BREAK != BREAK_FORWARDING & held_stage.valid & held_stage.tag = t then
          base_due := held_stage.due;
        end;
        if p.kind = ENABLE then
          sum := WINDOW;
          want_post := true;
        elsif p.kind = COMPLETE then
          sum := base_due + p.advance;
          want_post := p.accept & sum > 0 & (sum >= THRESHOLD | queue_empty);
        else
          sum := base_due;
          want_post := sum > 0;
        end;
        -- The model's sender is only roughly held to its credits, so this bound is the model's own.
        assert sum <= DUE_LIMIT "credits due above the model bound";
        post := want_post & !queue_full;
        if post then
          queue_count := queue_count + 1;
          p.due := 0;
          -- posts of operations issued before the enable went to the old buffer's sender
          if p.epoch = reference[t].epoch then
            owed[t] := owed[t] - sum;
          end;
        else
          p.due := sum;
        end;

        -- any operation that leaves credits due unposted marks the tag, below the threshold too
        leave_due := !post & p.due > 0 & ((p.kind = COMPLETE & p.accept) | p.kind = ENABLE | p.kind = POST);
        if BREAK = BREAK_THRESHOLD then
          leave_due := want_post & !post;
        end;
        if leave_due then
          pending[t] := true;
        elsif post | p.kind = POST then
          pending[t] := false;
        end;
        write_bitmap := (p.kind = COMPLETE & p.accept) | p.kind = ENABLE;
        if write_bitmap then
          bitmap_table[t] := p.bitmap;
        end;
        if write_bitmap | post then
          head_copy0[t].head := p.head;
          head_copy0[t].due := p.due;
          head_copy1[t] := head_copy0[t];
        end;
      end;
    end;

    -- the enable takes effect one cycle after its write, so no allocation reads the old head while enabled
    if commit.valid then
      generation[commit.tag] := 1 - generation[commit.tag];
      epoch[commit.tag] := epoch[commit.tag] + 1;
      enabled[commit.tag] := true;
    end;
    if post_stage.valid & post_stage.kind = ENABLE then
      if BREAK = BREAK_EARLY_ENABLE then
        generation[post_stage.tag] := 1 - generation[post_stage.tag];
        epoch[post_stage.tag] := epoch[post_stage.tag] + 1;
        enabled[post_stage.tag] := true;
        commit.valid := false;
        undefine commit.tag;
      else
        commit.valid := true;
        commit.tag := post_stage.tag;
      end;
    else
      commit.valid := false;
      undefine commit.tag;
    end;

    -- shift
    held_stage := post_stage;
    if held_stage.valid then
      undefine held_stage.seq;
      undefine held_stage.gen;
      undefine held_stage.gen_match;
      undefine held_stage.epoch;
      undefine held_stage.advance;
      undefine held_stage.accept;
    end;
    post_stage := update_stage;
    update_stage := next_read;
    read_stage := issued;
    alloc_read := next_alloc;

    -- reference, its history and the credits that it generated
    for k := LAG_LIMIT to 2 by -1 do
      history[k] := history[k - 1];
    end;
    history[1] := reference[0].head;
    if issued.valid then
      t := issued.tag;
      old_head := reference[t].head;
      apply(reference[t], issued);
      if issued.kind = ENABLE then
        owed[t] := WINDOW;
        -- heads of the previous enable no longer count for allocation
        for k : 1..LAG_LIMIT do
          history[k] := reference[t].head;
        end;
      else
        owed[t] := owed[t] + (reference[t].head + SEQ_MOD - old_head) % SEQ_MOD;
      end;
    end;

    -- ring: the enable disables the tag at once and then waits for its open grants
    if ring then
      enabled[0] := false;
      enable_request[0] := true;
      enables := enables + 1;
    end;
  end;
end;

-- properties

-- Sequence numbers wrap at four here, so a late grant left open while the head moves on would
-- come back into the window. At the real size that takes 32704 head advances, so such states are
-- discarded rather than checked.
assume "late grants stay behind"
  forall g : 0..GRANTS - 1 do
    (grant[g].valid & grant[g].late) -> offset(grant[g].seq, reference[grant[g].tag].head) >= WINDOW
  end;

invariant "no update lost"
  forall t : tag_t do
    !in_pipeline(t) ->
      (bitmap_table[t] = reference[t].bitmap
       & head_copy0[t].head = reference[t].head
       & generation[t] = reference[t].gen
       & epoch[t] = reference[t].epoch
       & head_copy0[t].due = owed[t])
  end;

invariant "head copies agree when the pipeline is empty"
  forall t : tag_t do
    !in_pipeline(t) -> head_copy0[t] = head_copy1[t]
  end;

liveness "quiet"
  !read_stage.valid & !update_stage.valid & !post_stage.valid & queue_count = 0
  & (forall t : tag_t do !pending[t] & !enable_request[t] & head_copy0[t].due = 0 end);
