-- ============================================================================
-- chain_messages.m  Chain link, link aborts and controller rules
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
-- A link of two entries and two credits is the smallest on which its
-- requests meet. With one entry the link holds a single token, which is a
-- word, a credit or a free entry, so a fall or a reset never finds a word
-- and a credit in flight together, and no word arrives at a part-full FIFO
-- while another leaves. With two, all of these happen on one link in one
-- cycle. Three nodes give an inner node with a neighbour on each side, so
-- falls reach it from both directions and both neighbours can be in reset.
--
-- A block is two words and a frame two blocks, which keeps block 0, the
-- partial block and the tag check of every position.
--
-- RESEND_WAIT is 3 (NODES - 1). Without a new reset, the last word of
-- block 0 reaches the controller at most 17 cycles after the watch starts,
-- so a watch of 24 cycles stands for the 2,048 of the node.

const
  NODES        : 3;
  DEPTH        : 2;
  BLOCK_WORDS  : 2;
  FRAME_WORDS  : 4;
  ABORT_CYCLES : 4;
  RESET_CYCLES : 2;
  RESEND_WAIT  : 6;
  WATCH_CYCLES : 24;
  ATTEMPTS     : 2;

type
  NodeId     : 0..NODES - 1;
  Position   : 0..FRAME_WORDS - 1;
  IssueCount : 0..FRAME_WORDS;
  Fill       : 0..DEPTH;
  Entry      : 0..DEPTH - 1;
  AbortCount : 0..ABORT_CYCLES;
  ResetCount : 0..RESET_CYCLES;
  Mask       : 0..7;

  -- An empty register holds an undefined word
  Word : record
    stale    : boolean;
    position : Position;
  end;

  Receiver : record
    port      : Word;
    sender_up : boolean;
    level     : boolean;
    credit    : boolean;
    fifo      : array [Entry] of Word;
    count     : Fill;
    was_up    : boolean;
    pending   : Fill;
  end;

  Sender : record
    credit      : boolean;
    receiver_up : boolean;
    level       : boolean;
    out         : Word;
    skid        : Word;
    count       : Fill;
  end;

  Config : enum { NO_CONFIG, AT_SOURCE, AT_PARSER };

  Node : record
    reset             : ResetCount;
    upstream_was_up   : boolean;
    downstream_was_up : boolean;
    forward           : AbortCount;
    backward          : AbortCount;
    frame_up          : boolean;
    tiles_up          : boolean;
    core_up           : boolean;
    config            : Config;
    issued            : IssueCount;
    issue             : Word;
    rx                : Receiver;
    tx                : Sender;
  end;

  Mode : enum { WAITING, PULSING, ACCEPTING, WATCHING, RUNNING };

  Controller : record
    mode        : Mode;
    wait        : 0..RESEND_WAIT;
    reset_first : boolean;
    watch       : 0..WATCH_CYCLES;
    received    : IssueCount;
    late_reset  : boolean;
    rx          : Receiver;
  end;

var
  node       : array [NodeId] of Node;
  controller : Controller;
  quiet      : boolean;
  attempts   : 0..ATTEMPTS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function held(var w : Word) : boolean;
begin
  return !isundefined(w.position);
end;

function chosen(mask : Mask; i : NodeId) : boolean;
begin
  return (mask >> i) % 2 = 1;
end;

function has_frame(var n : Node) : boolean;
begin
  return !isundefined(n.issued);
end;

function frame_word(position : Position) : Word;
var
  w : Word;
begin
  w.stale := false;
  w.position := position;
  return w;
end;

procedure clear_receiver(var rx : Receiver);
begin
  undefine rx.port;
  undefine rx.fifo;
  rx.sender_up := false;
  rx.level := false;
  rx.credit := false;
  rx.count := 0;
  rx.was_up := false;
  rx.pending := 0;
end;

-- Words of the frame before a CONFIG are marked, so that a check can tell
-- them from the words of the new frame
procedure abandon(var w : Word);
begin
  if held(w) then
    w.stale := true;
  end;
end;

procedure abandon_receiver(var rx : Receiver);
begin
  abandon(rx.port);
  for e : Entry do
    abandon(rx.fifo[e]);
  end;
end;

-- ----------------------------------------------------------------------------
-- Receiver
-- ----------------------------------------------------------------------------
function fifo_valid(var rx : Receiver; frame_up : boolean) : boolean;
begin
  return rx.count != 0 | (held(rx.port) & rx.sender_up & rx.level & frame_up);
end;

function fifo_word(var rx : Receiver) : Word;
begin
  if rx.count = 0 then
    return rx.port;
  end;
  return rx.fifo[0];
end;

-- Port registers follow the core reset, the FIFO and credits the frame reset
procedure advance_receiver(var rx : Receiver; core_reset : boolean; frame_up : boolean;
                           receiver_level : boolean; in_word : Word; in_sender_up : boolean;
                           take : boolean);
var
  up       : boolean;
  arriving : boolean;
  bypass   : boolean;
  push     : boolean;
  pop      : boolean;
  send     : boolean;
  count    : Fill;
begin
  up := rx.sender_up & rx.level & frame_up;
  arriving := held(rx.port) & up;
  bypass := rx.count = 0 & arriving & take;
  push := arriving & !bypass & rx.count != DEPTH;
  pop := take & rx.count != 0;
  send := up & rx.was_up & receiver_level & rx.pending != 0;

  if arriving & rx.count = DEPTH then
    error "chain word at a full FIFO while the link is up";
  end;
  if take & rx.count = 0 & !arriving then
    error "FIFO read without a word";
  end;

  -- FIFO
  if !frame_up then
    undefine rx.fifo;
    count := 0;
  else
    count := rx.count + (push ? 1 : 0) - (pop ? 1 : 0);
    if pop then
      for e : Entry do
        if e < DEPTH - 1 then
          rx.fifo[e] := rx.fifo[e + 1];
        end;
      end;
      undefine rx.fifo[DEPTH - 1];
    end;
    if push then
      rx.fifo[rx.count - (pop ? 1 : 0)] := rx.port;
    end;
  end;

  -- Pending credits
  if !up then
    rx.pending := 0;
  elsif !rx.was_up then
    rx.pending := DEPTH - count;
  else
    rx.pending := rx.pending + (take ? 1 : 0) - (send ? 1 : 0);
  end;
  rx.was_up := up;
  rx.count := count;

  -- Port registers
  if core_reset then
    undefine rx.port;
    rx.sender_up := false;
    rx.level := false;
    rx.credit := false;
  else
    rx.port := in_word;
    rx.sender_up := in_sender_up;
    rx.level := receiver_level;
    rx.credit := send;
  end;
end;

-- ----------------------------------------------------------------------------
-- Node
-- ----------------------------------------------------------------------------
-- The issue register stands for the whole tile array, so the sender's skid
-- stops it as it stops tile 15. The head issues the words of block 1 only
-- in cycles that go allows, which stands for the END word of block 1 and
-- the stops of tile 0.
procedure advance_node(var n : Node; head : boolean; pulse : boolean; toggle : boolean;
                       go : boolean; in_word : Word; in_sender_up : boolean;
                       out_credit : boolean; out_receiver_up : boolean);
var
  core_reset      : boolean;
  frame_up        : boolean;
  tiles_up        : boolean;
  abort           : boolean;
  sender_level    : boolean;
  receiver_level  : boolean;
  upstream_up     : boolean;
  downstream_up   : boolean;
  upstream_left   : boolean;
  downstream_left : boolean;
  word_valid      : boolean;
  word            : Word;
  issue_valid     : boolean;
  skid_valid      : boolean;
  issue_pending   : boolean;
  can_load        : boolean;
  load            : boolean;
  take            : boolean;
  open_to_send    : boolean;
  accept          : boolean;
  send            : boolean;
  credit_kept     : boolean;
  apply           : boolean;
  drained         : boolean;
begin
  core_reset := n.reset != 0;
  frame_up := n.frame_up;
  tiles_up := n.tiles_up;

  -- Link levels
  abort := n.forward != 0 | n.backward != 0;
  sender_level := n.core_up & n.forward = 0;
  receiver_level := n.core_up & n.backward = 0;
  upstream_up := n.rx.sender_up;
  downstream_up := n.tx.receiver_up;
  upstream_left := n.upstream_was_up & !upstream_up;
  downstream_left := n.downstream_was_up & !downstream_up;

  -- A fall seen after the CONFIG must come from a reset asserted since the
  -- controller began to wait. Any other one was left over when it resent.
  if !core_reset & (upstream_left | downstream_left) & controller.mode != WAITING
     & controller.mode != PULSING & !controller.late_reset then
    error "abort after the CONFIG from a fall that the wait had to cover";
  end;

  -- Sender side
  issue_valid := held(n.issue);
  skid_valid := held(n.tx.skid);
  open_to_send := sender_level & frame_up;
  accept := issue_valid & !skid_valid & open_to_send;
  send := (skid_valid | accept) & n.tx.count != 0 & n.tx.receiver_up & open_to_send;
  drained := accept & has_frame(n) & n.issue.position = FRAME_WORDS - 1;

  -- Issue side
  word_valid := fifo_valid(n.rx, frame_up);
  word := fifo_word(n.rx);
  issue_pending := has_frame(n) & n.issued < FRAME_WORDS
                   & (n.issued < BLOCK_WORDS | !head | go);
  can_load := !issue_valid | !skid_valid;
  load := issue_pending & can_load & (head | word_valid);
  take := head ? word_valid : load;
  apply := n.config = AT_PARSER & !core_reset & frame_up & !has_frame(n);

  -- Tag check
  if load & !head then
    if word.stale then
      error "word of an abandoned frame taken after the restart";
    end;
    if word.position != n.issued then
      error "chain word lost, duplicated or reordered";
    end;
  end;

  -- Credit count
  if send & !n.tx.receiver_up then
    error "credit taken while the registered receiver level is low";
  end;
  if n.tx.receiver_up & n.tx.credit & n.tx.count = DEPTH then
    error "credit at a sender whose count is at the limit";
  end;
  credit_kept := n.tx.credit & n.tx.count != DEPTH;

  if core_reset | !n.tx.receiver_up | !n.tx.level then
    n.tx.count := 0;
  elsif credit_kept & !send then
    n.tx.count := n.tx.count + 1;
  elsif !credit_kept & send then
    n.tx.count := n.tx.count - 1;
  end;

  -- Sender registers
  if core_reset | !send then
    undefine n.tx.out;
  else
    n.tx.out := skid_valid ? n.tx.skid : n.issue;
  end;

  if !frame_up then
    undefine n.tx.skid;
  elsif accept & !send then
    n.tx.skid := n.issue;
  elsif send then
    undefine n.tx.skid;
  end;

  if core_reset then
    n.tx.credit := false;
    n.tx.receiver_up := false;
    n.tx.level := false;
  else
    n.tx.credit := out_credit;
    n.tx.receiver_up := out_receiver_up;
    n.tx.level := sender_level;
  end;

  -- Issue register
  if !frame_up then
    undefine n.issue;
  elsif load then
    n.issue := head ? frame_word(n.issued) : word;
  elsif can_load then
    undefine n.issue;
  end;

  -- Frame
  if !frame_up then
    undefine n.issued;
  elsif apply then
    n.issued := 0;
  elsif load then
    n.issued := n.issued + 1;
  elsif drained then
    if n.issued != FRAME_WORDS then
      error "last word drained before the frame was issued";
    end;
    undefine n.issued;
  end;

  -- Load port and parser. The pulse also resets the load source, so it
  -- withdraws a CONFIG that is still presented.
  if pulse | (core_reset & n.config = AT_PARSER) then
    n.config := NO_CONFIG;
  elsif n.config = AT_SOURCE & !core_reset then
    n.config := AT_PARSER;
  elsif apply then
    n.config := NO_CONFIG;
  end;

  advance_receiver(n.rx, core_reset, frame_up, receiver_level, in_word, in_sender_up, take);

  -- Abort counts
  if core_reset then
    n.upstream_was_up := false;
    n.downstream_was_up := false;
    n.forward := 0;
    n.backward := 0;
    n.core_up := false;
  else
    n.upstream_was_up := upstream_up;
    n.downstream_was_up := downstream_up;
    if upstream_left then
      n.forward := ABORT_CYCLES;
    elsif n.forward != 0 then
      n.forward := n.forward - 1;
    end;
    if downstream_left then
      n.backward := ABORT_CYCLES;
    elsif n.backward != 0 then
      n.backward := n.backward - 1;
    end;
    n.core_up := n.core_up | tiles_up;
  end;

  -- Reset tree
  n.frame_up := !core_reset & !abort;
  n.tiles_up := frame_up;

  -- A word that meets a link that is down is dropped, so it is cleared one
  -- cycle early to keep the state small
  if !(n.rx.sender_up & n.rx.level & n.frame_up) then
    undefine n.rx.port;
  end;

  -- Core reset of the next cycle
  if pulse then
    n.reset := 1;
  elsif n.reset = 0 then
    n.reset := toggle ? 1 : 0;
  elsif n.reset < RESET_CYCLES then
    n.reset := n.reset + 1;
  else
    n.reset := toggle ? 0 : RESET_CYCLES;
  end;
end;

-- ----------------------------------------------------------------------------
-- Controller
-- ----------------------------------------------------------------------------
procedure send_config();
begin
  if quiet then
    if attempts = ATTEMPTS then
      error "no frame completed within two resends";
    end;
    attempts := attempts + 1;
  end;
  for i : NodeId do
    if node[i].config != NO_CONFIG then
      error "CONFIG sent to a node that holds an older one";
    end;
    if has_frame(node[i]) then
      error "CONFIG sent to a node whose frame is still open";
    end;
    node[i].config := AT_SOURCE;
    abandon_receiver(node[i].rx);
    abandon(node[i].issue);
    abandon(node[i].tx.out);
    abandon(node[i].tx.skid);
  end;
  abandon_receiver(controller.rx);
  controller.mode := ACCEPTING;
  undefine controller.wait;
  controller.reset_first := false;
  controller.watch := 0;
  if exists i : NodeId do node[i].reset != 0 endexists then
    controller.late_reset := true;
  end;
  controller.received := 0;
end;

procedure start_wait(reset_first : boolean);
begin
  controller.mode := WAITING;
  controller.wait := 0;
  controller.reset_first := reset_first;
  controller.late_reset := false;
  undefine controller.watch;
  undefine controller.received;
end;

-- The receiver of the last chain_out takes a word in every cycle. Words
-- that come while the controller waits to resend are dropped unchecked.
procedure advance_controller(last_word : Word; last_level : boolean; ends_high : boolean;
                             accepted : boolean);
var
  word_valid : boolean;
  word       : Word;
  checking   : boolean;
  complete   : boolean;
begin
  complete := controller.mode = RUNNING & controller.received = FRAME_WORDS;
  word_valid := fifo_valid(controller.rx, true);
  word := fifo_word(controller.rx);
  checking := controller.mode = ACCEPTING | controller.mode = WATCHING
              | controller.mode = RUNNING;

  -- Frame order
  if word_valid & checking then
    if word.stale then
      error "word of an abandoned frame received after the restart";
    end;
    if controller.received = FRAME_WORDS | word.position != controller.received then
      error "chain word lost, duplicated or reordered at the controller";
    end;
    controller.received := controller.received + 1;
  end;

  advance_receiver(controller.rx, false, true, true, last_word, last_level, word_valid);

  switch controller.mode
  case PULSING:
    start_wait(false);

  case WAITING:
    if !ends_high then
      controller.wait := 0;
    elsif controller.wait + 1 < RESEND_WAIT then
      controller.wait := controller.wait + 1;
    elsif controller.reset_first then
      controller.mode := PULSING;
      undefine controller.wait;
      controller.reset_first := false;
    else
      send_config();
    end;

  else
    if !ends_high then
      start_wait(controller.mode != RUNNING);
    elsif controller.mode = ACCEPTING | controller.mode = WATCHING then
      if controller.mode = ACCEPTING
         & forall i : NodeId do node[i].config != AT_SOURCE endforall then
        controller.mode := WATCHING;
      end;
      if controller.received >= BLOCK_WORDS then
        controller.mode := RUNNING;
        undefine controller.watch;
      elsif accepted then
        controller.watch := 0;
      elsif controller.watch + 1 < WATCH_CYCLES then
        controller.watch := controller.watch + 1;
      else
        if !controller.late_reset then
          error "block 0 watch fired without a reset since the wait";
        end;
        controller.mode := PULSING;
        undefine controller.watch;
        undefine controller.received;
      end;
    elsif complete then
      if quiet then
        attempts := 0;
      end;
      send_config();
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
startstate "power-up"
begin
  for i : NodeId do
    node[i].reset := RESET_CYCLES;
    node[i].upstream_was_up := false;
    node[i].downstream_was_up := false;
    node[i].forward := 0;
    node[i].backward := 0;
    node[i].frame_up := false;
    node[i].tiles_up := false;
    node[i].core_up := false;
    node[i].config := NO_CONFIG;
    undefine node[i].issued;
    undefine node[i].issue;
    clear_receiver(node[i].rx);
    node[i].tx.credit := false;
    node[i].tx.receiver_up := false;
    node[i].tx.level := false;
    undefine node[i].tx.out;
    undefine node[i].tx.skid;
    node[i].tx.count := 0;
  end;
  clear_receiver(controller.rx);
  controller.rx.level := true;
  start_wait(false);
  quiet := false;
  undefine attempts;
end;

-- ----------------------------------------------------------------------------
-- Cycle
-- ----------------------------------------------------------------------------
-- resets picks the nodes whose core reset is asserted or released in the
-- next cycle. A reset is asserted in at most one cycle of each wait, which
-- keeps the checker inside five minutes.
ruleset resets : Mask; go : boolean do
  rule "cycle"
    forall i : NodeId do
      (!chosen(resets, i)
       | (node[i].reset != 1 & controller.mode != PULSING
          & (node[i].reset != 0 | controller.mode != WAITING | !controller.late_reset)
          & (!quiet | node[i].reset = RESET_CYCLES)))
      & (!quiet | chosen(resets, i) | node[i].reset != RESET_CYCLES
         | controller.mode = PULSING)
    endforall
    & (!go | (has_frame(node[0]) & node[0].issued >= BLOCK_WORDS
              & node[0].issued < FRAME_WORDS))
    & (!quiet | go = (has_frame(node[0]) & node[0].issued >= BLOCK_WORDS
                     & node[0].issued < FRAME_WORDS))
  ==>
  var
    asserted   : boolean;
    in_word    : array [NodeId] of Word;
    in_level   : array [NodeId] of boolean;
    out_credit : array [NodeId] of boolean;
    out_level  : array [NodeId] of boolean;
    last_word  : Word;
    last_level : boolean;
    ends_high  : boolean;
    pulse      : boolean;
    offered    : array [NodeId] of boolean;
    accepted   : boolean;
  begin
    asserted := exists i : NodeId do chosen(resets, i) & node[i].reset = 0 endexists;
    pulse := controller.mode = PULSING;

    -- Port wires, all from registers
    for i : NodeId do
      if i = 0 then
        undefine in_word[i];
        in_level[i] := true;
      else
        in_word[i] := node[i - 1].tx.out;
        in_level[i] := node[i - 1].tx.level;
      end;
      if i = NODES - 1 then
        out_credit[i] := controller.rx.credit;
        out_level[i] := true;
      else
        out_credit[i] := node[i + 1].rx.credit;
        out_level[i] := node[i + 1].rx.level;
      end;
    end;
    last_word := node[NODES - 1].tx.out;
    last_level := node[NODES - 1].tx.level;
    ends_high := node[0].rx.level & last_level;

    for i : NodeId do
      offered[i] := node[i].config = AT_SOURCE;
      advance_node(node[i], i = 0, pulse, chosen(resets, i), go, in_word[i],
                   in_level[i], out_credit[i], out_level[i]);
    end;
    accepted := exists i : NodeId do offered[i] & node[i].config != AT_SOURCE endexists;
    advance_controller(last_word, last_level, ends_high, accepted);

    if asserted & !pulse then
      controller.late_reset := true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
-- Credits held, in flight and pending, with words in flight and queued
function link_tokens(var tx : Sender; var rx : Receiver) : 0..4 * DEPTH + 4;
begin
  return tx.count + (tx.credit ? 1 : 0) + (rx.credit ? 1 : 0) + rx.pending
         + (held(tx.out) ? 1 : 0) + (held(rx.port) ? 1 : 0) + rx.count;
end;

invariant "credits within the receiver's free entries"
  forall i : NodeId do
    i = NODES - 1 ? link_tokens(node[i].tx, controller.rx) <= DEPTH
                  : link_tokens(node[i].tx, node[i + 1].rx) <= DEPTH
  endforall;

invariant "no credit while receiver_up is low"
  forall i : NodeId do
    !node[i].tx.credit | node[i].tx.receiver_up
  endforall;

invariant "no word while sender_up is low"
  forall i : NodeId do
    !held(node[i].tx.out) | node[i].tx.level
  endforall;

-- A free reset can end any stall, so progress is checked from a quiet
-- point, which can be set in any state. After it no reset is asserted, a
-- held reset is released at once and the head node never stalls, so the
-- run from there is fixed. A frame must then complete within two resends,
-- and a state that no longer changes is reported as a deadlock.
rule "quiet point"
  !quiet
==>
begin
  quiet := true;
  attempts := 0;
end;

