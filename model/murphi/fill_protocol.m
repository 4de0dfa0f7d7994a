-- =============================================================================
-- fill_protocol.m
-- Texel cache fill messages and core reset
-- =============================================================================

const
  NUM_SETS        : 1;
  NUM_WAYS        : 2;
  NUM_BLOCKS      : 4;
  REQUEST_DEPTH   : 2;
  NUM_OVERFLOW    : 2;
  BORROW          : true;

  -- 1 keeps the frame-store controller's fill channel out of core reset,
  -- 2 lets a way be allocated while an overflow line that borrows its code
  -- waits for its fill
  SEED_FAULT      : 0;

type
  set_t           : scalarset (NUM_SETS);
  way_t           : scalarset (NUM_WAYS);
  block_t         : scalarset (NUM_BLOCKS);
  stamp_t         : 0 .. 1;
  request_count_t : 0 .. REQUEST_DEPTH;
  overflow_t      : 0 .. NUM_OVERFLOW - 1;

  -- one half of a tag word
  tag_t : record
    valid : boolean;
    block : block_t;
    stamp : stamp_t;
  end;

  -- one line of the four data banks
  line_t : record
    swept : boolean;
    block : block_t;
    stamp : stamp_t;
  end;

  -- fill request and response, {stamp, way, set} plus the block it names
  fill_t : record
    set   : set_t;
    way   : way_t;
    stamp : stamp_t;
    block : block_t;
  end;

  -- what the controller holds for one fill code
  held_t : record
    valid : boolean;
    block : block_t;
  end;

  -- overflow line, which borrows the code {~stamp, way, set} of its lender
  overflow_line_t : record
    valid   : boolean;
    set     : set_t;
    way     : way_t;
    stamp   : stamp_t;
    block   : block_t;
    waiting : boolean;
    filled  : boolean;
    data    : block_t;
  end;

var
  tags            : array [set_t] of array [way_t] of tag_t;
  data            : array [set_t] of array [way_t] of line_t;

  -- protocol state of a line, not a register: the RTL writes any response
  waiting         : array [set_t] of array [way_t] of boolean;

  overflow        : array [overflow_t] of overflow_line_t;

  requests        : array [0 .. REQUEST_DEPTH - 1] of fill_t;
  request_count   : request_count_t;

  outstanding     : array [set_t] of array [way_t] of array [stamp_t] of held_t;
  response        : fill_t;
  response_valid  : boolean;
  controller_reset: boolean;

  reset_sweep     : boolean;
  swept           : array [set_t] of boolean;

-- =============================================================================
-- Helpers
-- =============================================================================

function fills_for(s : set_t; w : way_t; t : stamp_t) : 0 .. REQUEST_DEPTH + 2;
var count : 0 .. REQUEST_DEPTH + 2;
begin
  count := 0;
  for i : 0 .. REQUEST_DEPTH - 1 do
    if i < request_count then
      if requests[i].set = s & requests[i].way = w & requests[i].stamp = t then
        count := count + 1;
      end;
    end;
  end;
  if outstanding[s][w][t].valid then
    count := count + 1;
  end;
  if response_valid then
    if response.set = s & response.way = w & response.stamp = t then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Lines that wait for a fill with code {t, w, s}: the way itself, and every
-- overflow line that borrows that code.
function waiting_for(s : set_t; w : way_t; t : stamp_t) : 0 .. NUM_OVERFLOW + 1;
var count : 0 .. NUM_OVERFLOW + 1;
begin
  count := 0;
  if waiting[s][w] & tags[s][w].stamp = t then
    count := count + 1;
  end;
  for k : overflow_t do
    if overflow[k].valid then
      if overflow[k].waiting & overflow[k].set = s & overflow[k].way = w
         & overflow[k].stamp = t then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- The overflow line whose code is {t, w, s}, or NUM_OVERFLOW.
function borrower(s : set_t; w : way_t; t : stamp_t) : 0 .. NUM_OVERFLOW;
begin
  for k : overflow_t do
    if overflow[k].valid then
      if overflow[k].set = s & overflow[k].way = w & overflow[k].stamp = t then
        return k;
      end;
    end;
  end;
  return NUM_OVERFLOW;
end;

-- A way is pinned while an overflow line that borrows its code waits. The
-- pipeline pins it longer, while the line is protected, which only removes
-- behaviour from this model.
function pinned(s : set_t; w : way_t) : boolean;
begin
  return exists k : overflow_t do
           overflow[k].valid & overflow[k].waiting
           & overflow[k].set = s & overflow[k].way = w
         endexists;
end;

function present(s : set_t; b : block_t) : boolean;
begin
  return (exists x : way_t do tags[s][x].valid & tags[s][x].block = b endexists)
       | (exists k : overflow_t do
            overflow[k].valid & overflow[k].set = s & overflow[k].block = b
          endexists);
end;

procedure clear_overflow(var line : overflow_line_t);
begin
  line.valid := false;
  undefine line.set;
  undefine line.way;
  undefine line.stamp;
  undefine line.block;
  undefine line.waiting;
  undefine line.filled;
  undefine line.data;
end;

-- Every overflow line that borrows way w of set s is invalidated when the
-- way is allocated or lent again. None of them waits, by pinning.
procedure release_borrowers(s : set_t; w : way_t);
begin
  for k : overflow_t do
    if overflow[k].valid then
      if overflow[k].set = s & overflow[k].way = w then
        clear_overflow(overflow[k]);
      end;
    end;
  end;
end;

function swept_set(s : set_t) : boolean;
begin
  return !reset_sweep | swept[s];
end;

function channel_empty() : boolean;
begin
  return request_count = 0 & !response_valid
       & forall s : set_t do forall w : way_t do forall t : stamp_t do
           !outstanding[s][w][t].valid
         endforall endforall endforall;
end;

procedure clear_channel();
begin
  for s : set_t do
    for w : way_t do
      for t : stamp_t do
        outstanding[s][w][t].valid := false;
        undefine outstanding[s][w][t].block;
      end;
    end;
  end;
  undefine response;
  response_valid := false;
end;

-- =============================================================================
-- Power-up and core reset
-- =============================================================================

ruleset tag_valid : boolean; tag_stamp : stamp_t; data_stamp : stamp_t;
        b : block_t do
  startstate "power-up"
    for s : set_t do
      for w : way_t do
        tags[s][w].valid := tag_valid;
        tags[s][w].block := b;
        tags[s][w].stamp := tag_stamp;
        data[s][w].swept := false;
        data[s][w].block := b;
        data[s][w].stamp := data_stamp;
        waiting[s][w] := false;
      end;
      swept[s] := false;
    end;
    for k : overflow_t do
      clear_overflow(overflow[k]);
    end;
    undefine requests;
    request_count := 0;
    clear_channel();
    controller_reset := true;
    reset_sweep := true;
  end;
end;

rule "core reset"
  !(reset_sweep & forall s : set_t do !swept[s] endforall)
==>
begin
  undefine requests;
  request_count := 0;
  if SEED_FAULT != 1 then
    clear_channel();
    controller_reset := true;
  end;
  for s : set_t do
    for w : way_t do
      waiting[s][w] := false;
    end;
  end;
  for k : overflow_t do
    clear_overflow(overflow[k]);
  end;
  reset_sweep := true;
  for s : set_t do
    swept[s] := false;
  end;
end;

-- Whole tag words and data stamps are written, so that no stamp from before the
-- reset can match a fill requested after it.
ruleset s : set_t do
  rule "reset sweep"
    reset_sweep & !swept[s]
  ==>
  begin
    for w : way_t do
      tags[s][w].valid := false;
      tags[s][w].stamp := 0;
      undefine tags[s][w].block;
      data[s][w].swept := true;
      data[s][w].stamp := 0;
      undefine data[s][w].block;
    end;
    swept[s] := true;
    if forall x : set_t do swept[x] endforall then
      reset_sweep := false;
      for x : set_t do
        swept[x] := false;
      end;
    end;
  end;
end;

rule "controller leaves reset"
  controller_reset
==>
begin
  controller_reset := false;
end;

-- =============================================================================
-- Cache side
-- =============================================================================

-- The victim is any way without a fill outstanding. Which of those the probe
-- may take is the pipeline model's concern.
ruleset s : set_t; w : way_t; b : block_t do
  rule "allocate and request"
    !reset_sweep
    & !waiting[s][w]
    & (SEED_FAULT = 2 | !pinned(s, w))
    & request_count < REQUEST_DEPTH
    & !present(s, b)
  ==>
  begin
    release_borrowers(s, w);
    tags[s][w].valid := true;
    tags[s][w].block := b;
    tags[s][w].stamp := 1 - tags[s][w].stamp;
    waiting[s][w] := true;

    requests[request_count].set := s;
    requests[request_count].way := w;
    requests[request_count].stamp := tags[s][w].stamp;
    requests[request_count].block := b;
    request_count := request_count + 1;
  end;
end;

-- An overflow line takes the code {~stamp, way, set} of a way that is not
-- pinned, and no tag is written. Any line that is not waiting may be taken.
ruleset k : overflow_t; s : set_t; w : way_t; b : block_t do
  rule "borrow and request"
    BORROW & !reset_sweep
    & !(overflow[k].valid & overflow[k].waiting)
    & !pinned(s, w)
    & request_count < REQUEST_DEPTH
    & !present(s, b)
  ==>
  begin
    release_borrowers(s, w);
    clear_overflow(overflow[k]);
    overflow[k].valid := true;
    overflow[k].set := s;
    overflow[k].way := w;
    overflow[k].stamp := 1 - tags[s][w].stamp;
    overflow[k].block := b;
    overflow[k].waiting := true;
    overflow[k].filled := false;

    requests[request_count].set := s;
    requests[request_count].way := w;
    requests[request_count].stamp := overflow[k].stamp;
    requests[request_count].block := b;
    request_count := request_count + 1;
  end;
end;

-- A response whose code an overflow line holds is written into that line,
-- never into the lender's data.
rule "fill response accepted"
  response_valid & !reset_sweep
==>
var k : 0 .. NUM_OVERFLOW;
begin
  k := borrower(response.set, response.way, response.stamp);
  if k < NUM_OVERFLOW then
    if !overflow[k].waiting then
      error "fill response for an overflow line that is not waiting";
    end;
    if overflow[k].block != response.block then
      error "fill response for a block the overflow line does not hold";
    end;
    overflow[k].filled := true;
    overflow[k].data := response.block;
    overflow[k].waiting := false;
  else
  alias s : response.set; w : response.way do
    if !waiting[s][w] then
      error "fill response for a way that is not waiting";
    end;
    if tags[s][w].stamp != response.stamp then
      error "fill response with a stale stamp";
    end;
    if !tags[s][w].valid | tags[s][w].block != response.block then
      error "fill response for a block the way does not hold";
    end;
    data[s][w].swept := false;
    data[s][w].block := response.block;
    data[s][w].stamp := response.stamp;
    waiting[s][w] := false;
  end;
  end;
  undefine response;
  response_valid := false;
end;

-- Only after every fill of the frame has landed.
rule "end-of-frame sweep"
  !reset_sweep & request_count = 0
  & forall s : set_t do forall w : way_t do !waiting[s][w] endforall endforall
  & forall k : overflow_t do !(overflow[k].valid & overflow[k].waiting) endforall
  & ((exists s : set_t do exists w : way_t do tags[s][w].valid endexists endexists)
     | (exists k : overflow_t do overflow[k].valid endexists))
==>
begin
  for k : overflow_t do
    clear_overflow(overflow[k]);
  end;
  for s : set_t do
    for w : way_t do
      tags[s][w].valid := false;
      undefine tags[s][w].block;
    end;
  end;
end;

-- =============================================================================
-- Frame-store controller
-- =============================================================================

rule "controller takes request"
  request_count > 0 & !controller_reset
==>
begin
  alias held : outstanding[requests[0].set][requests[0].way][requests[0].stamp] do
    if held.valid then
      error "second fill outstanding for one fill code";
    end;
    held.valid := true;
    held.block := requests[0].block;
  end;
  for i : 0 .. REQUEST_DEPTH - 2 do
    requests[i] := requests[i + 1];
  end;
  undefine requests[REQUEST_DEPTH - 1];
  request_count := request_count - 1;
end;

-- Any outstanding fill may be answered next.
ruleset s : set_t; w : way_t; t : stamp_t do
  rule "controller answers"
    outstanding[s][w][t].valid & !response_valid & !controller_reset
  ==>
  begin
    response.set := s;
    response.way := w;
    response.stamp := t;
    response.block := outstanding[s][w][t].block;
    response_valid := true;
    outstanding[s][w][t].valid := false;
    undefine outstanding[s][w][t].block;
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "idle way has equal tag and data stamps"
  forall s : set_t do forall w : way_t do
    (swept_set(s) & !waiting[s][w]) -> tags[s][w].stamp = data[s][w].stamp
  endforall endforall;

invariant "waiting way has opposite tag and data stamps"
  forall s : set_t do forall w : way_t do
    waiting[s][w] -> tags[s][w].stamp != data[s][w].stamp
  endforall endforall;

invariant "idle valid way holds its own block"
  forall s : set_t do forall w : way_t do
    (swept_set(s) & !waiting[s][w] & tags[s][w].valid)
      -> (!data[s][w].swept & data[s][w].block = tags[s][w].block)
  endforall endforall;

invariant "block held in one way of its set"
  forall s : set_t do forall w : way_t do forall x : way_t do
    (swept_set(s) & w != x & tags[s][w].valid & tags[s][x].valid)
      -> tags[s][w].block != tags[s][x].block
  endforall endforall endforall;

invariant "idle overflow line holds its own block"
  forall k : overflow_t do
    (overflow[k].valid & !overflow[k].waiting)
      -> (overflow[k].filled & overflow[k].data = overflow[k].block)
  endforall;

invariant "line held in a way and an overflow line"
  forall k : overflow_t do forall w : way_t do
    (overflow[k].valid & swept_set(overflow[k].set)
     & tags[overflow[k].set][w].valid)
      -> tags[overflow[k].set][w].block != overflow[k].block
  endforall endforall;

invariant "two valid lines share a fill code"
  forall s : set_t do forall w : way_t do forall t : stamp_t do
    waiting_for(s, w, t) <= 1
    & forall i : overflow_t do forall j : overflow_t do
        (i != j & overflow[i].valid & overflow[j].valid)
          -> !(overflow[i].set = overflow[j].set & overflow[i].way = overflow[j].way
               & overflow[i].stamp = overflow[j].stamp)
      endforall endforall
  endforall endforall endforall;

invariant "one fill in flight per line, and only while waiting"
  forall s : set_t do forall w : way_t do forall t : stamp_t do
    fills_for(s, w, t) = waiting_for(s, w, t)
  endforall endforall endforall;

liveness "every fill lands"
  !reset_sweep & channel_empty();
