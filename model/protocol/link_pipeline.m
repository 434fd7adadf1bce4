-- ============================================================================
-- link_pipeline.m  Cycle model of one chain link
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  DEPTH        : 8;
  CREDITS      : 8;
  ABORT_CYCLES : 4;
  LOW_CYCLES   : 4;   -- shortest low level that a neighbour node drives
  RESET_CYCLES : 2;   -- shortest synchronized core reset
  SEQUENCES    : 16;
  SINCE_LAST   : 6;   -- cycle after a fall in which the level is high again

type
  count_t     : 0..15;
  abort_t     : 0..7;
  low_t       : 1..LOW_CYCLES;
  reset_low_t : 1..RESET_CYCLES;
  since_t     : 0..SINCE_LAST;
  sequence_t  : 0..SEQUENCES - 1;
  age_t       : enum { fresh, stale, dead };

  word_t : record
    sequence : sequence_t;
    age      : age_t;
    owed     : boolean;
  end;

  -- node_reset, with the synchronizer output as a free input. A one-cycle
  -- reset lets a credit granted before it come back as a word after the
  -- reload, so resets last RESET_CYCLES or more, far less than 16 ns gives.
  reset_t : record
    core_reset_n      : boolean;
    reset_low         : reset_low_t;
    upstream_was_up   : boolean;
    downstream_was_up : boolean;
    forward_count     : abort_t;
    backward_count    : abort_t;
    tile_root_n       : boolean;
    tile_row_n        : boolean;
    core_up           : boolean;
  end;

  -- Node that drives the link from its chain_out
  sending_t : record
    reset                : reset_t;
    sender_up            : boolean;
    credit               : boolean;
    receiver_up          : boolean;
    chain_out_sender_up  : boolean;
    chain_out_valid      : boolean;
    chain_out_word       : word_t;
    skid_valid           : boolean;
    skid_word            : word_t;
    credit_count         : count_t;
  end;

  -- Node that takes the link on its chain_in
  receiving_t : record
    reset                : reset_t;
    port_valid           : boolean;
    port_word            : word_t;
    sender_up            : boolean;
    chain_in_receiver_up : boolean;
    chain_in_credit      : boolean;
    count                : count_t;
    entry                : array [0..DEPTH - 1] of word_t;
    link_was_up          : boolean;
    pending              : count_t;
    receiver_up          : boolean;
  end;

var
  upstream   : sending_t;
  downstream : receiving_t;

  -- Neighbours outside the link
  far_sender_up    : boolean;
  far_sender_low   : low_t;
  far_receiver_up  : boolean;
  far_receiver_low : low_t;

  -- Exit register of tile 15 in the upstream node
  tile_valid : boolean;
  tile_word  : word_t;

  -- Checker state
  expected_sequence  : sequence_t;
  resynchronize      : boolean;
  frame_abandoned    : boolean;
  receiver_restarted : boolean;
  link_settled       : boolean;
  credits_held       : count_t;
  since_upstream_forward    : since_t;
  since_upstream_backward   : since_t;
  since_downstream_forward  : since_t;
  since_downstream_backward : since_t;

-- ----------------------------------------------------------------------------
-- Levels
-- ----------------------------------------------------------------------------
function sender_level(n : reset_t) : boolean;
begin
  return n.core_up & n.forward_count = 0;
end;

function receiver_level(n : reset_t) : boolean;
begin
  return n.core_up & n.backward_count = 0;
end;

function as_count(b : boolean) : count_t;
begin
  if b then
    return 1;
  endif;
  return 0;
end;

function link_up() : boolean;
begin
  return downstream.sender_up & downstream.chain_in_receiver_up
         & downstream.reset.tile_root_n;
end;

-- ----------------------------------------------------------------------------
-- node_reset
-- ----------------------------------------------------------------------------
procedure step_reset(var n : reset_t; upstream_up : boolean;
                     downstream_up : boolean; reset_next : boolean);
var
  old : reset_t;
begin
  old := n;

  if !old.core_reset_n then
    n.upstream_was_up   := false;
    n.downstream_was_up := false;
    n.forward_count     := 0;
    n.backward_count    := 0;
    n.core_up           := false;
  else
    n.upstream_was_up   := upstream_up;
    n.downstream_was_up := downstream_up;

    if old.upstream_was_up & !upstream_up then
      n.forward_count := ABORT_CYCLES;
    elsif old.forward_count != 0 then
      n.forward_count := old.forward_count - 1;
    endif;

    if old.downstream_was_up & !downstream_up then
      n.backward_count := ABORT_CYCLES;
    elsif old.backward_count != 0 then
      n.backward_count := old.backward_count - 1;
    endif;

    n.core_up := old.core_up | old.tile_row_n;
  endif;

  n.tile_root_n  := old.core_reset_n & old.forward_count = 0
                    & old.backward_count = 0;
  n.tile_row_n   := old.tile_root_n;

  n.core_reset_n := reset_next;
  if reset_next then
    undefine n.reset_low;
  elsif old.core_reset_n then
    n.reset_low := 1;
  elsif old.reset_low < RESET_CYCLES then
    n.reset_low := old.reset_low + 1;
  endif;
end;

-- Start of an abort or of a core reset, seen in the registers just written
function abort_starts(old : reset_t; n : reset_t; upstream_up : boolean;
                      downstream_up : boolean) : boolean;
begin
  return (old.core_reset_n & !n.core_reset_n)
         | (n.core_reset_n & n.upstream_was_up & !upstream_up)
         | (n.core_reset_n & n.downstream_was_up & !downstream_up);
end;

-- ----------------------------------------------------------------------------
-- Word ages
-- ----------------------------------------------------------------------------
-- A word becomes stale at an abort or core reset of either node after it was
-- sent, and at one of the upstream node before it was sent. The receiver's
-- frame reset after that makes it dead, and a dead word must never reach the
-- issue stage.
procedure age_word(var w : word_t; restarted : boolean);
begin
  if w.age = fresh & !restarted then
    w.age := stale;
    undefine w.sequence;
    undefine w.owed;
  elsif w.age = stale & restarted then
    w.age := dead;
  endif;
end;

procedure age_words(restarted : boolean; unsent : boolean);
begin
  if unsent & tile_valid then
    age_word(tile_word, restarted);
  endif;
  if unsent & upstream.skid_valid then
    age_word(upstream.skid_word, restarted);
  endif;
  if upstream.chain_out_valid then
    age_word(upstream.chain_out_word, restarted);
  endif;
  if downstream.port_valid then
    age_word(downstream.port_word, restarted);
  endif;
  for e : 0..DEPTH - 1 do
    if e < downstream.count then
      age_word(downstream.entry[e], restarted);
    endif;
  endfor;
end;

-- Only a word sent before the link settled after its last restart may be
-- dropped while it is fresh.
procedure drop_word(w : word_t);
begin
  if w.age = fresh & (isundefined(w.owed) | w.owed) then
    error "word lost while the link is up";
  endif;
end;

-- Sequence numbers are kept relative to the next word that tile 15 will
-- present, which is always number 0. Every check compares two numbers, so the
-- shift changes no outcome and saves a free-running counter.
procedure shift_word(var w : word_t);
begin
  if w.age = fresh then
    w.sequence := (w.sequence + SEQUENCES - 1) % SEQUENCES;
  endif;
end;

procedure shift_sequences();
begin
  shift_word(tile_word);
  if upstream.skid_valid then
    shift_word(upstream.skid_word);
  endif;
  if upstream.chain_out_valid then
    shift_word(upstream.chain_out_word);
  endif;
  if downstream.port_valid then
    shift_word(downstream.port_word);
  endif;
  for e : 0..DEPTH - 1 do
    if e < downstream.count then
      shift_word(downstream.entry[e]);
    endif;
  endfor;
  if !isundefined(expected_sequence) then
    expected_sequence := (expected_sequence + SEQUENCES - 1) % SEQUENCES;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Aborts and passed levels
-- ----------------------------------------------------------------------------
-- Cycles since a registered fall of an input level. The count is kept only
-- while the node is up, because a core reset holds the levels low and clears
-- the abort for its own reasons.
procedure step_since(var since : since_t; n : reset_t; was_up : boolean;
                     level : boolean; last : since_t);
begin
  if !n.core_reset_n then
    undefine since;
  elsif n.core_up & was_up & !level then
    since := 0;
  elsif !isundefined(since) then
    if since = last then
      undefine since;
    else
      since := since + 1;
    endif;
  endif;
end;

function abort_ended(since : since_t; count : abort_t) : boolean;
begin
  return isundefined(since) | since < 5 | count = 0;
end;

function passed_level_ok(since : since_t; port : boolean) : boolean;
begin
  if isundefined(since) then
    return true;
  elsif since >= 2 & since <= 5 then
    return !port;
  elsif since = SINCE_LAST then
    return port;
  endif;
  return true;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------
procedure clock(upstream_reset_next : boolean; downstream_reset_next : boolean;
                far_sender_next : boolean; far_receiver_next : boolean;
                tile_next : boolean; take : boolean);
var
  up_old          : sending_t;
  down_old        : receiving_t;
  tile_old        : boolean;
  open_to_send    : boolean;
  accept          : boolean;
  send            : boolean;
  skid_load       : boolean;
  credit_kept     : boolean;
  send_word       : word_t;
  link            : boolean;
  empty           : boolean;
  full            : boolean;
  arriving        : boolean;
  bypass          : boolean;
  push            : boolean;
  pop_entry       : boolean;
  count_next      : count_t;
  credit_send     : boolean;
  delivered       : word_t;
begin
  up_old   := upstream;
  down_old := downstream;
  tile_old := tile_valid;

  -- Sender of the upstream node
  open_to_send := sender_level(up_old.reset) & up_old.reset.tile_root_n;
  accept       := tile_valid & !up_old.skid_valid & open_to_send;
  send         := (up_old.skid_valid | accept) & up_old.credit_count != 0
                  & up_old.receiver_up & open_to_send;
  skid_load    := accept & !send;
  credit_kept  := up_old.credit & up_old.credit_count != CREDITS;
  if send then
    if up_old.skid_valid then
      send_word := up_old.skid_word;
    else
      send_word := tile_word;
    endif;
  endif;

  -- Receiver of the downstream node
  link        := link_up();
  empty       := down_old.count = 0;
  full        := down_old.count = DEPTH;
  arriving    := down_old.port_valid & link;
  bypass      := empty & arriving & take;
  push        := arriving & !bypass & !full;
  pop_entry   := take & !empty;
  count_next  := down_old.count + as_count(push) - as_count(pop_entry);
  credit_send := link & down_old.link_was_up
                 & receiver_level(down_old.reset) & down_old.pending != 0;

  -- Port rules
  if send & credits_held = 0 then
    error "word sent without a credit";
  endif;
  if send & !up_old.receiver_up then
    error "credit taken while the registered receiver level is low";
  endif;
  if up_old.receiver_up & up_old.chain_out_sender_up & up_old.credit
     & credits_held = CREDITS then
    error "ninth credit at the sender";
  endif;
  if arriving & down_old.count = DEPTH then
    error "word at a full FIFO while the link is up";
  endif;

  -- Issue stage
  if take & down_old.reset.tile_root_n then
    if empty then
      delivered := down_old.port_word;
    else
      delivered := down_old.entry[0];
    endif;
    if delivered.age = dead then
      error "word of an abandoned frame after the restart";
    elsif resynchronize then
      if delivered.age = fresh then
        expected_sequence := (delivered.sequence + 1) % SEQUENCES;
        resynchronize     := false;
      endif;
    elsif delivered.age = stale
          | delivered.sequence != expected_sequence then
      error "word lost, repeated or out of order";
    else
      expected_sequence := (delivered.sequence + 1) % SEQUENCES;
    endif;
  endif;

  -- Words dropped in this cycle
  if tile_valid & !up_old.skid_valid & !open_to_send then
    drop_word(tile_word);
  endif;
  if up_old.skid_valid & !up_old.reset.tile_root_n then
    drop_word(up_old.skid_word);
  endif;
  if send & !up_old.reset.core_reset_n then
    drop_word(send_word);
  endif;
  if up_old.chain_out_valid & !down_old.reset.core_reset_n then
    drop_word(up_old.chain_out_word);
  endif;
  if down_old.port_valid & !link then
    drop_word(down_old.port_word);
  endif;
  if !down_old.reset.tile_root_n then
    for e : 0..DEPTH - 1 do
      if e < down_old.count then
        drop_word(down_old.entry[e]);
      endif;
    endfor;
  endif;

  -- A restart of the receiver settles the link
  if link & !down_old.link_was_up then
    link_settled := true;
  endif;
  if send then
    send_word.owed := link_settled;
  endif;

  -- Sender credit count as the ports show it
  if !up_old.reset.core_reset_n | !up_old.receiver_up
     | !up_old.chain_out_sender_up then
    credits_held := 0;
  else
    credits_held := credits_held + as_count(up_old.credit) - as_count(send);
  endif;

  -- ------------------------------------------------------------------------
  -- Upstream node registers
  -- ------------------------------------------------------------------------
  if !up_old.reset.core_reset_n then
    upstream.sender_up            := false;
    upstream.credit               := false;
    upstream.receiver_up          := false;
    upstream.chain_out_sender_up  := false;
    upstream.chain_out_valid      := false;
  else
    upstream.sender_up            := far_sender_up;
    upstream.credit               := down_old.chain_in_credit;
    upstream.receiver_up          := down_old.chain_in_receiver_up;
    upstream.chain_out_sender_up  := sender_level(up_old.reset);
    upstream.chain_out_valid      := send;
  endif;
  if upstream.chain_out_valid then
    upstream.chain_out_word := send_word;
  else
    undefine upstream.chain_out_word;
  endif;

  if !up_old.reset.tile_root_n then
    upstream.skid_valid := false;
  elsif skid_load then
    upstream.skid_valid := true;
    upstream.skid_word  := tile_word;
  elsif send then
    upstream.skid_valid := false;
  endif;
  if !upstream.skid_valid then
    undefine upstream.skid_word;
  endif;

  if !up_old.reset.core_reset_n then
    upstream.credit_count := 0;
  elsif !up_old.receiver_up | !up_old.chain_out_sender_up then
    upstream.credit_count := 0;
  elsif credit_kept & !send then
    upstream.credit_count := up_old.credit_count + 1;
  elsif !credit_kept & send then
    upstream.credit_count := up_old.credit_count - 1;
  endif;

  step_reset(upstream.reset, up_old.sender_up, up_old.receiver_up,
             upstream_reset_next);

  -- ------------------------------------------------------------------------
  -- Downstream node registers
  -- ------------------------------------------------------------------------
  if !down_old.reset.core_reset_n then
    downstream.port_valid           := false;
    downstream.sender_up            := false;
    downstream.chain_in_receiver_up := false;
    downstream.chain_in_credit      := false;
    downstream.receiver_up          := false;
  else
    downstream.port_valid           := up_old.chain_out_valid;
    downstream.sender_up            := up_old.chain_out_sender_up;
    downstream.chain_in_receiver_up := receiver_level(down_old.reset);
    downstream.chain_in_credit      := credit_send;
    downstream.receiver_up          := far_receiver_up;
  endif;
  if downstream.port_valid then
    downstream.port_word := up_old.chain_out_word;
  else
    undefine downstream.port_word;
  endif;

  -- FIFO, kept in order from entry 0 in place of the RTL's two pointers
  if !down_old.reset.tile_root_n then
    downstream.count := 0;
  else
    if pop_entry then
      for e : 0..DEPTH - 2 do
        if e + 1 < down_old.count then
          downstream.entry[e] := down_old.entry[e + 1];
        endif;
      endfor;
    endif;
    if push then
      downstream.entry[count_next - 1] := down_old.port_word;
    endif;
    downstream.count := count_next;
  endif;
  for e : 0..DEPTH - 1 do
    if e >= downstream.count then
      undefine downstream.entry[e];
    endif;
  endfor;

  if !down_old.reset.tile_root_n then
    downstream.link_was_up := false;
    downstream.pending     := 0;
  else
    downstream.link_was_up := link;
    if !link then
      downstream.pending := 0;
    elsif !down_old.link_was_up then
      downstream.pending := DEPTH - count_next;
    else
      downstream.pending := down_old.pending + as_count(take)
                            - as_count(credit_send);
    endif;
  endif;

  step_reset(downstream.reset, down_old.sender_up, down_old.receiver_up,
             downstream_reset_next);

  -- ------------------------------------------------------------------------
  -- Tile 15 and the neighbours
  -- ------------------------------------------------------------------------
  if !up_old.reset.tile_row_n then
    tile_valid := false;
  elsif tile_old & up_old.skid_valid then
    tile_valid := true;
  else
    tile_valid := tile_next;
    if tile_next then
      undefine tile_word;
      if !frame_abandoned then
        tile_word.age      := fresh;
        tile_word.sequence := 0;
        shift_sequences();
      elsif !receiver_restarted then
        tile_word.age := stale;
      else
        tile_word.age := dead;
      endif;
    endif;
  endif;
  if !tile_valid then
    undefine tile_word;
  endif;

  if far_sender_up then
    if !far_sender_next then
      far_sender_up  := false;
      far_sender_low := 1;
    endif;
  elsif far_sender_next then
    far_sender_up := true;
    undefine far_sender_low;
  elsif far_sender_low < LOW_CYCLES then
    far_sender_low := far_sender_low + 1;
  endif;

  if far_receiver_up then
    if !far_receiver_next then
      far_receiver_up  := false;
      far_receiver_low := 1;
    endif;
  elsif far_receiver_next then
    far_receiver_up := true;
    undefine far_receiver_low;
  elsif far_receiver_low < LOW_CYCLES then
    far_receiver_low := far_receiver_low + 1;
  endif;

  -- ------------------------------------------------------------------------
  -- Frames
  -- ------------------------------------------------------------------------
  -- The upstream frame restarts in the last cycle of its tile reset. An
  -- abort that starts in that cycle sets the flag again.
  if !upstream.reset.tile_row_n & upstream.reset.tile_root_n
     & upstream.reset.core_reset_n & upstream.reset.forward_count = 0
     & upstream.reset.backward_count = 0 then
    frame_abandoned := false;
  endif;
  if abort_starts(up_old.reset, upstream.reset, upstream.sender_up,
                  upstream.receiver_up) then
    age_words(false, true);
    frame_abandoned := true;
  endif;
  if abort_starts(down_old.reset, downstream.reset, downstream.sender_up,
                  downstream.receiver_up) then
    age_words(false, false);
  endif;
  if abort_starts(up_old.reset, upstream.reset, upstream.sender_up,
                  upstream.receiver_up)
     | abort_starts(down_old.reset, downstream.reset, downstream.sender_up,
                    downstream.receiver_up) then
    receiver_restarted := false;
    link_settled       := false;
    resynchronize      := true;
    undefine expected_sequence;
  endif;

  if !downstream.reset.tile_root_n then
    age_words(true, true);
    receiver_restarted := true;
  endif;

  -- ------------------------------------------------------------------------
  -- Aborts
  -- ------------------------------------------------------------------------
  -- Only the levels passed on to this link are checked in cycle t + 6
  step_since(since_upstream_forward, upstream.reset,
             upstream.reset.upstream_was_up, upstream.sender_up, SINCE_LAST);
  step_since(since_upstream_backward, upstream.reset,
             upstream.reset.downstream_was_up, upstream.receiver_up, 5);
  step_since(since_downstream_forward, downstream.reset,
             downstream.reset.upstream_was_up, downstream.sender_up, 5);
  step_since(since_downstream_backward, downstream.reset,
             downstream.reset.downstream_was_up, downstream.receiver_up,
             SINCE_LAST);
end;

-- ----------------------------------------------------------------------------
-- Start after a reset of both nodes
-- ----------------------------------------------------------------------------
startstate "both nodes in reset"
begin
  upstream.reset.core_reset_n      := false;
  upstream.reset.reset_low         := RESET_CYCLES;
  upstream.reset.upstream_was_up   := false;
  upstream.reset.downstream_was_up := false;
  upstream.reset.forward_count     := 0;
  upstream.reset.backward_count    := 0;
  upstream.reset.tile_root_n       := false;
  upstream.reset.tile_row_n        := false;
  upstream.reset.core_up           := false;
  upstream.sender_up               := false;
  upstream.credit                  := false;
  upstream.receiver_up             := false;
  upstream.chain_out_sender_up     := false;
  upstream.chain_out_valid         := false;
  upstream.skid_valid              := false;
  upstream.credit_count            := 0;

  downstream.reset                 := upstream.reset;
  downstream.port_valid            := false;
  downstream.sender_up             := false;
  downstream.chain_in_receiver_up  := false;
  downstream.chain_in_credit       := false;
  downstream.count                 := 0;
  downstream.link_was_up           := false;
  downstream.pending               := 0;
  downstream.receiver_up           := false;

  far_sender_up      := false;
  far_sender_low     := LOW_CYCLES;
  far_receiver_up    := false;
  far_receiver_low   := LOW_CYCLES;
  tile_valid         := false;

  resynchronize      := true;
  frame_abandoned    := false;
  receiver_restarted := false;
  link_settled       := false;
  credits_held       := 0;
end;

-- ----------------------------------------------------------------------------
-- Inputs of one cycle
-- ----------------------------------------------------------------------------
-- Each input that the state forces is enumerated at one value only, so that
-- no two rules give the same successor.
ruleset upstream_reset_next : boolean do
ruleset downstream_reset_next : boolean do
ruleset far_sender_next : boolean do
ruleset far_receiver_next : boolean do
ruleset tile_next : boolean do
ruleset take : boolean do
  rule "cycle"
    (upstream.reset.core_reset_n | upstream.reset.reset_low = RESET_CYCLES
     | !upstream_reset_next)
    & (downstream.reset.core_reset_n
       | downstream.reset.reset_low = RESET_CYCLES | !downstream_reset_next)
    & (far_sender_up | far_sender_low = LOW_CYCLES | !far_sender_next)
    & (far_receiver_up | far_receiver_low = LOW_CYCLES | !far_receiver_next)
    & (upstream.reset.tile_row_n & !(tile_valid & upstream.skid_valid)
       | !tile_next)
    & (downstream.count != 0 | (downstream.port_valid & link_up()) | !take)
  ==>
    clock(upstream_reset_next, downstream_reset_next, far_sender_next,
          far_receiver_next, tile_next, take);
  endrule;
endruleset;
endruleset;
endruleset;
endruleset;
endruleset;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "credits, words and free entries within eight"
  (downstream.sender_up & downstream.chain_in_receiver_up
   & downstream.reset.tile_root_n & downstream.link_was_up
   & upstream.receiver_up & upstream.chain_out_sender_up)
  -> upstream.credit_count + as_count(upstream.credit)
     + as_count(downstream.chain_in_credit) + downstream.pending
     + as_count(upstream.chain_out_valid) + as_count(downstream.port_valid)
     + downstream.count <= CREDITS;

invariant "no credit while chain_in_receiver_up is low"
  downstream.chain_in_credit -> downstream.chain_in_receiver_up;

invariant "no word while chain_out_sender_up is low"
  upstream.chain_out_valid -> upstream.chain_out_sender_up;

invariant "passed levels low in cycles t + 2 to t + 5"
  passed_level_ok(since_upstream_forward, upstream.chain_out_sender_up)
  & passed_level_ok(since_downstream_backward,
                    downstream.chain_in_receiver_up);

invariant "every abort ends in cycle t + 5"
  abort_ended(since_upstream_forward, upstream.reset.forward_count)
  & abort_ended(since_upstream_backward, upstream.reset.backward_count)
  & abort_ended(since_downstream_forward, downstream.reset.forward_count)
  & abort_ended(since_downstream_backward, downstream.reset.backward_count);

liveness "link up with eight credits and an empty FIFO"
  link_up() & downstream.link_was_up & upstream.receiver_up
  & upstream.chain_out_sender_up & upstream.credit_count = CREDITS
  & downstream.count = 0 & downstream.pending = 0
  & !upstream.credit & !downstream.chain_in_credit
  & !upstream.chain_out_valid & !downstream.port_valid;
