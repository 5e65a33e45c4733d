-- ----------------------------------------------------------------------------
-- link.m  PHY link framing, credits and initialization
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and protocol rules
-- ============================================================================

const
  FIFO_SIZE     : 3;
  MAX_PAYLOAD   : 2;
  BATCHES       : 2;
  SEND_DEPTH    : 1;
  CHANNEL_DEPTH : 3;
  RESETS        : 2;
  RESET_TOTAL   : 2;
  LOSSES        : 1;

  -- Each rule below is cleared in one negative run (see the Makefile).
  QUIET_ROUND_TRIP : true;
  HUNT_AFTER_RESET : true;
  CUT_ON_GAP       : true;
  WRITE_ABORT      : true;
  SPEND_AT_START   : true;
  CREDIT_AFTER_ACK : true;
  REBASE_ON_INIT   : true;

type
  end_t      : 0..1;
  count_t    : 0..FIFO_SIZE;
  seq_t      : 0..(BATCHES - 1);
  made_t     : 0..BATCHES;
  length_t   : 1..MAX_PAYLOAD;
  left_t     : 0..MAX_PAYLOAD;
  grant_t    : 1..FIFO_SIZE;

  link_t     : enum { QUIET, INIT_WAIT, UP };
  frame_t    : enum { HUNT, IDLE, PAYLOAD };
  word_t     : enum { HEADER, DATA, CREDIT, INIT, INIT_ACK };
  entry_kind : enum { E_HEADER, E_DATA, E_ABORT };

  message_t : record
    kind   : word_t;
    gap    : boolean;
    seq    : seq_t;
    length : length_t;
    grant  : grant_t;
  end;

  channel_t : record
    message : array [0..(CHANNEL_DEPTH - 1)] of message_t;
    count   : 0..CHANNEL_DEPTH;
    gap     : boolean;
  end;

  batch_t : record
    seq    : seq_t;
    length : length_t;
  end;

  entry_t : record
    kind   : entry_kind;
    seq    : seq_t;
    length : length_t;
  end;

  port_t : record
    link        : link_t;
    resets      : 0..RESETS;

    -- send side
    queue       : array [0..(SEND_DEPTH - 1)] of batch_t;
    queued      : 0..SEND_DEPTH;
    made        : made_t;
    credits     : count_t;
    sending     : boolean;
    send_seq    : seq_t;
    send_left   : left_t;
    ack_pending : boolean;

    -- receive side, pclk
    frame       : frame_t;
    frame_seq   : seq_t;
    frame_left  : left_t;
    fifo        : array [0..(FIFO_SIZE - 1)] of entry_t;
    fifo_count  : count_t;
    granted     : count_t;

    -- decoder, xclk
    in_batch    : boolean;
    decode_seq  : seq_t;
    decode_left : left_t;

    -- order checks on the batches this port receives
    expect      : made_t;
    loss_bound  : made_t;
  end;

var
  port        : array [end_t] of port_t;
  wire        : array [end_t] of channel_t;   -- wire[e] carries the words of port e
  losses      : 0..LOSSES;
  reset_total : 0..RESET_TOTAL;

-- ============================================================================
-- Utility procedures
-- ============================================================================

function peer(e : end_t) : end_t;
begin
  return 1 - e;
end;

-- The receiver's limit minus its write pointer is held as granted, so the
-- credit due is the space that is neither filled nor granted. The read pointer
-- crossing into pclk only delays grants and is not modelled.
function credit_due(e : end_t) : count_t;
begin
  assert port[e].fifo_count + port[e].granted <= FIFO_SIZE "grant above the receive FIFO size";
  return FIFO_SIZE - port[e].fifo_count - port[e].granted;
end;

function next_to_start(e : end_t) : made_t;
begin
  if port[e].queued > 0 then
    return port[e].queue[0].seq;
  end;
  return port[e].made;
end;

function channel_has(e : end_t; k : word_t) : boolean;
begin
  for i : 0..(CHANNEL_DEPTH - 1) do
    if i < wire[e].count then
      if wire[e].message[i].kind = k then
        return true;
      end;
    end;
  end;
  return false;
end;

function words_in_flight(e : end_t) : 0..CHANNEL_DEPTH;
var n : 0..CHANNEL_DEPTH;
begin
  n := 0;
  for i : 0..(CHANNEL_DEPTH - 1) do
    if i < wire[e].count then
      if wire[e].message[i].kind = HEADER | wire[e].message[i].kind = DATA then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function grants_in_flight(e : end_t) : 0..(CHANNEL_DEPTH * FIFO_SIZE);
var n : 0..(CHANNEL_DEPTH * FIFO_SIZE);
begin
  n := 0;
  for i : 0..(CHANNEL_DEPTH - 1) do
    if i < wire[e].count then
      if wire[e].message[i].kind = CREDIT then
        n := n + wire[e].message[i].grant;
      end;
    end;
  end;
  return n;
end;

function settled() : boolean;
begin
  return port[0].link = UP & port[1].link = UP
       & !port[0].ack_pending & !port[1].ack_pending
       & !channel_has(0, INIT) & !channel_has(0, INIT_ACK)
       & !channel_has(1, INIT) & !channel_has(1, INIT_ACK);
end;

-- ============================================================================
-- Wire
-- ============================================================================

procedure send(e : end_t; k : word_t; s : seq_t; l : length_t; g : grant_t);
var m : message_t;
begin
  assert wire[e].count < CHANNEL_DEPTH "wire overrun";
  undefine m;
  m.kind := k;
  m.gap := wire[e].gap;
  switch k
    case HEADER:
      m.seq := s;
      m.length := l;
    case DATA:
      m.seq := s;
    case CREDIT:
      m.grant := g;
  else
  end;
  wire[e].message[wire[e].count] := m;
  wire[e].count := wire[e].count + 1;
  wire[e].gap := false;
end;

procedure pop_wire(e : end_t);
begin
  for i : 0..(CHANNEL_DEPTH - 2) do
    if i + 1 < wire[e].count then
      wire[e].message[i] := wire[e].message[i + 1];
    end;
  end;
  wire[e].count := wire[e].count - 1;
  undefine wire[e].message[wire[e].count];
end;

-- ============================================================================
-- Receive side
-- ============================================================================

procedure write_fifo(e : end_t; k : entry_kind; s : seq_t; l : length_t);
var n : entry_t;
begin
  assert port[e].fifo_count < FIFO_SIZE "receive FIFO overflow";
  assert port[e].granted > 0 "word written beyond the grant";
  undefine n;
  n.kind := k;
  if k != E_ABORT then
    n.seq := s;
  end;
  if k = E_HEADER then
    n.length := l;
  end;
  port[e].fifo[port[e].fifo_count] := n;
  port[e].fifo_count := port[e].fifo_count + 1;
  port[e].granted := port[e].granted - 1;
end;

procedure end_frame(e : end_t);
begin
  port[e].frame := IDLE;
  undefine port[e].frame_seq;
  port[e].frame_left := 0;
end;

-- A valid-low cycle cuts a batch in progress.
procedure take_gap(e : end_t);
begin
  switch port[e].frame
    case HUNT:
      port[e].frame := IDLE;
    case PAYLOAD:
      if CUT_ON_GAP then
        if port[e].link = UP & WRITE_ABORT then
          write_fifo(e, E_ABORT, 0, 1);
        end;
        end_frame(e);
      end;
  else
  end;
end;

procedure take_init(e : end_t);
var p : end_t;
begin
  p := peer(e);
  switch port[e].link
    case INIT_WAIT:
      port[e].link := UP;
      port[e].ack_pending := true;
    case UP:
      port[e].ack_pending := true;
      port[e].credits := 0;
      if REBASE_ON_INIT then
        port[e].granted := 0;
      end;
  else
  end;
  -- batches started before the peer's INIT was heard may be lost
  if port[e].link = UP & port[p].loss_bound < next_to_start(e) then
    port[p].loss_bound := next_to_start(e);
  end;
end;

procedure take_word(e : end_t; m : message_t);
begin
  switch port[e].frame
    case HUNT:
    case IDLE:
      switch m.kind
        case DATA:
          error "batch word taken as a header or control word";
        case HEADER:
          if port[e].link = UP then
            write_fifo(e, E_HEADER, m.seq, m.length);
          end;
          port[e].frame := PAYLOAD;
          port[e].frame_seq := m.seq;
          port[e].frame_left := m.length;
        case CREDIT:
          if port[e].link = UP then
            assert port[e].credits + m.grant <= FIFO_SIZE "credits above the receive FIFO size";
            port[e].credits := port[e].credits + m.grant;
          end;
        case INIT:
          take_init(e);
        case INIT_ACK:
          if port[e].link = INIT_WAIT then
            port[e].link := UP;
          end;
      end;
    case PAYLOAD:
      if m.kind != DATA then
        error "header or control word taken as a batch word";
      end;
      assert m.seq = port[e].frame_seq "batch word of another batch";
      if port[e].link = UP then
        write_fifo(e, E_DATA, m.seq, 1);
      end;
      port[e].frame_left := port[e].frame_left - 1;
      if port[e].frame_left = 0 then
        end_frame(e);
      end;
  end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

procedure reset_port(e : end_t);
var p : end_t;
begin
  p := peer(e);

  -- losses allowed by the reset
  if port[p].loss_bound < port[e].made then
    port[p].loss_bound := port[e].made;
  end;
  if port[e].loss_bound < next_to_start(p) then
    port[e].loss_bound := next_to_start(p);
  end;

  port[e].link := QUIET;
  port[e].credits := 0;
  undefine port[e].queue;
  port[e].queued := 0;
  port[e].sending := false;
  undefine port[e].send_seq;
  port[e].send_left := 0;
  port[e].ack_pending := false;
  wire[e].gap := true;

  if HUNT_AFTER_RESET then
    port[e].frame := HUNT;
  else
    port[e].frame := IDLE;
  end;
  undefine port[e].frame_seq;
  port[e].frame_left := 0;
  undefine port[e].fifo;
  port[e].fifo_count := 0;
  port[e].granted := 0;
  port[e].in_batch := false;
  undefine port[e].decode_seq;
  port[e].decode_left := 0;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "both ends leave reset"
  undefine port;
  undefine wire;
  for e : end_t do
    port[e].made := 0;
    port[e].queued := 0;
    port[e].expect := 0;
    port[e].loss_bound := 0;
    port[e].resets := 0;
    wire[e].count := 0;
    wire[e].gap := false;
  end;
  for e : end_t do
    reset_port(e);
  end;
  losses := 0;
  reset_total := 0;
end;

-- ============================================================================
-- Rules
-- ============================================================================

ruleset e : end_t do

  -- encoder
  ruleset l : length_t do
    rule "encoder queues a batch"
      port[e].made < BATCHES & port[e].queued < SEND_DEPTH
      & (SPEND_AT_START | (port[e].link = UP & port[e].credits >= l + 1))
    ==>
    begin
      port[e].queue[port[e].queued].seq := port[e].made;
      port[e].queue[port[e].queued].length := l;
      port[e].queued := port[e].queued + 1;
      port[e].made := port[e].made + 1;
      if !SPEND_AT_START then
        port[e].credits := port[e].credits - (l + 1);
      end;
    end;
  end;

  -- send side, pclk
  rule "start a batch"
    port[e].link = UP & !port[e].sending & port[e].queued > 0
    & wire[e].count < CHANNEL_DEPTH
    & (!SPEND_AT_START | port[e].credits >= port[e].queue[0].length + 1)
  ==>
  var b : batch_t;
  begin
    b := port[e].queue[0];
    if SPEND_AT_START then
      port[e].credits := port[e].credits - (b.length + 1);
    end;
    send(e, HEADER, b.seq, b.length, 1);
    port[e].sending := true;
    port[e].send_seq := b.seq;
    port[e].send_left := b.length;
    for i : 0..(SEND_DEPTH - 1) do
      if i + 1 < port[e].queued then
        port[e].queue[i] := port[e].queue[i + 1];
      end;
    end;
    port[e].queued := port[e].queued - 1;
    undefine port[e].queue[port[e].queued];
  end;

  rule "send a batch word"
    port[e].sending & wire[e].count < CHANNEL_DEPTH
  ==>
  begin
    send(e, DATA, port[e].send_seq, 1, 1);
    port[e].send_left := port[e].send_left - 1;
    if port[e].send_left = 0 then
      port[e].sending := false;
      undefine port[e].send_seq;
    end;
  end;

  -- The repeat period far exceeds the round trip, so INIT is sent again only
  -- once the last one and any answer to it have left the wire.
  rule "send INIT"
    port[e].link = INIT_WAIT & !port[e].sending & wire[e].count < CHANNEL_DEPTH
    & !channel_has(e, INIT) & !channel_has(peer(e), INIT_ACK)
    & !port[peer(e)].ack_pending
  ==>
  begin
    wire[e].gap := true;
    send(e, INIT, 0, 1, 1);
  end;

  rule "send INIT_ACK"
    port[e].ack_pending & !port[e].sending & wire[e].count < CHANNEL_DEPTH
  ==>
  begin
    wire[e].gap := true;
    send(e, INIT_ACK, 0, 1, 1);
    port[e].ack_pending := false;
  end;

  rule "send CREDIT"
    port[e].link = UP & !port[e].sending & wire[e].count < CHANNEL_DEPTH
    & credit_due(e) > 0 & (!CREDIT_AFTER_ACK | !port[e].ack_pending)
  ==>
  var d : grant_t;
  begin
    d := credit_due(e);
    send(e, CREDIT, 0, 1, d);
    port[e].granted := port[e].granted + d;
  end;

  -- QUIET is longer than the worst round trip: it ends only once nothing sent
  -- before the reset, and no answer to it, is left anywhere.
  rule "end of QUIET"
    port[e].link = QUIET & wire[peer(e)].count = 0
    & (!QUIET_ROUND_TRIP | (wire[e].count = 0 & !port[peer(e)].ack_pending))
  ==>
  begin
    port[e].link := INIT_WAIT;
  end;

  -- receive side, pclk
  rule "receive a word"
    wire[peer(e)].count > 0
  ==>
  var m : message_t;
  begin
    m := wire[peer(e)].message[0];
    pop_wire(peer(e));
    if m.gap then
      take_gap(e);
    end;
    take_word(e, m);
  end;

  rule "receive a valid-low cycle"
    wire[peer(e)].count = 0 & wire[peer(e)].gap
  ==>
  begin
    wire[peer(e)].gap := false;
    take_gap(e);
  end;

  rule "lose INIT or INIT_ACK"
    losses < LOSSES & wire[peer(e)].count > 0
    & (wire[peer(e)].message[0].kind = INIT | wire[peer(e)].message[0].kind = INIT_ACK)
  ==>
  var g : boolean;
  begin
    g := wire[peer(e)].message[0].gap;
    pop_wire(peer(e));
    if g then
      take_gap(e);
    end;
    losses := losses + 1;
  end;

  -- decoder, xclk
  rule "decoder takes an entry"
    port[e].fifo_count > 0
  ==>
  var n : entry_t;
  begin
    n := port[e].fifo[0];
    for i : 0..(FIFO_SIZE - 2) do
      if i + 1 < port[e].fifo_count then
        port[e].fifo[i] := port[e].fifo[i + 1];
      end;
    end;
    port[e].fifo_count := port[e].fifo_count - 1;
    undefine port[e].fifo[port[e].fifo_count];

    switch n.kind
      case E_HEADER:
        assert !port[e].in_batch "header inside a batch";
        port[e].in_batch := true;
        port[e].decode_seq := n.seq;
        port[e].decode_left := n.length;
      case E_DATA:
        assert port[e].in_batch "batch word without a header";
        assert n.seq = port[e].decode_seq "batch word of another batch";
        port[e].decode_left := port[e].decode_left - 1;
        if port[e].decode_left = 0 then
          assert n.seq >= port[e].expect "batch repeated or out of order";
          assert n.seq = port[e].expect | n.seq <= port[e].loss_bound "batch lost";
          port[e].expect := n.seq + 1;
          port[e].in_batch := false;
          undefine port[e].decode_seq;
        end;
      case E_ABORT:
        assert port[e].in_batch "ABORT outside a batch";
        port[e].in_batch := false;
        undefine port[e].decode_seq;
        port[e].decode_left := 0;
    end;
  end;

  -- resets
  rule "reset one end"
    port[e].resets < RESETS & reset_total < RESET_TOTAL
  ==>
  begin
    port[e].resets := port[e].resets + 1;
    reset_total := reset_total + 1;
    reset_port(e);
  end;

end;

rule "reset both ends together"
  port[0].resets < RESETS & port[1].resets < RESETS & reset_total + 2 <= RESET_TOTAL
==>
begin
  for e : end_t do
    port[e].resets := port[e].resets + 1;
    reset_port(e);
  end;
  reset_total := reset_total + 2;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- Credits held, charged to the batch on the wire, granted on the wire, words
-- on the wire and words in the FIFO, per direction. Exact once both ends are
-- up and no INIT or INIT_ACK is pending or on the wire.
invariant "credit ownership"
  settled() ->
  forall e : end_t do
    port[e].credits + port[e].send_left + grants_in_flight(peer(e))
    + words_in_flight(e) + port[peer(e)].fifo_count <= FIFO_SIZE
  end;

invariant "every batch delivered or lost to a reset"
  settled() ->
  forall e : end_t do
    (port[e].queued = 0 & !port[e].sending & words_in_flight(e) = 0
     & port[peer(e)].fifo_count = 0 & !port[peer(e)].in_batch)
    -> (port[peer(e)].expect = port[e].made | port[e].made <= port[peer(e)].loss_bound)
  end;

liveness "link comes up and every batch is delivered"
  forall e : end_t do
    port[e].link = UP & port[e].made = BATCHES & port[e].queued = 0
    & !port[e].sending & words_in_flight(e) = 0
    & port[peer(e)].fifo_count = 0 & !port[peer(e)].in_batch
  end;
