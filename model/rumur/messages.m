-- ============================================================================
-- messages.m : beats, window loads, end of block and drain
-- ============================================================================

const
  COLUMN_BLOCKS : 3;
  BLOCK_BEATS   : 2;
  X_BEATS       : 3;
  DRAIN_BEATS   : 3;
  CLEAR_EDGES   : 2;
  IN_FLIGHT     : 3;
  WINDOW_IDS    : 4;

type
  window_t : 0..WINDOW_IDS - 1;
  buffer_t : 0..1;
  drain_t  : 0..DRAIN_BEATS - 1;
  mode_t   : enum { clearing, accumulating, draining };
  state_t  : enum { free, loading, full, in_use };

  beat_t : record
    present : boolean;
    block   : window_t;
    last    : boolean;
    buffer  : buffer_t;
  end;

var
  -- fabric side
  send_block    : window_t;
  send_beat     : 0..BLOCK_BEATS - 1;
  send_length   : 1..BLOCK_BEATS;
  send_count    : 0..COLUMN_BLOCKS - 1;
  send_window   : window_t;
  rows_sent     : 0..3;
  expect_drain  : drain_t;
  finished      : boolean;

  -- registered ready outputs
  nz_ready      : boolean;
  x_ready       : boolean;

  -- entry, skid and lanes
  entry         : beat_t;
  skid          : beat_t;
  read_stage    : beat_t;
  operand_stage : beat_t;
  flight        : 0..IN_FLIGHT;
  select        : buffer_t;
  blocks_done   : 0..COLUMN_BLOCKS - 1;
  hold          : boolean;

  -- window buffers
  buffer_state  : array [buffer_t] of state_t;
  buffer_window : array [buffer_t] of window_t;
  load_buffer   : buffer_t;
  load_beats    : 0..X_BEATS - 1;

  -- clear, drain and output buffer
  mode          : mode_t;
  clear_edges   : 0..CLEAR_EDGES - 1;
  drain_index   : drain_t;
  output_count  : 0..2;
  output        : array [0..1] of drain_t;

procedure empty_beat(var beat : beat_t);
begin
  beat.present := false;
  undefine beat.block;
  undefine beat.last;
  undefine beat.buffer;
end;

startstate
begin
  send_block := 0;
  send_beat := 0;
  undefine send_length;
  send_count := 0;
  send_window := 0;
  rows_sent := 0;
  expect_drain := 0;
  finished := false;

  nz_ready := false;
  x_ready := true;
  empty_beat(entry);
  empty_beat(skid);
  empty_beat(read_stage);
  empty_beat(operand_stage);
  flight := 0;
  select := 0;
  blocks_done := 0;
  hold := false;
  for buffer : buffer_t do
    buffer_state[buffer] := free;
    undefine buffer_window[buffer];
  end;
  load_buffer := 0;
  load_beats := 0;
  mode := clearing;
  clear_edges := 0;
  undefine drain_index;
  output_count := 0;
  undefine output;
end;

-- ----------------------------------------------------------------------------
-- One core clock edge
-- ----------------------------------------------------------------------------

-- length is the beat count of a column block the fabric starts; lanes_go and
-- bank_done stand for the banks' stalls and for products leaving the banks
ruleset nz_valid : boolean; x_valid : boolean; y_ready : boolean;
        lanes_go : boolean; bank_done : boolean; length : 1..BLOCK_BEATS do
rule "edge"
  (send_beat = 0 | length = 1)
  & (flight < IN_FLIGHT | bank_done | !lanes_go)
==>
var
  nz_take  : boolean;
  x_take   : boolean;
  y_take   : boolean;
  drain_go : boolean;
  push     : boolean;
  moved    : boolean;
  beat     : beat_t;
begin
  finished := false;
  nz_take := nz_valid & nz_ready;
  x_take := x_valid & x_ready;
  y_take := y_ready & output_count > 0;
  drain_go := mode = accumulating & hold & !read_stage.present
              & !operand_stage.present & flight = 0;
  push := mode = draining & output_count < 2;

  -- drain port, two-entry output buffer
  if y_take then
    if rows_sent = 0 then
      error "drain beat before its row block was sent";
    end;
    if output[0] != expect_drain then
      error "drain beat out of order";
    end;
    if expect_drain = DRAIN_BEATS - 1 then
      expect_drain := 0;
      rows_sent := rows_sent - 1;
      finished := true;
    else
      expect_drain := expect_drain + 1;
    end;
    if output_count = 2 then
      output[0] := output[1];
    else
      undefine output[0];
    end;
    undefine output[1];
    output_count := output_count - 1;
  end;
  if push then
    if output_count = 2 then
      error "drain beat with a full output buffer";
    end;
    output[output_count] := drain_index;
    output_count := output_count + 1;
  end;

  -- banks
  if bank_done & flight > 0 then
    flight := flight - 1;
  end;

  -- lanes; the operand registers load what the read latched
  moved := false;
  if lanes_go then
    if operand_stage.present then
      flight := flight + 1;
    end;
    operand_stage := read_stage;
    empty_beat(read_stage);
    if operand_stage.present then
      if buffer_state[operand_stage.buffer] != in_use
         | buffer_window[operand_stage.buffer] != operand_stage.block then
        error "window buffer changed under a read";
      end;

      -- release for loading once the end-of-block operands are in
      if operand_stage.last then
        buffer_state[operand_stage.buffer] := free;
        undefine buffer_window[operand_stage.buffer];
      end;
    end;

    -- entry into the lanes once its window is loaded, never during a drain
    if entry.present & !hold & mode = accumulating
       & (buffer_state[select] = full | buffer_state[select] = in_use) then
      if buffer_window[select] != entry.block then
        error "beat reads another column block's window";
      end;
      buffer_state[select] := in_use;
      read_stage := entry;
      read_stage.buffer := select;
      moved := true;
      if entry.last then
        select := 1 - select;
        if blocks_done = COLUMN_BLOCKS - 1 then
          blocks_done := 0;
          hold := true;
        else
          blocks_done := blocks_done + 1;
        end;
      end;
    end;
  end;

  -- entry and skid registers
  if moved | !entry.present then
    entry := skid;
    empty_beat(skid);
  end;
  if nz_take then
    beat.present := true;
    beat.block := send_block;
    if send_beat = 0 then
      beat.last := length = 1;
    else
      beat.last := send_beat = send_length - 1;
    end;
    undefine beat.buffer;
    if !entry.present then
      entry := beat;
    elsif !skid.present then
      skid := beat;
    else
      error "nonzero beat with no register to take it";
    end;

    -- fabric's next beat
    if beat.last then
      send_beat := 0;
      undefine send_length;
      send_block := (send_block + 1) % WINDOW_IDS;
      if send_count = COLUMN_BLOCKS - 1 then
        send_count := 0;
        rows_sent := rows_sent + 1;
      else
        send_count := send_count + 1;
      end;
    else
      if send_beat = 0 then
        send_length := length;
      end;
      send_beat := send_beat + 1;
    end;
  end;

  -- x window loader
  if x_take then
    if buffer_state[load_buffer] != free & buffer_state[load_buffer] != loading then
      error "x beat with no free buffer";
    end;
    if buffer_state[load_buffer] = free then
      buffer_state[load_buffer] := loading;
      buffer_window[load_buffer] := send_window;
    end;
    if load_beats = X_BEATS - 1 then
      buffer_state[load_buffer] := full;
      load_buffer := 1 - load_buffer;
      load_beats := 0;
      send_window := (send_window + 1) % WINDOW_IDS;
    else
      load_beats := load_beats + 1;
    end;
  end;

  -- bank clear, then drain of each finished row block
  if mode = clearing then
    if clear_edges = CLEAR_EDGES - 1 then
      mode := accumulating;
      undefine clear_edges;
    else
      clear_edges := clear_edges + 1;
    end;
  elsif drain_go then
    mode := draining;
    drain_index := 0;
  elsif push then
    if drain_index = DRAIN_BEATS - 1 then
      mode := accumulating;
      undefine drain_index;
      hold := false;
    else
      drain_index := drain_index + 1;
    end;
  end;

  -- ready registers for the next edge
  nz_ready := !skid.present & mode != clearing;
  x_ready := buffer_state[load_buffer] = free | buffer_state[load_buffer] = loading;
end;
end;

invariant "no beat in the lanes during a drain"
  mode = draining -> (!read_stage.present & !operand_stage.present & flight = 0);

invariant "a loading buffer is never read"
  read_stage.present -> buffer_state[read_stage.buffer] = in_use;

liveness "row blocks keep draining" finished;

cover "beat held in the skid register during a drain" mode = draining & skid.present;
cover "both windows loaded" buffer_state[0] = full & buffer_state[1] = full;
cover "load into a buffer while the other is read" buffer_state[load_buffer] = loading
  & read_stage.present;
