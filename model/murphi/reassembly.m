-- Reassembly protocol: contexts, pages, completion, drops and timeouts

const
  NUM_CONTEXTS : 2;
  NUM_PAGES : 3;
  NUM_DATAGRAMS : 2;
  NUM_FRAGMENTS : 2;
  MAX_COPIES : 2;
  PIPE_DEPTH : 2;

type
  context_t : 0 .. NUM_CONTEXTS - 1;
  page_t : 0 .. NUM_PAGES - 1;
  datagram_t : 0 .. NUM_DATAGRAMS - 1;
  fragment_t : 0 .. NUM_FRAGMENTS - 1;
  copies_t : 0 .. MAX_COPIES;
  slot_t : 0 .. PIPE_DEPTH;

  context_state_t : enum { FREE, OPEN, DONE, SENT, DROPPING };
  owner_kind_t : enum { ON_FREE_LIST, IN_FLIGHT, IN_CHAIN };
  entry_kind_t : enum { FRAGMENT, DATAGRAM_DROP };

  context_entry_t : record
    state : context_state_t;
    tag_valid : boolean;
    datagram : datagram_t;
    received : array [fragment_t] of boolean;
    chain : array [page_t] of boolean;
  end;

  page_entry_t : record
    kind : owner_kind_t;
    context : context_t;
    datagram : datagram_t;
  end;

  flight_entry_t : record
    kind : entry_kind_t;
    context : context_t;
    datagram : datagram_t;
    fragment : fragment_t;
    has_page : boolean;
    page : page_t;
  end;

var
  contexts : array [context_t] of context_entry_t;
  pages : array [page_t] of page_entry_t;
  copies_sent : array [datagram_t] of array [fragment_t] of copies_t;
  flight : array [0 .. PIPE_DEPTH - 1] of flight_entry_t;
  flight_count : slot_t;
  job_queue : array [context_t] of context_t;
  job_count : 0 .. NUM_CONTEXTS;
  datagrams_sent : array [datagram_t] of 0 .. 3;

-- Helpers

function free_page_exists() : boolean;
begin
  for p : page_t do
    if pages[p].kind = ON_FREE_LIST then return true; endif;
  endfor;
  return false;
end;

function lowest_free_page() : page_t;
begin
  for p : page_t do
    if pages[p].kind = ON_FREE_LIST then return p; endif;
  endfor;
  error "no free page";
end;

function context_in_flight(c : context_t) : boolean;
begin
  for i : 0 .. PIPE_DEPTH - 1 do
    if i < flight_count & flight[i].context = c then return true; endif;
  endfor;
  return false;
end;

procedure push_flight(entry : flight_entry_t);
begin
  assert flight_count < PIPE_DEPTH "update pipeline overflow";
  flight[flight_count] := entry;
  flight_count := flight_count + 1;
end;

procedure pop_flight();
begin
  for i : 0 .. PIPE_DEPTH - 2 do
    if i + 1 < flight_count then
      flight[i] := flight[i + 1];
    else
      undefine flight[i];
    endif;
  endfor;
  undefine flight[PIPE_DEPTH - 1];
  flight_count := flight_count - 1;
end;

procedure release_chain(c : context_t);
begin
  for p : page_t do
    if contexts[c].chain[p] then
      assert pages[p].kind = IN_CHAIN & pages[p].context = c "chain page owned elsewhere";
      pages[p].kind := ON_FREE_LIST;
      undefine pages[p].context;
      undefine pages[p].datagram;
      contexts[c].chain[p] := false;
    endif;
  endfor;
end;

procedure free_context(c : context_t);
begin
  contexts[c].state := FREE;
  contexts[c].tag_valid := false;
  undefine contexts[c].datagram;
  for f : fragment_t do contexts[c].received[f] := false; endfor;
end;

procedure release_fragment_page(entry : flight_entry_t);
begin
  if entry.has_page then
    assert pages[entry.page].kind = IN_FLIGHT "in-flight page owned elsewhere";
    pages[entry.page].kind := ON_FREE_LIST;
    undefine pages[entry.page].context;
    undefine pages[entry.page].datagram;
  endif;
end;

-- Key event: tag match, context and page, verdict

ruleset d : datagram_t; f : fragment_t do
  rule "fragment key event"
    copies_sent[d][f] < MAX_COPIES & flight_count < PIPE_DEPTH
  ==>
  var hit : boolean;
      found : boolean;
      c : context_t;
      entry : flight_entry_t;
  begin
    copies_sent[d][f] := copies_sent[d][f] + 1;
    hit := false;
    for k : context_t do
      if contexts[k].tag_valid & contexts[k].datagram = d then
        hit := true;
        c := k;
      endif;
    endfor;
    found := hit;
    if !hit then
      for k : context_t do
        if !found & contexts[k].state = FREE then
          found := true;
          c := k;
        endif;
      endfor;
    endif;
    if !found then
      -- no free context: the fragment is discarded
    elsif !free_page_exists() then
      -- no page: the fragment is discarded, and its datagram dropped in order
      if hit then
        contexts[c].tag_valid := false;
        contexts[c].state := DROPPING;
        undefine entry;
        entry.kind := DATAGRAM_DROP;
        entry.context := c;
        entry.datagram := d;
        entry.fragment := f;
        entry.has_page := false;
        push_flight(entry);
      endif;
    else
      if !hit then
        contexts[c].state := OPEN;
        contexts[c].tag_valid := true;
        contexts[c].datagram := d;
      endif;
      undefine entry;
      entry.kind := FRAGMENT;
      entry.context := c;
      entry.datagram := d;
      entry.fragment := f;
      entry.has_page := true;
      entry.page := lowest_free_page();
      pages[entry.page].kind := IN_FLIGHT;
      pages[entry.page].context := c;
      pages[entry.page].datagram := d;
      push_flight(entry);
    endif;
  end;
endruleset;

-- Update stage, in arrival order

rule "update"
  flight_count > 0
==>
var entry : flight_entry_t;
    c : context_t;
    complete : boolean;
begin
  entry := flight[0];
  pop_flight();
  c := entry.context;
  if entry.kind = DATAGRAM_DROP then
    assert contexts[c].state = DROPPING "drop reached a context that is not dropping";
    release_chain(c);
    free_context(c);
  else
    switch contexts[c].state
    case FREE:
      error "fragment update reached a free context";
    case DONE, SENT:
      -- completed while this fragment was in flight: a duplicate
      release_fragment_page(entry);
    case DROPPING:
      -- its datagram is being dropped: the page joins the chain and goes with it
      assert pages[entry.page].kind = IN_FLIGHT "in-flight page owned elsewhere";
      pages[entry.page].kind := IN_CHAIN;
      contexts[c].chain[entry.page] := true;
    case OPEN:
      assert contexts[c].datagram = entry.datagram "fragment update reached another datagram's context";
      assert pages[entry.page].kind = IN_FLIGHT "in-flight page owned elsewhere";
      pages[entry.page].kind := IN_CHAIN;
      contexts[c].chain[entry.page] := true;
      contexts[c].received[entry.fragment] := true;
      complete := true;
      for f : fragment_t do
        if !contexts[c].received[f] then complete := false; endif;
      endfor;
      if complete then
        contexts[c].state := DONE;
        contexts[c].tag_valid := false;
        job_queue[job_count] := c;
        job_count := job_count + 1;
      endif;
    endswitch;
  endif;
end;

-- Gather sends the oldest completed datagram, then the chain is released

rule "gather sends and releases"
  job_count > 0
==>
var c : context_t;
begin
  c := job_queue[0];
  assert contexts[c].state = DONE "job for a context that is not complete";
  for p : page_t do
    if contexts[c].chain[p] then
      assert pages[p].datagram = contexts[c].datagram "sent page of another datagram";
    endif;
  endfor;
  if datagrams_sent[contexts[c].datagram] < 3 then
    datagrams_sent[contexts[c].datagram] := datagrams_sent[contexts[c].datagram] + 1;
  endif;
  for i : 0 .. NUM_CONTEXTS - 2 do
    if i + 1 < job_count then
      job_queue[i] := job_queue[i + 1];
    else
      undefine job_queue[i];
    endif;
  endfor;
  undefine job_queue[NUM_CONTEXTS - 1];
  job_count := job_count - 1;
  release_chain(c);
  if context_in_flight(c) then
    contexts[c].state := SENT;
  else
    free_context(c);
  endif;
end;

-- A sent context is retired once no fragment of it is in flight

ruleset c : context_t do
  rule "retire sent context"
    contexts[c].state = SENT & !context_in_flight(c)
  ==>
  begin
    free_context(c);
  end;
endruleset;

-- Timeout scan skips contexts with a fragment in flight

ruleset c : context_t do
  rule "timeout"
    contexts[c].state = OPEN & !context_in_flight(c)
  ==>
  begin
    contexts[c].tag_valid := false;
    contexts[c].state := DROPPING;
    release_chain(c);
    free_context(c);
  end;
endruleset;

-- Quiescent end state

rule "idle"
  flight_count = 0 & job_count = 0
  & forall c : context_t do contexts[c].state != SENT end
==>
begin
end;

startstate
begin
  for c : context_t do
    free_context(c);
    for p : page_t do contexts[c].chain[p] := false; endfor;
  endfor;
  for p : page_t do
    pages[p].kind := ON_FREE_LIST;
    undefine pages[p].context;
    undefine pages[p].datagram;
  endfor;
  for d : datagram_t do
    datagrams_sent[d] := 0;
    for f : fragment_t do copies_sent[d][f] := 0; endfor;
  endfor;
  undefine flight;
  flight_count := 0;
  undefine job_queue;
  job_count := 0;
end;

-- Ownership: every page has one owner, and a chain holds only its datagram's pages

invariant "page owners agree"
  forall p : page_t do
    (pages[p].kind = IN_CHAIN -> contexts[pages[p].context].chain[p]
                                 & contexts[pages[p].context].state != FREE)
  end;

invariant "chains hold owned pages"
  forall c : context_t do
    forall p : page_t do
      contexts[c].chain[p] -> (pages[p].kind = IN_CHAIN & pages[p].context = c)
    end
  end;

invariant "no two live tags for one datagram"
  forall c : context_t do
    forall k : context_t do
      (c != k & contexts[c].tag_valid & contexts[k].tag_valid) -> contexts[c].datagram != contexts[k].datagram
    end
  end;

invariant "quiescent engine holds nothing"
  (flight_count = 0 & job_count = 0
   & forall c : context_t do contexts[c].state = FREE end)
  -> forall p : page_t do pages[p].kind = ON_FREE_LIST end;
