-- ============================================================================
-- chain_control.m  Chain controller rules at five nodes
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
-- Five nodes are the fewest in which a node has two neighbours that are not
-- chain ends. Node 2 can then be reset while nodes 1 and 3 are held in
-- reset, and its own falls reach neither end. With three nodes the held
-- neighbours are the ends, and their falls reach the controller.
--
-- RESEND_WAIT is 3 (NODES - 1). Block 0 crosses a node in one cycle here,
-- which stands for its processing and its 80 words. Without a new reset its
-- last word leaves the last node at most NODES + 1 cycles after the last
-- transfer of its data. The extra cycle comes from a node whose levels are
-- still rising at the resend. A watch of NODES + 1 cycles is therefore the
-- shortest that never expires without a new reset, and it stands for the
-- 2,048 of the controller.

const
  NODES        : 5;
  ABORT_CYCLES : 4;
  RESET_CYCLES : 2;
  RESEND_WAIT  : 12;
  WATCH_CYCLES : 6;
  ATTEMPTS     : 2;

type
  NodeId     : 0..NODES - 1;
  AbortCount : 0..ABORT_CYCLES;
  ResetCount : 0..RESET_CYCLES;

  -- The words are not modelled. CONFIG_TAKEN is a node that has applied its
  -- CONFIG, PART_TAKEN one that also holds some of the channel, sample and
  -- prior beats of block 0, and ALL_TAKEN one that holds all of them.
  -- BLOCK_SENT is a node from which the last word of block 0 has left, so
  -- block 0 has reached its downstream neighbour.
  Frame : enum { NO_FRAME, CONFIG_TAKEN, PART_TAKEN, ALL_TAKEN, BLOCK_SENT };

  -- What the sources still offer a node since the resend. OFFER_PRIORS is
  -- left once a node without a frame has taken the rest of its load
  -- packets, because its prior_tready stays low.
  Offer : enum { OFFER_CONFIG, OFFER_DATA, OFFER_PRIORS, OFFER_NONE };

  Node : record
    reset             : ResetCount;
    upstream_was_up   : boolean;
    downstream_was_up : boolean;
    forward           : AbortCount;
    backward          : AbortCount;
    frame_up          : boolean;
    tiles_up          : boolean;
    core_up           : boolean;
    in_sender_up      : boolean;
    in_receiver_up    : boolean;
    out_receiver_up   : boolean;
    out_sender_up     : boolean;
    frame             : Frame;
    offer             : Offer;
  end;

  Mode : enum { WAITING, PULSING, WATCHING, RUNNING, DONE };

  Controller : record
    mode        : Mode;
    wait        : 0..RESEND_WAIT;
    reset_first : boolean;
    watch       : 0..WATCH_CYCLES - 1;
    new_reset   : boolean;
  end;

var
  node       : array [NodeId] of Node;
  controller : Controller;
  quiet      : boolean;
  attempts   : 0..ATTEMPTS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function offered(var n : Node) : boolean;
begin
  return !isundefined(n.offer) & (n.offer = OFFER_CONFIG | n.offer = OFFER_DATA);
end;

-- A transfer is taken only while the node is up and no abort runs
function can_accept(var n : Node) : boolean;
begin
  return n.reset = 0 & n.frame_up & offered(n);
end;

function can_pass(var n : Node; upstream_sent : boolean) : boolean;
begin
  return n.reset = 0 & n.frame_up & n.frame = ALL_TAKEN
         & n.out_sender_up & n.out_receiver_up & upstream_sent;
end;

-- Registers that the next cycle leaves as they are, in a node that is up or
-- held in reset
function node_steady(i : NodeId) : boolean;
var
  upstream   : boolean;
  downstream : boolean;
begin
  upstream := i = 0 ? true : node[i - 1].out_sender_up;
  downstream := i = NODES - 1 ? true : node[i + 1].in_receiver_up;
  if node[i].reset != 0 then
    return node[i].reset = RESET_CYCLES & !node[i].frame_up & !node[i].tiles_up;
  end;
  return node[i].forward = 0 & node[i].backward = 0 & node[i].frame_up & node[i].tiles_up
         & node[i].core_up & node[i].in_receiver_up & node[i].out_sender_up
         & node[i].in_sender_up = upstream & node[i].out_receiver_up = downstream
         & node[i].upstream_was_up = upstream & node[i].downstream_was_up = downstream;
end;

function frame_finished() : boolean;
begin
  return controller.mode = RUNNING
         & forall i : NodeId do
             node[i].frame = BLOCK_SENT & node[i].frame_up
           endforall;
end;

-- ----------------------------------------------------------------------------
-- Node
-- ----------------------------------------------------------------------------
procedure take_transfer(var n : Node);
begin
  if n.offer = OFFER_CONFIG & n.frame = NO_FRAME then
    n.frame := CONFIG_TAKEN;
    n.offer := OFFER_DATA;
  elsif n.offer = OFFER_DATA & n.frame = CONFIG_TAKEN then
    n.frame := PART_TAKEN;
  elsif n.offer = OFFER_DATA & n.frame = PART_TAKEN then
    n.frame := ALL_TAKEN;
    n.offer := OFFER_NONE;
  elsif n.offer = OFFER_DATA & n.frame = NO_FRAME then
    n.offer := OFFER_PRIORS;
  else
    error "transfer that the node does not expect";
  end;
end;

-- Levels, aborts and resets follow the RTL register by register
procedure advance_node(var n : Node; pulse : boolean; toggle : boolean; accept : boolean;
                       pass : boolean; in_sender_up : boolean; out_receiver_up : boolean);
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
begin
  core_reset := n.reset != 0;
  frame_up := n.frame_up;
  tiles_up := n.tiles_up;

  -- Link levels
  abort := n.forward != 0 | n.backward != 0;
  sender_level := n.core_up & n.forward = 0;
  receiver_level := n.core_up & n.backward = 0;
  upstream_up := n.in_sender_up;
  downstream_up := n.out_receiver_up;
  upstream_left := n.upstream_was_up & !upstream_up;
  downstream_left := n.downstream_was_up & !downstream_up;

  -- Frame and block 0, both lost at an abort or a core reset
  if !frame_up then
    n.frame := NO_FRAME;
  elsif accept then
    take_transfer(n);
  elsif pass then
    n.frame := BLOCK_SENT;
  end;

  -- Port registers
  if core_reset then
    n.in_sender_up := false;
    n.in_receiver_up := false;
    n.out_receiver_up := false;
    n.out_sender_up := false;
  else
    n.in_sender_up := in_sender_up;
    n.in_receiver_up := receiver_level;
    n.out_receiver_up := out_receiver_up;
    n.out_sender_up := sender_level;
  end;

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

  -- Reset of the next cycle. The controller's pulse takes both resets and
  -- the load sources, which withdraws a CONFIG that is still offered.
  if pulse then
    n.reset := 1;
    undefine n.offer;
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
  for i : NodeId do
    if node[i].frame != NO_FRAME
       | (!isundefined(node[i].offer) & node[i].offer = OFFER_CONFIG) then
      error "CONFIG sent to a node with an open frame or an older CONFIG";
    end;
    node[i].offer := OFFER_CONFIG;
  end;
  if quiet then
    if attempts = ATTEMPTS then
      error "no frame completed within two resends after the last reset";
    end;
    attempts := attempts + 1;
  end;
  controller.mode := WATCHING;
  undefine controller.wait;
  controller.reset_first := false;
  controller.watch := 0;
  controller.new_reset := false;
end;

procedure start_wait(reset_first : boolean);
begin
  controller.mode := WAITING;
  controller.wait := 0;
  controller.reset_first := reset_first;
  undefine controller.watch;
  undefine controller.new_reset;
end;

-- Block 0 that reaches the controller while it waits is dropped
procedure advance_controller(ends_high : boolean; accepted : boolean; arriving : boolean;
                             finish : boolean);
begin
  if arriving & (controller.mode = RUNNING | controller.mode = DONE) then
    error "block 0 received twice in one frame";
  end;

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
      start_wait(controller.mode = WATCHING);
    elsif controller.mode = WATCHING then
      if arriving then
        controller.mode := RUNNING;
        undefine controller.watch;
        undefine controller.new_reset;
      elsif accepted then
        controller.watch := 0;
      elsif controller.watch + 1 < WATCH_CYCLES then
        controller.watch := controller.watch + 1;
      else
        if !controller.new_reset then
          error "block 0 watch fired without a reset since the resend";
        end;
        controller.mode := PULSING;
        undefine controller.watch;
        undefine controller.new_reset;
      end;
    elsif controller.mode = RUNNING then
      if finish then
        for i : NodeId do
          node[i].frame := NO_FRAME;
          undefine node[i].offer;
        end;
        controller.mode := DONE;
        if quiet then
          attempts := 0;
        end;
      end;
    else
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
    node[i].in_sender_up := false;
    node[i].in_receiver_up := false;
    node[i].out_receiver_up := false;
    node[i].out_sender_up := false;
    node[i].frame := NO_FRAME;
    undefine node[i].offer;
  end;
  start_wait(false);
  quiet := false;
  undefine attempts;
end;

-- ----------------------------------------------------------------------------
-- Cycle
-- ----------------------------------------------------------------------------
-- pick is the node whose core reset is asserted or released in the next
-- cycle, or NODES for none. It may toggle only while no abort runs in it
-- and every other node is steady, so one wave of falls or rises crosses
-- the chain at a time. Its own rise after a release may be cut short,
-- because a reset before its levels are up makes no fall. A node takes each
-- transfer in the first cycle in which it can, and a reset can land after
-- any one of them. With crossing waves or with freely paced sources the
-- checker runs past five minutes.
--
-- The latency of the load FIFO is left out, so a node can take its CONFIG
-- while its levels are still rising after a reset.
ruleset pick : 0..NODES; finish : boolean do
  rule "cycle"
    (pick = NODES
     | (node[pick].reset != 1 & controller.mode != PULSING & !quiet
        & node[pick].forward = 0 & node[pick].backward = 0
        & forall i : NodeId do i = pick | node_steady(i) endforall))
    & (!finish | frame_finished())
    & (!quiet | (pick = NODES & finish = frame_finished()))
  ==>
  var
    asserted  : boolean;
    held      : boolean;
    pulse     : boolean;
    toggle    : array [NodeId] of boolean;
    accept    : array [NodeId] of boolean;
    in_level  : array [NodeId] of boolean;
    out_level : array [NodeId] of boolean;
    passing   : array [NodeId] of boolean;
    ends_high : boolean;
    accepted  : boolean;
    arriving  : boolean;
  begin
    asserted := pick != NODES & node[pick].reset = 0;
    held := exists i : NodeId do node[i].reset != 0 endexists;
    pulse := controller.mode = PULSING;

    -- Inputs
    for i : NodeId do
      if quiet then
        toggle[i] := node[i].reset = RESET_CYCLES;
      else
        toggle[i] := pick = i;
      end;
      accept[i] := can_accept(node[i]);
    end;
    accepted := exists i : NodeId do accept[i] endexists;

    -- Port wires, all from registers
    for i : NodeId do
      if i = 0 then
        in_level[i] := true;
        passing[i] := can_pass(node[i], true);
      else
        in_level[i] := node[i - 1].out_sender_up;
        passing[i] := can_pass(node[i], node[i - 1].frame = BLOCK_SENT);
      end;
      if i = NODES - 1 then
        out_level[i] := true;
      else
        out_level[i] := node[i + 1].in_receiver_up;
      end;
    end;
    ends_high := node[0].in_receiver_up & node[NODES - 1].out_sender_up;
    arriving := passing[NODES - 1];

    for i : NodeId do
      advance_node(node[i], pulse, toggle[i], accept[i], passing[i], in_level[i], out_level[i]);
    end;
    advance_controller(ends_high, accepted, arriving, finish);

    -- A reset held into the resend counts as a new one
    if controller.mode = WATCHING & (asserted | held) then
      controller.new_reset := true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------
-- Rumur's liveness asks only that a good state be reachable, and a free
-- reset reaches one from any stall. Its proof over these states also takes
-- about five minutes. Progress is therefore checked as a safety property
-- after a quiet point, which can be set in any state. From there no reset
-- is asserted, every held reset is released once it has lasted
-- RESET_CYCLES, and the frame completes as soon as block 0 has left every
-- node. A frame must then complete within ATTEMPTS resends, and a state
-- that no longer changes is reported as a deadlock. Two resends are
-- allowed because a reset asserted just before the quiet point can spoil
-- the first.
rule "quiet point"
  !quiet
==>
begin
  quiet := true;
  attempts := 0;
end;
