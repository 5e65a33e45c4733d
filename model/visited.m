-- ----------------------------------------------------------------------------
-- visited.m  Visited bank pair pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and pipeline rules
-- ============================================================================

const
  ROWS          : 2;
  BITS          : 2;
  IDS           : 4;      -- every (row, bit) of the tiny bank
  QUEUE_DEPTH   : 2;
  ARRIVALS      : 6;
  REPEATS       : 2;      -- arrivals of one ID
  CLEARS        : 1;      -- CTRL.CLEAR requests after the reset walk
  DRAIN_CYCLES  : 6;
  SPINE         : true;   -- far stream: one mid-spine register each way

  -- The egress FIFO is cut to the stall level plus the margin above it, so
  -- that a small bank can fill it.
  STALL_LEVEL   : 1;
  MARGIN        : 3;
  EGRESS_DEPTH  : 4;      -- STALL_LEVEL + MARGIN

  -- Each rule below is cleared in one negative run (see the Makefile).
  MERGE_SAME_ROW : true;
  HIT_FROM_A     : true;
  HOLD_ON_CLEAR  : true;
  EGRESS_MARGIN  : true;

type
  id_t     : 0..(IDS - 1);
  row_t    : 0..(ROWS - 1);
  bit_t    : 0..(BITS - 1);
  bits_t   : array [bit_t] of boolean;
  phase_t  : enum { OPEN, SECOND, WRITE, LAST };
  clear_t  : enum { CLEAR_IDLE, CLEAR_DRAIN, CLEAR_WALK };

var
  -- arbiter: bank queue, pair schedule, transport register
  queue          : array [0..(QUEUE_DEPTH - 1)] of id_t;
  queued         : 0..QUEUE_DEPTH;
  phase          : phase_t;
  hold_seen      : boolean;
  xfer_valid     : boolean;
  xfer_id        : id_t;
  xfer_new       : boolean;

  -- bank: read stage, read register, macro
  op1_valid      : boolean;
  op1_is_b       : boolean;
  op1_id         : id_t;
  op1_new        : boolean;
  op2_valid      : boolean;
  op2_id         : id_t;
  op2_new        : boolean;
  op2_merge_seen : boolean;
  read_q         : bits_t;
  mask_q         : bits_t;
  sram           : array [row_t] of bits_t;
  rd_out         : bits_t;
  new_valid      : boolean;
  hold           : boolean;
  clear_state    : clear_t;
  clear_count    : 0..DRAIN_CYCLES;

  -- return path
  return_stage   : boolean;
  entry_valid    : boolean;
  occupancy      : 0..EGRESS_DEPTH;
  stall          : boolean;
  stall_stage    : boolean;

  -- reference
  bitmap         : array [id_t] of boolean;
  returned       : array [id_t] of 0..1;
  arrivals       : array [id_t] of 0..REPEATS;
  total          : 0..ARRIVALS;
  clears         : 0..CLEARS;

-- ============================================================================
-- Utility procedures
-- ============================================================================

function row_of(i : id_t) : row_t;
begin
  return i / BITS;
end;

function bit_of(i : id_t) : bit_t;
begin
  return i % BITS;
end;

function zero_bits() : bits_t;
var m : bits_t;
begin
  for b : bit_t do
    m[b] := false;
  end;
  return m;
end;

function stall_level() : 0..EGRESS_DEPTH;
begin
  if EGRESS_MARGIN then
    return STALL_LEVEL;
  end;
  return EGRESS_DEPTH - 1;
end;

function pipeline_empty() : boolean;
begin
  return !xfer_valid & !op1_valid & !op2_valid;
end;

-- ============================================================================
-- One xclk edge
-- ============================================================================

procedure edge(arrive : boolean; arriving : id_t; drain : boolean; clear_start : boolean);
var
  send         : boolean;
  in_valid     : boolean;
  walking      : boolean;
  zero_data    : boolean;
  clear_next   : clear_t;
  same_row     : boolean;
  bit_seen     : boolean;
  stall_in     : boolean;
  next_read_q  : bits_t;
  next_mask_q  : bits_t;
  next_merge   : boolean;
  macro_out    : bits_t;
  head         : id_t;
begin
  -- arbiter schedule and bank inputs
  send := queued > 0 & !hold_seen & (phase = OPEN | phase = SECOND);
  in_valid := xfer_valid;
  walking := clear_state = CLEAR_WALK;
  zero_data := walking | (clear_state = CLEAR_DRAIN & clear_count = 0);

  clear_next := clear_state;
  switch clear_state
    case CLEAR_IDLE:
      if clear_start then
        clear_next := CLEAR_DRAIN;
      end;
    case CLEAR_DRAIN:
      if clear_count = 0 then
        clear_next := CLEAR_WALK;
      end;
    case CLEAR_WALK:
      if clear_count = ROWS - 1 then
        clear_next := CLEAR_IDLE;
      end;
  end;

  same_row := op1_is_b & op2_valid & row_of(op1_id) = row_of(op2_id);
  if SPINE then
    stall_in := stall_stage;
  else
    stall_in := stall;
  end;

  -- macro port, whose output the read register takes before this edge's read
  macro_out := rd_out;
  assert !(in_valid & (op2_valid | walking)) "read and write on one edge";
  assert !(walking & (op1_valid | op2_valid)) "pair in flight during the clear walk";
  if walking then
    for b : bit_t do
      assert !(read_q[b] | mask_q[b]) "clear walk writes a set bit";
    end;
    sram[clear_count] := zero_bits();
  elsif op2_valid then
    for b : bit_t do
      sram[row_of(op2_id)][b] := read_q[b] | mask_q[b];
    end;
  elsif in_valid then
    rd_out := sram[row_of(xfer_id)];
  end;

  -- bit test and return
  if op2_valid then
    bit_seen := read_q[bit_of(op2_id)] | op2_merge_seen;
    assert bit_seen = !op2_new "hit flag differs from the bitmap";
    if !bit_seen then
      assert returned[op2_id] = 0 "ID returned twice";
      returned[op2_id] := 1;
    end;
  else
    bit_seen := true;
  end;

  -- read register and same-row merge
  next_merge := false;
  if zero_data then
    next_read_q := zero_bits();
    next_mask_q := zero_bits();
  elsif op1_valid then
    next_read_q := macro_out;
    for b : bit_t do
      next_mask_q[b] := (b = bit_of(op1_id)) | (same_row & MERGE_SAME_ROW & mask_q[b]);
    end;
    next_merge := HIT_FROM_A & same_row & bit_of(op1_id) = bit_of(op2_id);
  else
    undefine next_read_q;
    undefine next_mask_q;
  end;

  -- return path registers and the egress FIFO
  if entry_valid then
    assert occupancy < EGRESS_DEPTH "return written into a full egress FIFO";
  end;
  stall_stage := stall;
  stall := occupancy >= stall_level();
  if entry_valid then
    occupancy := occupancy + 1;
  end;
  if drain & occupancy > 0 then
    occupancy := occupancy - 1;
  end;
  if SPINE then
    entry_valid := return_stage;
    return_stage := new_valid;
  else
    entry_valid := new_valid;
  end;
  new_valid := op2_valid & !bit_seen;

  -- pipeline registers
  op2_valid := op1_valid;
  if op1_valid then
    op2_id := op1_id;
    op2_new := op1_new;
  else
    undefine op2_id;
    undefine op2_new;
  end;
  op2_merge_seen := next_merge;
  read_q := next_read_q;
  mask_q := next_mask_q;

  op1_is_b := in_valid & op1_valid & !op1_is_b;
  op1_valid := in_valid;
  if in_valid then
    op1_id := xfer_id;
    op1_new := xfer_new;
  else
    undefine op1_id;
    undefine op1_new;
  end;
  if !op1_valid & !op2_valid & !walking then
    undefine rd_out;
  end;

  -- clear control and hold
  switch clear_state
    case CLEAR_IDLE:
      clear_count := DRAIN_CYCLES;
    case CLEAR_DRAIN:
      if clear_count > 0 then
        clear_count := clear_count - 1;
      end;
    case CLEAR_WALK:
      if clear_count < ROWS - 1 then
        clear_count := clear_count + 1;
      else
        clear_count := DRAIN_CYCLES;
      end;
  end;
  if clear_state = CLEAR_DRAIN & clear_next = CLEAR_WALK then
    for i : id_t do
      bitmap[i] := false;
      returned[i] := 0;
    end;
  end;
  clear_state := clear_next;
  hold := stall_in | (HOLD_ON_CLEAR & (clear_start | clear_next != CLEAR_IDLE));
  if clear_start then
    clears := clears + 1;
  end;

  -- arbiter registers
  switch phase
    case OPEN:
      if send then phase := SECOND; end;
    case SECOND:
      if send then phase := WRITE; else phase := LAST; end;
    case WRITE:
      phase := LAST;
    case LAST:
      phase := OPEN;
  end;
  hold_seen := hold;
  xfer_valid := send;
  if send then
    head := queue[0];
    xfer_id := head;
    xfer_new := !bitmap[head];
    bitmap[head] := true;
    for i : 0..(QUEUE_DEPTH - 2) do
      if i + 1 < queued then
        queue[i] := queue[i + 1];
      end;
    end;
    queued := queued - 1;
    undefine queue[queued];
  else
    undefine xfer_id;
    undefine xfer_new;
  end;
  if arrive then
    queue[queued] := arriving;
    queued := queued + 1;
    arrivals[arriving] := arrivals[arriving] + 1;
    total := total + 1;
  end;
end;

-- ============================================================================
-- Start state: any memory contents, reset walk running
-- ============================================================================

ruleset contents : 0..((1 << (ROWS * BITS)) - 1) do
  startstate "reset with any memory contents"
    for r : row_t do
      for b : bit_t do
        sram[r][b] := ((contents >> (r * BITS + b)) % 2) = 1;
      end;
    end;
    undefine rd_out;
    undefine queue;
    queued := 0;
    phase := OPEN;
    hold_seen := true;
    xfer_valid := false;
    undefine xfer_id;
    undefine xfer_new;
    op1_valid := false;
    op1_is_b := false;
    undefine op1_id;
    undefine op1_new;
    op2_valid := false;
    undefine op2_id;
    undefine op2_new;
    op2_merge_seen := false;
    read_q := zero_bits();
    mask_q := zero_bits();
    new_valid := false;
    hold := true;
    clear_state := CLEAR_WALK;
    clear_count := 0;
    return_stage := false;
    entry_valid := false;
    occupancy := 0;
    stall := true;
    stall_stage := true;
    for i : id_t do
      bitmap[i] := false;
      returned[i] := 0;
      arrivals[i] := 0;
    end;
    total := 0;
    clears := 0;
  end;
end;

-- ============================================================================
-- Rules: one edge for each choice of inputs
-- ============================================================================

ruleset drain : boolean; clear_start : boolean do

  rule "edge, no arrival"
    !clear_start | (clears < CLEARS & clear_state = CLEAR_IDLE)
  ==>
  begin
    edge(false, 0, drain, clear_start);
  end;

  -- The queue reports room from its count before this edge's pop.
  ruleset i : id_t do
    rule "edge, ID arrives"
      queued < QUEUE_DEPTH & total < ARRIVALS & arrivals[i] < REPEATS
      & (!clear_start | (clears < CLEARS & clear_state = CLEAR_IDLE))
    ==>
    begin
      edge(true, i, drain, clear_start);
    end;
  end;

end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "bitmap holds exactly the IDs processed"
  (pipeline_empty() & clear_state = CLEAR_IDLE)
  -> forall i : id_t do sram[row_of(i)][bit_of(i)] = bitmap[i] end;

invariant "every processed ID returned once"
  (pipeline_empty() & clear_state = CLEAR_IDLE)
  -> forall i : id_t do (returned[i] = 1) = bitmap[i] end;

liveness "every ID is processed"
  queued = 0 & pipeline_empty() & clear_state = CLEAR_IDLE;
