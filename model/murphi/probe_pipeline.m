-- =============================================================================
-- probe_pipeline.m
-- Tag probe and texel read pipeline, cycle by cycle
-- =============================================================================

const
  NUM_SETS        : 1;
  NUM_WAYS        : 2;
  NUM_BLOCKS      : 3;
  STORE_DEPTH     : 2;
  BUFFER_DEPTH    : 3;
  WRITE_DEPTH     : 2;
  REQUEST_DEPTH   : 2;
  EPOCH_PIXELS    : 3;
  NUM_EPOCHS      : 4;
  NUM_OVERFLOW    : 1;
  BORROW          : true;
  KEEP_LIMIT      : 3;
  MAX_FLIGHT      : 4;
  DRAIN_LIMIT     : 16;
  FRAME_ENDS      : false;
  CORE_RESET      : false;

  -- 1 drops forwarding of queued tag writes, 2 puts the probed pixel in the
  -- epoch window, 3 checks a read against the write in the pin registers
  -- instead of the staged write that the macro makes at the read's edge,
  -- 4 checks only the read of a pixel that moves on, missing the read of a
  -- held one, 5 leaves the staged write out of a word read from the macro,
  -- 6 leaves the registered epoch mark out of the compare, 7 leaves a write
  -- kept in the port B stage out of the words read while it is kept, 8 also
  -- writes an overflow fill into the lender's data, 9 lets a pinned way be
  -- allocated, 10 lends a way without freeing the overflow lines that
  -- already borrow it, 11 reloads the texel read's copy of an overflow line
  -- only when its code changes, 12 judges the compare on the overflow lines
  -- as they stood before the pass of the pixel ahead
  SEED_FAULT      : 0;

type
  set_t           : 0 .. NUM_SETS - 1;
  way_t           : 0 .. NUM_WAYS - 1;
  block_t         : scalarset (NUM_BLOCKS);
  stamp_t         : 0 .. 1;
  epoch_t         : 0 .. NUM_EPOCHS;
  offset_t        : 0 .. MAX_FLIGHT - 1;
  count_t         : 0 .. MAX_FLIGHT;
  overflow_t      : 0 .. NUM_OVERFLOW - 1;
  code_t          : 0 .. NUM_SETS * NUM_WAYS * 2;
  last_t          : 0 .. MAX_FLIGHT;
  keep_t          : 0 .. KEEP_LIMIT;

  -- the line a pixel was given, an overflow line or NUM_OVERFLOW for a way
  line_index_t    : 0 .. NUM_OVERFLOW;

  -- Sequence numbers and epochs are kept relative to the oldest pixel in
  -- flight and shifted at every retirement. An epoch older than every pixel
  -- in flight becomes NUM_EPOCHS, which is never in the window. In the design
  -- such an epoch can alias into the window, which only adds a stall.
  pixel_t : record
    set    : set_t;
    block  : block_t;
    eof    : boolean;
    offset : offset_t;
    way    : way_t;
    stamp  : stamp_t;
    line   : line_index_t;
  end;

  slot_t : record
    valid : boolean;
    pixel : pixel_t;
  end;

  half_t : record
    valid : boolean;
    block : block_t;
    stamp : stamp_t;
  end;

  word_t : array [way_t] of half_t;

  probe_t : record
    valid : boolean;
    pixel : pixel_t;
    word  : word_t;
  end;

  tag_write_t : record
    set  : set_t;
    way  : way_t;
    half : half_t;
  end;

  fill_t : record
    set   : set_t;
    way   : way_t;
    stamp : stamp_t;
    block : block_t;
    line  : line_index_t;
  end;

  held_t : record
    valid : boolean;
    stamp : stamp_t;
    block : block_t;
  end;

  -- a fill held by the controller, and the line that requested it
  order_t : record
    valid : boolean;
    block : block_t;
    line  : line_index_t;
  end;

  -- overflow line of the probe; last is the offset of its last user,
  -- MAX_FLIGHT once that pixel has retired
  overflow_line_t : record
    valid : boolean;
    set   : set_t;
    block : block_t;
    way   : way_t;
    stamp : stamp_t;
    last  : last_t;
  end;

  -- the texel read's copy of an overflow line, and its update register
  overflow_copy_t : record
    valid  : boolean;
    set    : set_t;
    way    : way_t;
    stamp  : stamp_t;
    filled : boolean;
    block  : block_t;
  end;

  overflow_update_t : record
    load  : boolean;
    valid : boolean;
    set   : set_t;
    way   : way_t;
    stamp : stamp_t;
  end;

  -- stale marks data from before the last end-of-frame sweep, for the
  -- checker only, because the source is live video
  line_t : record
    swept : boolean;
    stale : boolean;
    block : block_t;
    stamp : stamp_t;
  end;

  -- the overflow select is formed at the edge that captures the macro word
  read_t : record
    valid       : boolean;
    owner       : offset_t;
    set         : set_t;
    way         : way_t;
    stamp       : stamp_t;
    collided    : boolean;
    line        : line_t;
    over        : line_index_t;
    over_filled : boolean;
    over_block  : block_t;
  end;

  entry_t : record
    pixel : pixel_t;
    ready : boolean;
  end;

var
  -- memories
  tags            : array [set_t] of word_t;
  data            : array [set_t] of array [way_t] of line_t;

  -- epoch of each way's last use, in flip-flops beside the tag macro; a
  -- use is registered in the mark and written one edge later
  epochs          : array [set_t] of array [way_t] of epoch_t;
  mark_valid      : boolean;
  mark_set        : set_t;
  mark_way        : way_t;
  mark_epoch      : epoch_t;

  -- tag probe; the address slot is the issue stage, whose pixel reads its
  -- tag word at the first edge it may and keeps it current until it moves
  address         : slot_t;
  address_read    : boolean;
  address_word    : word_t;
  read_pin        : boolean;
  tag_read        : probe_t;
  skid            : probe_t;
  compare         : probe_t;
  hold            : boolean;
  tag_writes      : array [0 .. WRITE_DEPTH - 1] of tag_write_t;
  write_count     : 0 .. WRITE_DEPTH;
  stage_valid     : boolean;
  stage_write     : tag_write_t;
  keep_count      : keep_t;
  pin_valid       : boolean;
  pin_write       : tag_write_t;
  requests        : array [0 .. REQUEST_DEPTH - 1] of fill_t;
  request_count   : 0 .. REQUEST_DEPTH;

  -- overflow lines beside the sets, and the texel read's copies
  overflow        : array [overflow_t] of overflow_line_t;
  overflow_copy   : array [overflow_t] of overflow_copy_t;
  overflow_update : array [overflow_t] of overflow_update_t;
  ahead_valid     : boolean;
  ahead_overflow  : array [overflow_t] of overflow_line_t;

  -- in-flight store and texel read
  store_write     : slot_t;
  store           : array [0 .. STORE_DEPTH - 1] of pixel_t;
  store_count     : 0 .. STORE_DEPTH;
  buffer          : array [0 .. BUFFER_DEPTH - 1] of entry_t;
  buffer_count    : 0 .. BUFFER_DEPTH;
  head            : slot_t;
  data_read       : read_t;
  data_pins       : read_t;

  -- frame-store controller
  outstanding     : array [set_t] of array [way_t] of array [stamp_t] of order_t;

  -- sequence, frames and sweeps
  in_count        : count_t;
  phase           : 0 .. EPOCH_PIXELS - 1;
  eof_block       : boolean;
  eof_sweep       : boolean;
  reset_sweep     : boolean;
  sweep_set       : set_t;

  -- checker state, not registers
  expected        : array [set_t] of array [way_t] of held_t;
  overflow_wait   : array [overflow_t] of boolean;
  resets_left     : 0 .. 1;
  draining        : boolean;
  quiet           : 0 .. DRAIN_LIMIT;

-- =============================================================================
-- Helpers
-- =============================================================================

function epoch_of(offset : offset_t) : epoch_t;
begin
  assert (phase + offset) / EPOCH_PIXELS < NUM_EPOCHS "epoch window too wide";
  return (phase + offset) / EPOCH_PIXELS;
end;

function forwarded() : word_t;
var word : word_t;
begin
  word := compare.word;
  if SEED_FAULT != 1 then
    for i : 0 .. WRITE_DEPTH - 1 do
      if i < write_count then
        if tag_writes[i].set = compare.pixel.set then
          word[tag_writes[i].way] := tag_writes[i].half;
        end;
      end;
    end;
  end;
  return word;
end;

-- The compare sees the flip-flops with the registered mark applied.
function last_epoch(w : way_t) : epoch_t;
begin
  if mark_valid & SEED_FAULT != 6 then
    if mark_set = compare.pixel.set & mark_way = w then
      return mark_epoch;
    end;
  end;
  return epochs[compare.pixel.set][w];
end;

-- Overflow lines as the compare sees them, with the changes made by the
-- pass of the pixel ahead.
function lookup_line(k : overflow_t) : overflow_line_t;
begin
  if SEED_FAULT = 12 & ahead_valid then
    return ahead_overflow[k];
  end;
  return overflow[k];
end;

-- The last user of a protected overflow line is in the window, which runs
-- up to the pixel just ahead of the probed one.
function overflow_protected(k : overflow_t) : boolean;
var line : overflow_line_t;
begin
  line := lookup_line(k);
  if !line.valid then
    return false;
  end;
  return line.last < compare.pixel.offset;
end;

function pinned(w : way_t) : boolean;
var line : overflow_line_t;
begin
  for k : overflow_t do
    line := lookup_line(k);
    if line.valid then
      if line.set = compare.pixel.set & line.way = w
         & overflow_protected(k) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Older pixels are all past the compare, so the window runs from relative
-- epoch 0 up to the epoch of the pixel just ahead of the probed one.
function way_free(word : word_t; w : way_t) : boolean;
var top : 0 .. MAX_FLIGHT; epoch : epoch_t;
begin
  if SEED_FAULT != 9 then
    if pinned(w) then
      return false;
    end;
  end;
  epoch := last_epoch(w);
  if !word[w].valid | epoch = NUM_EPOCHS then
    return true;
  end;
  if SEED_FAULT = 2 then
    top := compare.pixel.offset + 1;
  else
    top := compare.pixel.offset;
  end;
  if top = 0 then
    return true;
  end;
  return epoch > epoch_of(top - 1);
end;

function hit_way(word : word_t) : 0 .. NUM_WAYS;
begin
  for w : way_t do
    if word[w].valid then
      if word[w].block = compare.pixel.block then
        return w;
      end;
    end;
  end;
  return NUM_WAYS;
end;

function hit_overflow() : line_index_t;
var line : overflow_line_t;
begin
  for k : overflow_t do
    line := lookup_line(k);
    if line.valid then
      if line.set = compare.pixel.set & line.block = compare.pixel.block then
        return k;
      end;
    end;
  end;
  return NUM_OVERFLOW;
end;

function spare_free(k : overflow_t) : boolean;
begin
  return !overflow_protected(k);
end;

function can_borrow() : boolean;
begin
  return (exists k : overflow_t do spare_free(k) endexists)
       & (exists w : way_t do !pinned(w) endexists);
end;

function store_room() : boolean;
begin
  return store_count + (store_write.valid ? 1 : 0) < STORE_DEPTH;
end;

-- Stall condition of the compare in this cycle. A line that borrows makes
-- no tag write.
function compare_stalls() : boolean;
var word : word_t;
begin
  if !compare.valid then
    return false;
  end;
  if !store_room() then
    return true;
  end;
  word := forwarded();
  if hit_way(word) < NUM_WAYS | hit_overflow() < NUM_OVERFLOW then
    return false;
  end;
  if exists w : way_t do way_free(word, w) endexists then
    return write_count = WRITE_DEPTH | request_count = REQUEST_DEPTH;
  end;
  if BORROW & can_borrow() then
    return request_count = REQUEST_DEPTH;
  end;
  return true;
end;

-- What the pixel in the compare does if it passes this cycle.
const
  PASS_NONE       : 0;
  PASS_ALLOCATES  : 1;
  PASS_BORROWS    : 2;

function compare_pass() : 0 .. 2;
var word : word_t;
begin
  if compare_stalls() then
    return PASS_NONE;
  end;
  word := forwarded();
  if hit_way(word) < NUM_WAYS | hit_overflow() < NUM_OVERFLOW then
    return PASS_NONE;
  end;
  if exists w : way_t do way_free(word, w) endexists then
    return PASS_ALLOCATES;
  end;
  return PASS_BORROWS;
end;

function address_moves() : boolean;
begin
  return address.valid & !hold & !eof_block & !reset_sweep;
end;

function input_open() : boolean;
begin
  return !reset_sweep & in_count < MAX_FLIGHT
       & (!address.valid | address_moves());
end;

function decision_due() : boolean;
begin
  return head.valid & data_pins.valid & data_pins.owner = head.pixel.offset;
end;

function drained() : boolean;
begin
  return !tag_read.valid & !skid.valid & !compare.valid & !store_write.valid
       & store_count = 0 & buffer_count = 0 & !head.valid & write_count = 0
       & !stage_valid & !pin_valid;
end;

-- Fill code of an answer, numbered from 1 as {set, way, stamp}.
function code_set(answer : code_t) : set_t;
begin
  return (answer - 1) / (NUM_WAYS * 2);
end;

function code_way(answer : code_t) : way_t;
begin
  return ((answer - 1) / 2) % NUM_WAYS;
end;

function code_stamp(answer : code_t) : stamp_t;
begin
  return (answer - 1) % 2;
end;

function fill_outstanding() : boolean;
begin
  return exists s : set_t do exists w : way_t do exists t : stamp_t do
           outstanding[s][w][t].valid
         endexists endexists endexists;
end;

-- The overflow copy whose code equals {set, way, stamp}.
function copy_match(s : set_t; w : way_t; t : stamp_t) : line_index_t;
begin
  for k : overflow_t do
    if overflow_copy[k].valid then
      if overflow_copy[k].set = s & overflow_copy[k].way = w
         & overflow_copy[k].stamp = t then
        return k;
      end;
    end;
  end;
  return NUM_OVERFLOW;
end;

-- The tag word of a set with every write issued so far applied.
function current_word(s : set_t) : word_t;
var word : word_t;
begin
  word := tags[s];
  if pin_valid then
    if pin_write.set = s then
      word[pin_write.way] := pin_write.half;
    end;
  end;
  if stage_valid then
    if stage_write.set = s then
      word[stage_write.way] := stage_write.half;
    end;
  end;
  for i : 0 .. WRITE_DEPTH - 1 do
    if i < write_count then
      if tag_writes[i].set = s then
        word[tag_writes[i].way] := tag_writes[i].half;
      end;
    end;
  end;
  return word;
end;

function same_half(a : half_t; b : half_t) : boolean;
begin
  if a.valid != b.valid | a.stamp != b.stamp then
    return false;
  end;
  if a.valid then
    return a.block = b.block;
  end;
  return true;
end;

-- The compare's word with the queued writes applied, as the checker forms it.
function compare_current() : boolean;
var word : word_t; now : word_t;
begin
  word := compare.word;
  for i : 0 .. WRITE_DEPTH - 1 do
    if i < write_count then
      if tag_writes[i].set = compare.pixel.set then
        word[tag_writes[i].way] := tag_writes[i].half;
      end;
    end;
  end;
  now := current_word(compare.pixel.set);
  return forall w : way_t do same_half(word[w], now[w]) endforall;
end;

function lender_inverse(k : overflow_t) : boolean;
var word : word_t;
begin
  word := current_word(overflow[k].set);
  return word[overflow[k].way].stamp != overflow[k].stamp;
end;

function line_in_way(k : overflow_t) : boolean;
var word : word_t;
begin
  word := current_word(overflow[k].set);
  return exists w : way_t do
           word[w].valid & word[w].block = overflow[k].block
         endexists;
end;

procedure clear_slot(var slot : slot_t);
begin
  slot.valid := false;
  undefine slot.pixel;
end;

procedure clear_probe(var probe : probe_t);
begin
  probe.valid := false;
  undefine probe.pixel;
  undefine probe.word;
end;

procedure clear_read(var read : read_t);
begin
  read.valid := false;
  undefine read.owner;
  undefine read.set;
  undefine read.way;
  undefine read.stamp;
  undefine read.collided;
  undefine read.line;
  undefine read.over;
  undefine read.over_filled;
  undefine read.over_block;
end;

procedure clear_held(var held : held_t);
begin
  held.valid := false;
  undefine held.stamp;
  undefine held.block;
end;

procedure clear_order(var order : order_t);
begin
  order.valid := false;
  undefine order.block;
  undefine order.line;
end;

procedure clear_overflow(var line : overflow_line_t);
begin
  line.valid := false;
  undefine line.set;
  undefine line.block;
  undefine line.way;
  undefine line.stamp;
  undefine line.last;
end;

procedure clear_copy(var copy : overflow_copy_t);
begin
  copy.valid := false;
  undefine copy.set;
  undefine copy.way;
  undefine copy.stamp;
  undefine copy.filled;
  undefine copy.block;
end;

procedure clear_update(var update : overflow_update_t);
begin
  update.load := false;
  undefine update.valid;
  undefine update.set;
  undefine update.way;
  undefine update.stamp;
end;

procedure snoop(var probe : probe_t; write : tag_write_t);
begin
  if probe.valid then
    if probe.pixel.set = write.set then
      probe.word[write.way] := write.half;
    end;
  end;
end;

-- A pixel needs way w of set s, or overflow line k when k < NUM_OVERFLOW.
function needs(pixel : pixel_t; s : set_t; w : way_t; k : line_index_t) : boolean;
begin
  if k < NUM_OVERFLOW then
    return pixel.line = k;
  end;
  return pixel.line = NUM_OVERFLOW & pixel.set = s & pixel.way = w;
end;

-- Ownership: no pixel past the compare may still need the line.
procedure check_victim(s : set_t; w : way_t; k : line_index_t;
                       head_leaves : boolean);
begin
  if store_write.valid then
    assert !needs(store_write.pixel, s, w, k)
      "line replaced while a pixel needs it";
  end;
  for i : 0 .. STORE_DEPTH - 1 do
    if i < store_count then
      assert !needs(store[i], s, w, k)
        "line replaced while a pixel needs it";
    end;
  end;
  for i : 0 .. BUFFER_DEPTH - 1 do
    if i < buffer_count then
      assert !needs(buffer[i].pixel, s, w, k)
        "line replaced while a pixel needs it";
    end;
  end;
  if head.valid & !head_leaves then
    assert !needs(head.pixel, s, w, k)
      "line replaced while a pixel needs it";
  end;
  if k < NUM_OVERFLOW then
    assert !overflow_wait[k] "line replaced while its fill is outstanding";
  else
    assert !expected[s][w].valid "line replaced while its fill is outstanding";
  end;
end;

-- =============================================================================
-- Retirement shift
-- =============================================================================

procedure shift_epoch(var epoch : epoch_t);
begin
  if epoch = 0 then
    epoch := NUM_EPOCHS;
  elsif epoch < NUM_EPOCHS then
    epoch := epoch - 1;
  end;
end;

procedure shift_last(var line : overflow_line_t);
begin
  if line.valid then
    if line.last = 0 then
      line.last := MAX_FLIGHT;
    elsif line.last < MAX_FLIGHT then
      line.last := line.last - 1;
    end;
  end;
end;

procedure shift_pixel(var pixel : pixel_t);
begin
  assert pixel.offset > 0 "pixel duplicated or out of order";
  pixel.offset := pixel.offset - 1;
end;

procedure shift_read(var read : read_t);
begin
  if read.valid then
    if read.owner = 0 then
      clear_read(read);
    else
      read.owner := read.owner - 1;
    end;
  end;
end;

procedure retire_shift();
begin
  if address.valid then shift_pixel(address.pixel); end;
  if tag_read.valid then shift_pixel(tag_read.pixel); end;
  if skid.valid then shift_pixel(skid.pixel); end;
  if compare.valid then shift_pixel(compare.pixel); end;
  if store_write.valid then shift_pixel(store_write.pixel); end;
  for i : 0 .. STORE_DEPTH - 1 do
    if i < store_count then shift_pixel(store[i]); end;
  end;
  for i : 0 .. BUFFER_DEPTH - 1 do
    if i < buffer_count then shift_pixel(buffer[i].pixel); end;
  end;
  if head.valid then shift_pixel(head.pixel); end;
  shift_read(data_read);
  shift_read(data_pins);
  for k : overflow_t do
    shift_last(overflow[k]);
    if ahead_valid then shift_last(ahead_overflow[k]); end;
  end;
  in_count := in_count - 1;

  if phase = EPOCH_PIXELS - 1 then
    phase := 0;
    for s : set_t do
      for w : way_t do
        shift_epoch(epochs[s][w]);
      end;
    end;
    if mark_valid then shift_epoch(mark_epoch); end;
  else
    phase := phase + 1;
  end;
end;

-- =============================================================================
-- Reset
-- =============================================================================

-- Both sweeps invalidate every overflow line.
procedure clear_overflows();
begin
  for k : overflow_t do
    clear_overflow(overflow[k]);
    clear_copy(overflow_copy[k]);
    clear_update(overflow_update[k]);
    overflow_wait[k] := false;
  end;
  ahead_valid := false;
  undefine ahead_overflow;
end;

procedure core_reset();
begin
  clear_slot(address);
  address_read := false;
  undefine address_word;
  read_pin := false;
  clear_probe(tag_read);
  clear_probe(skid);
  clear_probe(compare);
  mark_valid := false;
  undefine mark_set;
  undefine mark_way;
  undefine mark_epoch;
  hold := false;
  undefine tag_writes;
  write_count := 0;
  stage_valid := false;
  undefine stage_write;
  pin_valid := false;
  undefine pin_write;
  undefine requests;
  request_count := 0;
  clear_slot(store_write);
  undefine store;
  store_count := 0;
  undefine buffer;
  buffer_count := 0;
  clear_slot(head);
  clear_read(data_read);
  clear_read(data_pins);
  keep_count := 0;
  for s : set_t do
    for w : way_t do
      for t : stamp_t do
        clear_order(outstanding[s][w][t]);
      end;
      clear_held(expected[s][w]);
    end;
  end;
  clear_overflows();
  in_count := 0;
  phase := 0;
  eof_block := false;
  eof_sweep := false;
  reset_sweep := true;
  sweep_set := 0;
end;

ruleset tag_stamp : stamp_t; data_stamp : stamp_t; b : block_t do
  startstate "power-up"
    for s : set_t do
      for w : way_t do
        tags[s][w].valid := true;
        tags[s][w].block := b;
        tags[s][w].stamp := tag_stamp;
        epochs[s][w] := 0;
        data[s][w].swept := false;
        data[s][w].block := b;
        data[s][w].stale := false;
        data[s][w].stamp := data_stamp;
      end;
    end;
    resets_left := CORE_RESET ? 1 : 0;
    draining := false;
    quiet := 0;
    core_reset();
  end;
end;

rule "core reset"
  resets_left = 1 & !draining & !(reset_sweep & sweep_set = 0)
==>
begin
  resets_left := 0;
  core_reset();
end;

-- =============================================================================
-- One clock cycle
-- =============================================================================

-- Every other overflow line that borrows way w of set s is invalidated. It is
-- not protected, because the way is not pinned.
procedure release_borrowers(s : set_t; w : way_t; taken : line_index_t;
                            head_leaves : boolean;
                            var updates : array [overflow_t] of overflow_update_t);
begin
  for k : overflow_t do
    if k != taken & overflow[k].valid then
      if overflow[k].set = s & overflow[k].way = w then
        check_victim(s, w, k, head_leaves);
        clear_overflow(overflow[k]);
        updates[k].load := true;
        updates[k].valid := false;
      end;
    end;
  end;
end;

procedure clock(request_ready : boolean; answer : code_t; pix_ready : boolean;
                victim : way_t; spare : overflow_t; incoming : boolean;
                incoming_set : set_t; var accepted : boolean);
var
  retire          : boolean;
  usable          : boolean;
  line            : line_t;
  landing         : boolean;
  land_set        : set_t;
  land_way        : way_t;
  land_stamp      : stamp_t;
  land_line       : line_index_t;
  land_block      : block_t;
  requester       : line_index_t;
  into_macro      : boolean;
  next_head       : slot_t;
  issue           : boolean;
  issue_pixel     : pixel_t;
  issued          : read_t;
  stall           : boolean;
  word            : word_t;
  way             : 0 .. NUM_WAYS;
  over            : line_index_t;
  found           : overflow_line_t;
  epoch           : epoch_t;
  new_mark        : boolean;
  new_mark_set    : set_t;
  new_mark_way    : way_t;
  new_write       : boolean;
  write_entry     : tag_write_t;
  new_request     : boolean;
  request_entry   : fill_t;
  next_store_write: slot_t;
  updates         : array [overflow_t] of overflow_update_t;
  before          : array [overflow_t] of overflow_line_t;
  port_b          : boolean;
  port_b_write    : tag_write_t;
  moves           : boolean;
  next_valid      : boolean;
  next_set        : set_t;
  read_blocked    : boolean;
  next_read       : boolean;
  collided        : boolean;
  keep            : boolean;
  next_compare    : probe_t;
  next_skid       : probe_t;
  next_tag_read   : probe_t;
begin
  accepted := input_open();
  if SEED_FAULT = 12 then
    before := overflow;
  end;

  -- hit decision, an overflow line ahead of the macro word
  retire := false;
  if decision_due() then
    line := data_pins.line;
    if data_pins.over < NUM_OVERFLOW then
      usable := data_pins.over_filled;
    else
      usable := !data_pins.collided & line.stamp = head.pixel.stamp;
    end;
    if usable & pix_ready then
      assert head.pixel.offset = 0 "pixel leaves out of order";
      if data_pins.over < NUM_OVERFLOW then
        assert data_pins.over_block = head.pixel.block
          "pixel used texels of another block";
      else
        assert !line.swept "pixel used swept texels";
        assert !line.stale "pixel used texels of an earlier frame";
        assert line.block = head.pixel.block
          "pixel used texels of another block";
      end;
      assert data_pins.over = head.pixel.line
        "pixel used texels of another line";
      retire := true;
    end;
  end;

  -- fill response at this edge, written where the texel read's copies say
  landing := answer > 0;
  into_macro := false;
  if landing then
    land_set := code_set(answer);
    land_way := code_way(answer);
    land_stamp := code_stamp(answer);
    land_line := copy_match(land_set, land_way, land_stamp);
    into_macro := land_line = NUM_OVERFLOW | SEED_FAULT = 8;
    alias held : outstanding[land_set][land_way][land_stamp] do
      assert held.valid "fill response without request";
      requester := held.line;
      land_block := held.block;
    end;
    assert !(into_macro & requester < NUM_OVERFLOW)
      "fill response written into the lender's data";
    assert land_line = requester
      "fill response lands outside the line that requested it";
    if requester < NUM_OVERFLOW then
      assert overflow_wait[requester]
        "fill response for a line that is not waiting";
      assert overflow[requester].block = land_block
        "fill response for a block the line does not hold";
    else
      alias want : expected[land_set][land_way] do
        assert want.valid "fill response for a way that is not waiting";
        assert want.stamp = land_stamp "fill response with a stale stamp";
        assert want.block = land_block
          "fill response for a block the way does not hold";
      end;
    end;
  end;

  -- texel read issue, replay from the decision stage
  next_head := head;
  issue := false;
  if head.valid & !retire then
    issue := true;
    issue_pixel := head.pixel;
  else
    clear_slot(next_head);
    if buffer_count > 0 then
      if buffer[0].ready then
        next_head.valid := true;
        next_head.pixel := buffer[0].pixel;
        for i : 0 .. BUFFER_DEPTH - 2 do
          buffer[i] := buffer[i + 1];
        end;
        undefine buffer[BUFFER_DEPTH - 1];
        buffer_count := buffer_count - 1;
      end;
    end;
    if next_head.valid then
      if data_read.valid & data_read.owner = next_head.pixel.offset then
        if buffer_count > 0 then
          if buffer[0].ready then
            issue := true;
            issue_pixel := buffer[0].pixel;
          end;
        end;
      else
        issue := true;
        issue_pixel := next_head.pixel;
      end;
    end;
  end;
  clear_read(issued);
  if issue then
    issued.valid := true;
    issued.owner := issue_pixel.offset;
    issued.set := issue_pixel.set;
    issued.way := issue_pixel.way;
    issued.stamp := issue_pixel.stamp;
    issued.collided := into_macro & land_set = issue_pixel.set
                     & land_way = issue_pixel.way;
    issued.line := data[issue_pixel.set][issue_pixel.way];
  end;

  -- compare: hit a way or an overflow line, allocate a way, or borrow
  stall := compare_stalls();
  new_mark := false;
  new_write := false;
  new_request := false;
  clear_slot(next_store_write);
  for k : overflow_t do
    clear_update(updates[k]);
  end;
  if compare.valid & !stall then
    word := forwarded();
    way := hit_way(word);
    over := hit_overflow();
    assert way = NUM_WAYS | over = NUM_OVERFLOW
      "line held in a way and an overflow line";
    epoch := epoch_of(compare.pixel.offset);
    next_store_write.valid := true;
    next_store_write.pixel := compare.pixel;
    next_store_write.pixel.line := NUM_OVERFLOW;
    new_mark_set := compare.pixel.set;
    if way < NUM_WAYS then
      new_mark := true;
      new_mark_way := way;
      next_store_write.pixel.way := way;
      next_store_write.pixel.stamp := word[way].stamp;
    elsif over < NUM_OVERFLOW then
      -- an overflow hit marks nothing of its lender
      overflow[over].last := compare.pixel.offset;
      found := lookup_line(over);
      next_store_write.pixel.way := found.way;
      next_store_write.pixel.stamp := found.stamp;
      next_store_write.pixel.line := over;
    elsif exists w : way_t do way_free(word, w) endexists then
      assert way_free(word, victim) "victim not free";
      check_victim(compare.pixel.set, victim, NUM_OVERFLOW, retire);
      release_borrowers(compare.pixel.set, victim, NUM_OVERFLOW, retire,
                        updates);
      new_mark := true;
      new_mark_way := victim;
      new_write := true;
      write_entry.set := compare.pixel.set;
      write_entry.way := victim;
      write_entry.half.valid := true;
      write_entry.half.block := compare.pixel.block;
      write_entry.half.stamp := 1 - word[victim].stamp;
      new_request := true;
      request_entry.set := compare.pixel.set;
      request_entry.way := victim;
      request_entry.stamp := write_entry.half.stamp;
      request_entry.block := compare.pixel.block;
      request_entry.line := NUM_OVERFLOW;
      expected[compare.pixel.set][victim].valid := true;
      expected[compare.pixel.set][victim].stamp := request_entry.stamp;
      expected[compare.pixel.set][victim].block := request_entry.block;
      next_store_write.pixel.way := victim;
      next_store_write.pixel.stamp := write_entry.half.stamp;
    else
      -- the victim parameter names the lender
      assert !pinned(victim) "lender pinned";
      assert spare_free(spare) "overflow line taken while protected";
      if overflow[spare].valid then
        check_victim(compare.pixel.set, victim, spare, retire);
      end;
      if SEED_FAULT != 10 then
        release_borrowers(compare.pixel.set, victim, spare, retire, updates);
      end;
      alias o : overflow[spare] do
        o.valid := true;
        o.set := compare.pixel.set;
        o.block := compare.pixel.block;
        o.way := victim;
        o.stamp := 1 - word[victim].stamp;
        o.last := compare.pixel.offset;
        overflow_wait[spare] := true;
        updates[spare].load := true;
        updates[spare].valid := true;
        updates[spare].set := o.set;
        updates[spare].way := o.way;
        updates[spare].stamp := o.stamp;
        new_request := true;
        request_entry.set := o.set;
        request_entry.way := o.way;
        request_entry.stamp := o.stamp;
        request_entry.block := o.block;
        request_entry.line := spare;
        next_store_write.pixel.way := o.way;
        next_store_write.pixel.stamp := o.stamp;
        next_store_write.pixel.line := spare;
      end;
    end;
  end;

  -- tag ports: the macro makes the read and the write of the pin registers
  -- at this edge, the staged write moves into the pin registers, and the
  -- head of the queue moves into the stage. A read set up for the next edge
  -- meets the staged write at the macro. The write then stays in the stage
  -- and the read is made, up to KEEP_LIMIT cycles in a row; after that the
  -- pixel reads nothing and is held for a cycle, and the write goes. The
  -- issue pixel reads at the first edge it may, whether or not the hold then
  -- keeps it, so that the read does not wait for the stall.
  moves := address_moves();
  if pin_valid then
    assert !(read_pin & pin_write.set = address.pixel.set)
      "port B write meets a port A read of its set";
    tags[pin_write.set][pin_write.way] := pin_write.half;
  end;
  if read_pin then
    address_read := true;
    address_word := tags[address.pixel.set];
    if stage_valid & SEED_FAULT != 5 & !(SEED_FAULT = 7 & keep_count > 0) then
      if stage_write.set = address.pixel.set then
        address_word[stage_write.way] := stage_write.half;
      end;
    end;
  end;
  if moves then
    assert address_read "pixel moves without its tag word";
  end;
  next_valid := false;
  if address.valid & !moves then
    next_valid := true;
    next_set := address.pixel.set;
  elsif incoming then
    next_valid := true;
    next_set := incoming_set;
  end;
  read_blocked := (eof_block & !(eof_sweep & sweep_set = NUM_SETS - 1))
                | (moves & address.pixel.eof)
                | (reset_sweep & sweep_set != NUM_SETS - 1);
  next_read := next_valid & !(address.valid & !moves & address_read) & !read_blocked;
  if SEED_FAULT = 3 then
    collided := next_read & pin_valid & pin_write.set = next_set;
  elsif SEED_FAULT = 4 then
    collided := next_read & stage_valid & stage_write.set = next_set
              & !(address.valid & !moves);
  else
    collided := next_read & stage_valid & stage_write.set = next_set;
  end;
  keep := collided & keep_count < KEEP_LIMIT;
  if collided & !keep then
    next_read := false;
  end;
  port_b := false;
  if write_count > 0 & !keep then
    port_b := true;
    port_b_write := tag_writes[0];
    for i : 0 .. WRITE_DEPTH - 2 do
      tag_writes[i] := tag_writes[i + 1];
    end;
    undefine tag_writes[WRITE_DEPTH - 1];
    write_count := write_count - 1;
  end;
  if keep then
    pin_valid := false;
    undefine pin_write;
    keep_count := keep_count + 1;
  else
    pin_valid := stage_valid;
    if stage_valid then
      pin_write := stage_write;
    else
      undefine pin_write;
    end;
    stage_valid := port_b;
    if port_b then
      stage_write := port_b_write;
    else
      undefine stage_write;
    end;
    keep_count := 0;
  end;
  if new_write then
    assert write_count < WRITE_DEPTH "tag write queue overflow";
    tag_writes[write_count] := write_entry;
    write_count := write_count + 1;
  end;

  -- fill requests to the controller
  if request_ready & request_count > 0 then
    alias held : outstanding[requests[0].set][requests[0].way][requests[0].stamp] do
      assert !held.valid "second fill outstanding for one fill code";
      held.valid := true;
      held.block := requests[0].block;
      held.line := requests[0].line;
    end;
    for i : 0 .. REQUEST_DEPTH - 2 do
      requests[i] := requests[i + 1];
    end;
    undefine requests[REQUEST_DEPTH - 1];
    request_count := request_count - 1;
  end;
  if new_request then
    assert request_count < REQUEST_DEPTH "fill request queue overflow";
    requests[request_count] := request_entry;
    request_count := request_count + 1;
  end;

  -- probe stages, with the registered hold and the skid entry
  next_compare := compare;
  next_skid := skid;
  next_tag_read := tag_read;
  if !compare.valid | !stall then
    clear_probe(next_compare);
    if skid.valid then
      next_compare := skid;
      clear_probe(next_skid);
    end;
  end;
  if !hold then
    if tag_read.valid then
      if !next_compare.valid then
        next_compare := tag_read;
      else
        assert !next_skid.valid "skid entry overflow";
        next_skid := tag_read;
      end;
    end;
    clear_probe(next_tag_read);
  end;
  if moves then
    next_tag_read.valid := true;
    next_tag_read.pixel := address.pixel;
    next_tag_read.word := address_word;
    if address.pixel.eof then
      eof_block := true;
    end;
    undefine next_tag_read.pixel.eof;
  end;
  if moves | accepted then
    clear_slot(address);
    address_read := false;
    undefine address_word;
  end;
  read_pin := next_read;
  if port_b then
    if address_read then
      if address.pixel.set = port_b_write.set then
        address_word[port_b_write.way] := port_b_write.half;
      end;
    end;
    snoop(next_tag_read, port_b_write);
    snoop(next_skid, port_b_write);
    snoop(next_compare, port_b_write);
  end;

  -- a compare loaded as the pixel ahead passes is judged, under the fault,
  -- on the overflow lines as they stood before that pass
  if SEED_FAULT = 12 then
    if !compare.valid | !stall then
      if compare.valid & next_compare.valid then
        ahead_valid := true;
        ahead_overflow := before;
      else
        ahead_valid := false;
        undefine ahead_overflow;
      end;
    end;
  end;
  tag_read := next_tag_read;
  skid := next_skid;
  compare := next_compare;
  hold := stall | (collided & !keep);

  -- in-flight store read into the record buffer, then write
  for i : 0 .. BUFFER_DEPTH - 1 do
    if i < buffer_count then
      buffer[i].ready := true;
    end;
  end;
  if store_count > 0 & buffer_count < BUFFER_DEPTH then
    buffer[buffer_count].pixel := store[0];
    buffer[buffer_count].ready := false;
    buffer_count := buffer_count + 1;
    for i : 1 .. STORE_DEPTH do
      if i < STORE_DEPTH then
        store[i - 1] := store[i];
      end;
    end;
    undefine store[STORE_DEPTH - 1];
    store_count := store_count - 1;
  end;
  -- a record written to an empty store goes straight into the buffer
  if store_write.valid then
    if store_count = 0 & buffer_count < BUFFER_DEPTH then
      buffer[buffer_count].pixel := store_write.pixel;
      buffer[buffer_count].ready := false;
      buffer_count := buffer_count + 1;
    else
      assert store_count < STORE_DEPTH "in-flight store overflow";
      store[store_count] := store_write.pixel;
      store_count := store_count + 1;
    end;
  end;
  store_write := next_store_write;

  -- texel read registers, a discarded read is dropped at once; the overflow
  -- select is registered beside the macro word
  data_pins := data_read;
  if data_pins.valid then
    data_pins.over := copy_match(data_pins.set, data_pins.way, data_pins.stamp);
    if data_pins.over < NUM_OVERFLOW then
      data_pins.over_filled := overflow_copy[data_pins.over].filled;
      if data_pins.over_filled then
        data_pins.over_block := overflow_copy[data_pins.over].block;
      end;
    end;
  end;
  data_read := issued;
  head := next_head;
  if data_pins.valid then
    if !head.valid | data_pins.owner != head.pixel.offset then
      clear_read(data_pins);
    end;
  end;

  -- fill write, on data port A or into an overflow copy
  if landing then
    if into_macro then
      data[land_set][land_way].swept := false;
      data[land_set][land_way].block := land_block;
      data[land_set][land_way].stale := false;
      data[land_set][land_way].stamp := land_stamp;
    end;
    if land_line < NUM_OVERFLOW then
      overflow_copy[land_line].filled := true;
      overflow_copy[land_line].block := land_block;
    end;
    if requester < NUM_OVERFLOW then
      overflow_wait[requester] := false;
    else
      clear_held(expected[land_set][land_way]);
    end;
    clear_order(outstanding[land_set][land_way][land_stamp]);
  end;

  -- overflow copies take the probe's changes one edge late
  for k : overflow_t do
    alias update : overflow_update[k]; copy : overflow_copy[k] do
      if update.load then
        if !update.valid then
          clear_copy(copy);
        elsif !(SEED_FAULT = 11 & copy.valid & copy.set = update.set
                & copy.way = update.way & copy.stamp = update.stamp) then
          copy.valid := true;
          copy.set := update.set;
          copy.way := update.way;
          copy.stamp := update.stamp;
          copy.filled := false;
          undefine copy.block;
        end;
      end;
      update := updates[k];
    end;
  end;

  -- end-of-frame sweep, invalid code under the mask, stamps kept
  if eof_sweep then
    for w : way_t do
      tags[sweep_set][w].valid := false;
      undefine tags[sweep_set][w].block;
      data[sweep_set][w].stale := true;
    end;
    if sweep_set = NUM_SETS - 1 then
      eof_sweep := false;
      eof_block := false;
      sweep_set := 0;
    else
      sweep_set := sweep_set + 1;
    end;
  elsif eof_block & drained() then
    assert request_count = 0 & !fill_outstanding()
      "fill outstanding at the end-of-frame sweep";
    eof_sweep := true;
    sweep_set := 0;
    clear_overflows();
  end;

  -- reset sweep, whole tag words and data stamps
  if reset_sweep then
    for w : way_t do
      tags[sweep_set][w].valid := false;
      undefine tags[sweep_set][w].block;
      tags[sweep_set][w].stamp := 0;
      data[sweep_set][w].swept := true;
      undefine data[sweep_set][w].block;
      data[sweep_set][w].stale := false;
      data[sweep_set][w].stamp := 0;
    end;
    if sweep_set = NUM_SETS - 1 then
      reset_sweep := false;
      sweep_set := 0;
    else
      sweep_set := sweep_set + 1;
    end;
  end;

  -- epoch marks, written one edge after the pass
  if mark_valid then
    epochs[mark_set][mark_way] := mark_epoch;
  end;
  mark_valid := new_mark;
  if new_mark then
    mark_set := new_mark_set;
    mark_way := new_mark_way;
    mark_epoch := epoch;
  else
    undefine mark_set;
    undefine mark_way;
    undefine mark_epoch;
  end;

  if retire then
    retire_shift();
  end;

  -- progress while draining
  if draining then
    if retire | in_count = 0 then
      quiet := 0;
    else
      assert quiet < DRAIN_LIMIT - 1 "no pixel leaves while draining";
      quiet := quiet + 1;
    end;
  end;
end;

-- =============================================================================
-- Environment
-- =============================================================================

-- Parameters that the cycle would ignore are fixed, so that no two rules give
-- the same successor. The victim is any free way, the lender any way that is
-- not pinned and the overflow line any that is not protected, so the results
-- hold for every replacement policy.
function environment_ok(request_ready : boolean; answer : code_t;
                        pix_ready : boolean; victim : way_t;
                        spare : overflow_t) : boolean;
begin
  if request_ready & request_count = 0 then
    return false;
  end;
  if draining then
    if request_count > 0 & !request_ready | !pix_ready then
      return false;
    end;
    if answer = 0 & !reset_sweep & fill_outstanding() then
      return false;
    end;
  end;
  if answer > 0 then
    if reset_sweep then
      return false;
    end;
    if !outstanding[code_set(answer)][code_way(answer)][code_stamp(answer)].valid then
      return false;
    end;
  end;
  if !pix_ready & !decision_due() then
    return false;
  end;
  if compare.valid then
    switch compare_pass()
      case PASS_ALLOCATES:
        return spare = 0 & way_free(forwarded(), victim);
      case PASS_BORROWS:
        return !pinned(victim) & spare_free(spare);
    end;
  end;
  return victim = 0 & spare = 0;
end;

ruleset request_ready : boolean; answer : code_t; pix_ready : boolean;
        victim : way_t; spare : overflow_t do

  rule "cycle without input"
    environment_ok(request_ready, answer, pix_ready, victim, spare)
  ==>
  var accepted : boolean;
  begin
    clock(request_ready, answer, pix_ready, victim, spare, false, 0, accepted);
  end;

  ruleset s : set_t; b : block_t; eof : boolean do
    rule "cycle with input"
      !draining & (FRAME_ENDS | !eof) & input_open()
      & environment_ok(request_ready, answer, pix_ready, victim, spare)
    ==>
    var accepted : boolean;
    begin
      clock(request_ready, answer, pix_ready, victim, spare, true, s, accepted);
      assert accepted "input not taken";
      assert in_count < MAX_FLIGHT "too many pixels in flight";
      address.valid := true;
      address.pixel.set := s;
      address.pixel.block := b;
      address.pixel.eof := eof;
      address.pixel.offset := in_count;
      undefine address.pixel.way;
      undefine address.pixel.stamp;
      undefine address.pixel.line;
      in_count := in_count + 1;
    end;
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "idle way has equal tag and data stamps"
  reset_sweep
  | forall s : set_t do forall w : way_t do
      expected[s][w].valid | tags[s][w].stamp = data[s][w].stamp
      | exists i : 0 .. WRITE_DEPTH - 1 do
          i < write_count & tag_writes[i].set = s & tag_writes[i].way = w
        endexists
      | (stage_valid & stage_write.set = s & stage_write.way = w)
      | (pin_valid & pin_write.set = s & pin_write.way = w)
    endforall endforall;

invariant "waiting way has opposite stamps in tag word and data"
  forall s : set_t do forall w : way_t do
    expected[s][w].valid -> expected[s][w].stamp != data[s][w].stamp
  endforall endforall;

invariant "compare sees every write issued after its read"
  compare.valid -> compare_current();

invariant "two valid overflow lines share a fill code"
  forall i : overflow_t do forall j : overflow_t do
    (i < j & overflow[i].valid & overflow[j].valid)
      -> !(overflow[i].set = overflow[j].set & overflow[i].way = overflow[j].way
           & overflow[i].stamp = overflow[j].stamp)
  endforall endforall;

invariant "overflow line shares a fill code with a waiting way"
  forall k : overflow_t do
    overflow[k].valid
      -> !(expected[overflow[k].set][overflow[k].way].valid
           & expected[overflow[k].set][overflow[k].way].stamp = overflow[k].stamp)
  endforall;

invariant "overflow line holds the inverse of its lender's stamp"
  forall k : overflow_t do
    overflow[k].valid -> lender_inverse(k)
  endforall;

invariant "line held in a way and an overflow line"
  forall k : overflow_t do
    overflow[k].valid -> !line_in_way(k)
  endforall;

invariant "block held in two overflow lines"
  forall i : overflow_t do forall j : overflow_t do
    (i < j & overflow[i].valid & overflow[j].valid)
      -> !(overflow[i].set = overflow[j].set & overflow[i].block = overflow[j].block)
  endforall endforall;

-- From any state, with no new input, requests taken at once, a fill answered
-- every cycle in any order and pix_ready high, a pixel must leave at least
-- every DRAIN_LIMIT cycles. This stands in for a liveness property.
rule "start draining"
  !draining
==>
begin
  draining := true;
  quiet := 0;
end;
