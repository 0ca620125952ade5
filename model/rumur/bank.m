-- ============================================================================
-- bank.m : one row bank cycle by cycle, queue to drain
-- ============================================================================

const
  PRODUCTS     : 4;
  QUEUE_DEPTH  : 3;
  LANES        : 4;
  ROWS         : 3;
  WORDS        : 2;
  SATURATED    : 5;

type
  product_t  : 0..PRODUCTS - 1;
  count_t    : 0..PRODUCTS;
  sum_t      : 0..PRODUCTS;  -- last product added, PRODUCTS for +0
  row_t      : 0..ROWS - 1;
  lane_t     : 0..LANES - 1;
  queue_t    : 0..QUEUE_DEPTH;
  word_t     : 0..WORDS - 1;
  half_t     : 0..1;
  age_t      : 0..SATURATED;
  distance_t : 1..SATURATED + 1;
  phase_t    : enum { clearing, accumulating, draining };

  slot_t : record
    valid   : boolean;
    product : product_t;
  end;

  issue_slot_t : record
    valid    : boolean;
    product  : product_t;
    distance : distance_t;
  end;

  word_value_t : array [half_t] of sum_t;

var
  phase       : phase_t;
  pointer     : 0..WORDS;
  finished    : boolean;

  -- products of the row block and their rows
  generated   : count_t;
  row_of      : array [product_t] of row_t;

  -- lanes: this bank's products in M2 and M3, lane order
  m2          : array [lane_t] of slot_t;
  m3          : array [lane_t] of slot_t;
  advance     : boolean;

  -- conflict queue, oldest first
  queue       : array [0..QUEUE_DEPTH - 1] of product_t;
  count       : queue_t;
  age         : array [row_t] of age_t;

  -- issue to write
  issued      : issue_slot_t;
  operand     : slot_t;
  a1          : slot_t;
  a2          : slot_t;
  a3          : slot_t;
  write_stage : slot_t;

  -- sum memory, 1R1W, old data on a read during a write
  memory      : array [word_t] of word_value_t;
  read_data   : word_value_t;
  drain_read  : boolean;

-- ----------------------------------------------------------------------------
-- Row tables
-- ----------------------------------------------------------------------------

function word_of(row : row_t) : word_t;
begin
  return row / 2;
end;

function half_of(row : row_t) : half_t;
begin
  return row % 2;
end;

-- sum before a product: its row's previous product, or +0
function previous(product : product_t) : sum_t;
var
  result : sum_t;
begin
  result := PRODUCTS;
  for other : product_t do
    if other < product & row_of[other] = row_of[product] then
      result := other;
    end;
  end;
  return result;
end;

-- final sum of a row
function last_of(row : row_t) : sum_t;
var
  result : sum_t;
begin
  result := PRODUCTS;
  for product : product_t do
    if product < generated & row_of[product] = row then
      result := product;
    end;
  end;
  return result;
end;

procedure clear_slot(var slot : slot_t);
begin
  slot.valid := false;
  undefine slot.product;
end;

procedure start_row_block();
begin
  generated := 0;
  undefine row_of;
  for lane : lane_t do
    clear_slot(m2[lane]);
    clear_slot(m3[lane]);
  end;
  advance := true;
  undefine queue;
  count := 0;
  for row : row_t do
    age[row] := SATURATED;
  end;
  issued.valid := false;
  undefine issued.product;
  undefine issued.distance;
  clear_slot(operand);
  clear_slot(a1);
  clear_slot(a2);
  clear_slot(a3);
  clear_slot(write_stage);
  drain_read := false;
  pointer := 0;
end;

function lanes_empty() : boolean;
begin
  for lane : lane_t do
    if m2[lane].valid | m3[lane].valid then
      return false;
    end;
  end;
  return true;
end;

function bank_idle() : boolean;
begin
  return count = 0 & !issued.valid & !operand.valid & !a1.valid & !a2.valid & !a3.valid;
end;

startstate
begin
  phase := clearing;
  finished := false;
  start_row_block();
  undefine memory;
  undefine read_data;
end;

-- ----------------------------------------------------------------------------
-- Bank clear after reset
-- ----------------------------------------------------------------------------

rule "clear edge"
  phase = clearing
==>
begin
  finished := false;
  memory[pointer][0] := PRODUCTS;
  memory[pointer][1] := PRODUCTS;
  pointer := pointer + 1;
  if pointer = WORDS then
    pointer := 0;
    phase := accumulating;
  end;
end;

-- ----------------------------------------------------------------------------
-- Accumulating edge
-- ----------------------------------------------------------------------------

-- new_count products enter M2 on an advancing edge, with rows r0 to r3;
-- others_ready is the other banks' part of the advance
ruleset new_count : 0..LANES; r0 : row_t; r1 : row_t; r2 : row_t; r3 : row_t;
        others_ready : boolean do
rule "accumulate edge"
  phase = accumulating
  & generated + new_count <= PRODUCTS
  & (advance | new_count = 0)
  & (new_count > 0 | r0 = 0) & (new_count > 1 | r1 = 0)
  & (new_count > 2 | r2 = 0) & (new_count > 3 | r3 = 0)
==>
var
  issue_now   : boolean;
  issue_index : 0..QUEUE_DEPTH - 1;
  issue_row   : row_t;
  blocked     : boolean;
  room        : 0..QUEUE_DEPTH;
  taken       : 0..LANES;
  took        : array [lane_t] of boolean;
  pending     : 0..LANES;
  value       : sum_t;
  old_a3      : slot_t;
  old_write   : slot_t;
  before      : array [word_t] of word_value_t;
  next_queue  : array [0..QUEUE_DEPTH - 1] of product_t;
  next_count  : queue_t;
  rows        : array [lane_t] of row_t;
begin
  before := memory;

  -- issue: oldest product with no older one of its row and distance 4 or more
  issue_now := false;
  for i : 0..QUEUE_DEPTH - 1 do
    if !issue_now & i < count then
      blocked := false;
      for j : 0..QUEUE_DEPTH - 1 do
        if j < i then
          if row_of[queue[j]] = row_of[queue[i]] then
            blocked := true;
          end;
        end;
      end;
      if !blocked & age[row_of[queue[i]]] >= 3 then
        issue_now := true;
        issue_index := i;
        issue_row := row_of[queue[i]];
      end;
    end;
  end;

  -- crossbar: the queue takes M3 products in lane order while it has room
  room := QUEUE_DEPTH - count;
  if issue_now then
    room := room + 1;
  end;
  taken := 0;
  for lane : lane_t do
    took[lane] := false;
    if m3[lane].valid & taken < room then
      took[lane] := true;
      taken := taken + 1;
    end;
  end;
  for lane : lane_t do
    if advance & m3[lane].valid & !took[lane] then
      error "lanes advanced over an untaken product";
    end;
  end;

  -- queue after the edge
  next_count := 0;
  undefine next_queue;
  for i : 0..QUEUE_DEPTH - 1 do
    if i < count & !(issue_now & i = issue_index) then
      next_queue[next_count] := queue[i];
      next_count := next_count + 1;
    end;
  end;
  for lane : lane_t do
    if took[lane] then
      if next_count >= QUEUE_DEPTH then
        error "queue overflow";
      end;
      next_queue[next_count] := m3[lane].product;
      next_count := next_count + 1;
    end;
  end;

  -- products in M3 at the next edge, for the advance register
  pending := 0;
  for lane : lane_t do
    if advance then
      if m2[lane].valid then
        pending := pending + 1;
      end;
    elsif m3[lane].valid & !took[lane] then
      pending := pending + 1;
    end;
  end;

  -- write stage, masked by half
  old_a3 := a3;
  old_write := write_stage;
  if a3.valid then
    memory[word_of(row_of[a3.product])][half_of(row_of[a3.product])] := a3.product;
    write_stage := a3;
  end;

  -- operand by issue distance
  if issued.valid then
    if issued.distance = 4 then
      if !old_a3.valid then
        error "forwarding from an empty A3";
      end;
      value := old_a3.product;
    elsif issued.distance = 5 then
      if !old_write.valid then
        error "forwarding from an empty write stage";
      end;
      value := old_write.product;
    else
      value := read_data[half_of(row_of[issued.product])];
    end;
    if value != previous(issued.product) then
      error "operand is not the row's previous sum";
    end;
  end;

  -- adder stages
  a3 := a2;
  a2 := a1;
  a1 := operand;
  if issued.valid then
    operand.valid := true;
    operand.product := issued.product;
  else
    clear_slot(operand);
  end;

  -- issue register; the read sees the old word during a write
  if issue_now then
    issued.valid := true;
    issued.product := queue[issue_index];
    issued.distance := age[issue_row] + 1;
    read_data := before[word_of(issue_row)];
  else
    issued.valid := false;
    undefine issued.product;
    undefine issued.distance;
  end;
  for row : row_t do
    if issue_now & row = issue_row then
      age[row] := 0;
    elsif age[row] < SATURATED then
      age[row] := age[row] + 1;
    end;
  end;
  queue := next_queue;
  count := next_count;

  -- lanes
  if advance then
    m3 := m2;
    rows[0] := r0;
    rows[1] := r1;
    rows[2] := r2;
    rows[3] := r3;
    for lane : lane_t do
      if lane < new_count then
        row_of[generated] := rows[lane];
        m2[lane].valid := true;
        m2[lane].product := generated;
        generated := generated + 1;
      else
        clear_slot(m2[lane]);
      end;
    end;
  else
    for lane : lane_t do
      if took[lane] then
        clear_slot(m3[lane]);
      end;
    end;
  end;
  advance := others_ready & pending + next_count <= QUEUE_DEPTH;

  -- row block complete and bank idle: drain from the next edge
  finished := false;
  if generated = PRODUCTS & lanes_empty() & bank_idle() then
    phase := draining;
    pointer := 0;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Drain: read each word, check it, write zero behind
-- ----------------------------------------------------------------------------

rule "drain edge"
  phase = draining
==>
var
  word     : word_value_t;
  expected : sum_t;
begin
  if pointer < WORDS then
    word := memory[pointer];
  end;

  -- check the word read at the previous edge and clear it
  if drain_read then
    for half : half_t do
      if 2 * (pointer - 1) + half < ROWS then
        expected := last_of(2 * (pointer - 1) + half);
      else
        expected := PRODUCTS;
      end;
      if read_data[half] != expected then
        error "drained sum differs from the in-order sum";
      end;
      memory[pointer - 1][half] := PRODUCTS;
    end;
  end;

  if pointer < WORDS then
    read_data := word;
    drain_read := true;
    pointer := pointer + 1;
  else
    start_row_block();
    phase := accumulating;
    finished := true;
  end;
end;

liveness "row blocks keep draining" finished;

cover "forward from A3" issued.valid & issued.distance = 4;
cover "forward from the write stage" issued.valid & issued.distance = 5;
cover "both halves of a word in flight" issued.valid & operand.valid
  & row_of[issued.product] != row_of[operand.product]
  & word_of(row_of[issued.product]) = word_of(row_of[operand.product]);
cover "queue full" count = QUEUE_DEPTH;
cover "partial acceptance" !advance & m3[LANES - 1].valid & count = QUEUE_DEPTH;
