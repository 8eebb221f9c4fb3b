-- Context read-modify-write loop, cycle by cycle

const
  NUM_CONTEXTS : 2;
  MAX_BEATS : 3;
  UPDATE_DELAY : 2;
  QUEUE_DEPTH : 2;
  MAX_PENDING : 3;
  VALUE_RANGE : 4;
  -- Bypasses: the plan states only FORWARD_AT_UPDATE. The model shows that the
  -- read must also take a queued write, and that later updates must reach a
  -- fragment that has already read its context.
  FORWARD_AT_UPDATE : true;
  FORWARD_AT_READ : true;
  SNOOP_LATER_UPDATES : true;
  -- A key of the same context as the newest fragment still waiting for its
  -- update skips the read and takes that fragment's result when it updates.
  FOLLOW_AHEAD : true;

type
  context_t : 0 .. NUM_CONTEXTS - 1;
  value_t : 0 .. VALUE_RANGE - 1;
  beats_t : 0 .. MAX_BEATS;
  wait_t : 0 .. UPDATE_DELAY;

  pending_t : record
    context : context_t;
    data : value_t;
    beats_left : beats_t;
    wait : wait_t;
  end;

  queued_write_t : record
    context : context_t;
    data : value_t;
  end;

var
  sram : array [context_t] of value_t;
  golden : array [context_t] of value_t;
  pending : array [0 .. MAX_PENDING - 1] of pending_t;
  pending_count : 0 .. MAX_PENDING;
  queue : array [0 .. QUEUE_DEPTH - 1] of queued_write_t;
  queue_count : 0 .. QUEUE_DEPTH;
  single_beat_stall : boolean;

function ingress_busy() : boolean;
begin
  return pending_count > 0 & pending[pending_count - 1].beats_left > 0;
end;

function queued_value(c : context_t; fallback : value_t) : value_t;
var v : value_t;
begin
  v := fallback;
  for i : 0 .. QUEUE_DEPTH - 1 do
    if i < queue_count & queue[i].context = c then
      v := queue[i].data;
    endif;
  endfor;
  return v;
end;

procedure pop_pending();
begin
  for i : 0 .. MAX_PENDING - 2 do
    if i + 1 < pending_count then
      pending[i] := pending[i + 1];
    else
      undefine pending[i];
    endif;
  endfor;
  undefine pending[MAX_PENDING - 1];
  pending_count := pending_count - 1;
end;

procedure pop_queue();
begin
  for i : 0 .. QUEUE_DEPTH - 2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    else
      undefine queue[i];
    endif;
  endfor;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

-- A one-beat fragment that reads the port costs the ingress a cycle, as the
-- plan allows. One that follows the fragment ahead takes no port cycle.

-- One clock cycle. start: whether a new fragment's key beat enters, its
-- context and its length in beats.

procedure clock(start : boolean; c : context_t; length : beats_t);
var old : value_t;
    updated : value_t;
    uc : context_t;
    read_taken : boolean;
    follow : boolean;
begin
  -- Update stage
  if pending_count > 0 & pending[0].beats_left = 0 & pending[0].wait = 0 then
    uc := pending[0].context;
    old := pending[0].data;
    if FORWARD_AT_UPDATE then
      old := queued_value(uc, old);
    endif;
    assert old = golden[uc] "update used a stale context state";
    golden[uc] := (golden[uc] + 1) % VALUE_RANGE;
    updated := (old + 1) % VALUE_RANGE;
    pop_pending();
    assert queue_count < QUEUE_DEPTH "write queue overflow";
    queue[queue_count].context := uc;
    queue[queue_count].data := updated;
    queue_count := queue_count + 1;
    if SNOOP_LATER_UPDATES then
      for i : 0 .. MAX_PENDING - 1 do
        if i < pending_count & pending[i].context = uc then
          pending[i].data := updated;
        endif;
      endfor;
    endif;
  endif;

  -- Update countdown of fragments whose last beat has passed
  for i : 0 .. MAX_PENDING - 1 do
    if i < pending_count & pending[i].beats_left = 0 & pending[i].wait > 0 then
      pending[i].wait := pending[i].wait - 1;
    endif;
  endfor;

  -- Ingress beat of the open fragment
  if pending_count > 0 & pending[pending_count - 1].beats_left > 0 then
    pending[pending_count - 1].beats_left := pending[pending_count - 1].beats_left - 1;
  endif;

  -- Key beat: the read takes the port first
  read_taken := false;
  follow := FOLLOW_AHEAD & start & pending_count > 0;
  if follow then
    follow := pending[pending_count - 1].context = c;
  endif;
  single_beat_stall := start & length = 1 & !follow;
  if start then
    assert pending_count < MAX_PENDING "too many fragments between key and update";
    pending[pending_count].context := c;
    if follow then
      pending[pending_count].data := pending[pending_count - 1].data;
    else
      pending[pending_count].data := sram[c];
      if FORWARD_AT_READ then
        pending[pending_count].data := queued_value(c, sram[c]);
      endif;
      read_taken := true;
    endif;
    pending[pending_count].beats_left := length - 1;
    pending[pending_count].wait := UPDATE_DELAY;
    pending_count := pending_count + 1;
  endif;

  -- Write queue drains when the port is free
  if !read_taken & queue_count > 0 then
    sram[queue[0].context] := queue[0].data;
    pop_queue();
  endif;
end;

rule "idle cycle"
  true
==>
begin
  clock(false, 0, 1);
end;

ruleset c : context_t; length : 1 .. MAX_BEATS do
  rule "key beat"
    !ingress_busy() & pending_count < MAX_PENDING & !single_beat_stall
  ==>
  begin
    clock(true, c, length);
  end;
endruleset;

startstate
begin
  for c : context_t do
    sram[c] := 0;
    golden[c] := 0;
  endfor;
  undefine pending;
  pending_count := 0;
  undefine queue;
  queue_count := 0;
  single_beat_stall := false;
end;
