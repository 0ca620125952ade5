// ============================================================================
// bench_pkg.sv : testbench encodings, random source and references
// ============================================================================

package bench_pkg;

  import spmv_pkg::*;

  // ==========================================================================
  // Ring frames
  // ==========================================================================

  localparam logic [1:0] KIND_EMPTY    = 2'd0;
  localparam logic [1:0] KIND_WRITE    = 2'd1;
  localparam logic [1:0] KIND_READ     = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;

  localparam logic [7:0]  ADDRESS_ID         = 8'h00;
  localparam logic [7:0]  ADDRESS_COL_BLOCKS = 8'h01;
  localparam logic [7:0]  ADDRESS_STATUS     = 8'h02;
  localparam logic [31:0] ID_VALUE           = 32'h53504D56;

  localparam logic [1:0] STATE_CLEARING     = 2'd0;
  localparam logic [1:0] STATE_ACCUMULATING = 2'd1;
  localparam logic [1:0] STATE_DRAINING     = 2'd2;

  function automatic logic [47:0] make_frame(logic [1:0] kind, logic [5:0] hop,
                                             logic [7:0] address, logic [31:0] data);
    return {kind, hop, address, data};
  endfunction

  // ==========================================================================
  // Random source
  // ==========================================================================

  // A private xorshift generator gives the same stimulus in every simulator.
  class random_source;
    static logic [63:0] state = 64'h9E3779B97F4A7C15;

    static function void seed(int unsigned value);
      state = 64'h9E3779B97F4A7C15 ^ {32'h0, value} ^ ({32'h0, value} << 29);
      if (state == 0) begin
        state = 64'h1;
      end
      repeat (4) void'(next());
    endfunction

    static function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    static function int range(int low, int high);
      int unsigned span;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    static function bit percent(int value);
      return range(0, 99) < value;
    endfunction

    static function logic [255:0] wide();
      logic [255:0] word;
      for (int i = 0; i < 8; i++) begin
        word[32*i +: 32] = next();
      end
      return word;
    endfunction
  endclass

  function automatic logic [31:0] next_random();
    return random_source::next();
  endfunction

  function automatic int random_range(int low, int high);
    return random_source::range(low, high);
  endfunction

  function automatic bit random_percent(int value);
    return random_source::percent(value);
  endfunction

  function automatic logic [255:0] random_wide();
    return random_source::wide();
  endfunction

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // Each clock_gate_monitor enters its gate here, and the testbench sets the
  // scan_en level and reads the counts.
  localparam int MAX_PRINTED_GATE_ERRORS = 20;

  bit    gate_checks_on    = 1'b0;
  bit    scan_enable_level = 1'b0;
  int    gate_errors       = 0;
  string gate_names[$];
  int    gate_closed_edges[$];
  int    gate_scan_edges[$];

  function automatic int add_clock_gate(string name);
    gate_names.push_back(name);
    gate_closed_edges.push_back(0);
    gate_scan_edges.push_back(0);
    return gate_names.size() - 1;
  endfunction

  // ==========================================================================
  // Exact values
  // ==========================================================================

  // Bench values are n * 2^e with small n and e, so every partial sum is an
  // exact multiple of 2^-SCALE_BITS below 2^24 units and needs no rounding.
  localparam int  SCALE_BITS = 4;
  localparam longint EXACT_LIMIT = 64'd1 << 24;

  typedef struct {
    int numerator;
    int exponent;
  } exact_value_t;

  function automatic logic [31:0] units_to_binary32(longint units, int unit_exponent);
    longint magnitude;
    int     top;
    logic [31:0] word;
    if (units == 0) begin
      return 32'h0000_0000;
    end
    magnitude = (units < 0) ? -units : units;
    top = 0;
    for (int i = 0; i < 63; i++) begin
      if (magnitude[i]) begin
        top = i;
      end
    end
    word[31]    = (units < 0);
    word[30:23] = 8'(127 + top + unit_exponent);
    word[22:0]  = (top <= 23) ? 23'(magnitude << (23 - top)) : 23'(magnitude >> (top - 23));
    return word;
  endfunction

  function automatic logic [31:0] exact_to_binary32(exact_value_t value);
    return units_to_binary32(longint'(value.numerator), value.exponent);
  endfunction

  function automatic longint exact_to_units(exact_value_t value);
    return longint'(value.numerator) <<< (value.exponent + SCALE_BITS);
  endfunction


  function automatic longint product_units(exact_value_t a, exact_value_t b);
    return longint'(a.numerator) * longint'(b.numerator) <<< (a.exponent + b.exponent + SCALE_BITS);
  endfunction

  // ==========================================================================
  // Nonzero entries
  // ==========================================================================

  function automatic logic [63:0] make_entry(logic [31:0] value, int row, int column,
                                             bit end_of_block, bit valid);
    logic [63:0] entry;
    entry = '0;
    entry[VALUE_LSB +: 32]          = value;
    entry[ROW_LSB +: ROW_BITS]      = ROW_BITS'(row);
    entry[COLUMN_LSB +: COLUMN_BITS] = COLUMN_BITS'(column);
    entry[END_OF_BLOCK]             = end_of_block;
    entry[ENTRY_VALID]              = valid;
    return entry;
  endfunction

  // Padding carries random value, row and column fields, which must make no product.
  function automatic logic [63:0] make_padding(bit end_of_block);
    return make_entry(next_random(), random_range(0, ROWS_PER_BLOCK - 1),
                      random_range(0, WINDOW_COLUMNS - 1), end_of_block, 1'b0);
  endfunction

  // ==========================================================================
  // Issue timing
  // ==========================================================================

  // A beat taken at edge b puts its products into their queues at b + 6.
  // At each edge a bank issues its oldest product that entered before the
  // edge, has no older product of its row queued and comes at least four
  // edges after the previous issue of its row, and the sum is written five
  // edges after the issue. Returns the last write edge, or -1 when a queue
  // would overflow, since the lanes then hold and the timing no longer holds.
  typedef struct {
    longint arrival;
    int     row;
  } queued_product_t;

  function automatic longint last_write_edge(longint taken[$], logic [255:0] beats[$], int depth);
    queued_product_t queue[BANKS][$];
    queued_product_t product;
    longint          last_issue[ROWS_PER_BLOCK];
    longint          last_write;
    longint          edge_now;
    int              next_beat;
    int              arrivals[BANKS];
    int              occupied[BANKS];
    bit              pending;
    bit              older_same;
    int              row;

    foreach (last_issue[row_index]) begin
      last_issue[row_index] = -100;
    end
    last_write = -1;
    next_beat  = 0;
    if (taken.size() == 0) begin
      return -1;
    end
    edge_now = taken[0] + 6;
    pending  = 1'b1;

    while (pending) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        occupied[bank] = queue[bank].size();
        arrivals[bank] = 0;
      end

      // Issue
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int slot = 0; slot < queue[bank].size(); slot++) begin
          product = queue[bank][slot];
          older_same = 1'b0;
          for (int older = 0; older < slot; older++) begin
            older_same |= (queue[bank][older].row == product.row);
          end
          if (product.arrival < edge_now && !older_same && last_issue[product.row] <= edge_now - 4) begin
            last_issue[product.row] = edge_now;
            if (edge_now + 5 > last_write) begin
              last_write = edge_now + 5;
            end
            queue[bank].delete(slot);
            break;
          end
        end
      end

      // Arrivals
      while (next_beat < beats.size() && taken[next_beat] + 6 == edge_now) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (beats[next_beat][ENTRY_BITS * lane + ENTRY_VALID]) begin
            row = int'(beats[next_beat][ENTRY_BITS * lane + ROW_LSB +: ROW_BITS]);
            product.arrival = edge_now;
            product.row     = row;
            queue[row % BANKS].push_back(product);
            arrivals[row % BANKS]++;
          end
        end
        next_beat++;
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (occupied[bank] + arrivals[bank] > depth) begin
          return -1;
        end
      end

      pending = (next_beat < beats.size());
      for (int bank = 0; bank < BANKS; bank++) begin
        pending |= (queue[bank].size() != 0);
      end
      edge_now++;
    end
    return last_write;
  endfunction

  // ==========================================================================
  // Stimulus and expected drain
  // ==========================================================================

  // Builds beats, windows and expected drain beats from exact values, and
  // holds the queues that the drivers and the scoreboard work from.
  class stimulus;
    logic [255:0] nz_beats[$];
    logic [1:0]   nz_tags[$];
    logic [63:0]  x_beats[$];
    logic [127:0] y_beats[$];
    int           special_percent = 6;

    longint       row_units[ROWS_PER_BLOCK];
    longint       row_magnitude[ROWS_PER_BLOCK];
    exact_value_t window[WINDOW_COLUMNS];
    logic [63:0]  entries[$];

    function void discard();
      nz_beats.delete();
      nz_tags.delete();
      x_beats.delete();
      y_beats.delete();
      entries.delete();
    endfunction

    // Zeros of either sign and subnormals read as zero, so they stay exact.
    function exact_value_t random_operand();
      exact_value_t value;
      value.numerator = random_range(-15, 15);
      value.exponent  = random_range(-SCALE_BITS / 2, SCALE_BITS / 2);
      if (random_percent(special_percent)) begin
        value.numerator = 0;
      end
      return value;
    endfunction

    function logic [31:0] operand_bits(exact_value_t value);
      logic [31:0] bits;
      bits = exact_to_binary32(value);
      if (value.numerator == 0 && random_percent(50)) begin
        bits = {random_percent(50) ? 1'b1 : 1'b0, 8'd0, 23'(next_random())};
      end
      return bits;
    endfunction

    function void begin_row_block();
      for (int row = 0; row < ROWS_PER_BLOCK; row++) begin
        row_units[row]     = 0;
        row_magnitude[row] = 0;
      end
      entries.delete();
    endfunction

    function void begin_column_block();
      for (int column = 0; column < WINDOW_COLUMNS; column++) begin
        window[column] = random_operand();
      end
      for (int j = 0; j < X_BEATS; j++) begin
        x_beats.push_back({operand_bits(window[2 * j + 1]), operand_bits(window[2 * j])});
      end
    endfunction

    function void close_beat(bit last_of_row_block);
      logic [255:0] beat;
      while (entries.size() < LANES) begin
        entries.push_back(make_padding(1'b0));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        beat[ENTRY_BITS * lane +: ENTRY_BITS] = entries[lane];
      end
      entries.delete();
      nz_beats.push_back(beat);
      nz_tags.push_back({1'b0, last_of_row_block});
    endfunction

    function void put_padding();
      entries.push_back(make_padding(1'b0));
      if (entries.size() == LANES) begin
        close_beat(1'b0);
      end
    endfunction

    function void put_product(int row, int column, bit end_of_block, bit last_of_row_block);
      exact_value_t value;
      longint       units;
      value = random_operand();
      units = product_units(value, window[column]);
      row_units[row]     += units;
      row_magnitude[row] += (units < 0) ? -units : units;
      if (row_magnitude[row] >= EXACT_LIMIT) begin
        $fatal(1, "bench stimulus: row %0d leaves the exact range", row);
      end
      entries.push_back(make_entry(operand_bits(value), row, column, end_of_block, 1'b1));
      if (end_of_block || entries.size() == LANES) begin
        close_beat(end_of_block && last_of_row_block);
      end
    endfunction

    // An empty column block puts its flag on a padding entry in the given lane.
    function void put_empty_block(int lane, bit last_of_row_block);
      if (entries.size() != 0) begin
        close_beat(1'b0);
      end
      for (int i = 0; i < lane; i++) begin
        entries.push_back(make_padding(1'b0));
      end
      entries.push_back(make_padding(1'b1));
      close_beat(last_of_row_block);
    endfunction

    function void random_column_block(int products, int row_low, int row_high, int padding_percent,
                                      bit last_of_row_block);
      begin_column_block();
      if (products == 0) begin
        put_empty_block(random_range(0, LANES - 1), last_of_row_block);
        return;
      end
      for (int i = 0; i < products; i++) begin
        while (random_percent(padding_percent)) begin
          put_padding();
        end
        put_product(random_range(row_low, row_high), random_range(0, WINDOW_COLUMNS - 1),
                    i == products - 1, last_of_row_block);
      end
    endfunction

    function void end_row_block();
      logic [127:0] beat;
      for (int k = 0; k < ROWS_PER_BLOCK / 4; k++) begin
        for (int word = 0; word < 4; word++) begin
          beat[32 * word +: 32] = units_to_binary32(row_units[4 * k + word], -SCALE_BITS);
        end
        y_beats.push_back(beat);
      end
    endfunction

    function void random_row_block(int column_blocks, int products, int row_low, int row_high,
                                   int padding_percent);
      begin_row_block();
      for (int block = 0; block < column_blocks; block++) begin
        random_column_block(products, row_low, row_high, padding_percent, block == column_blocks - 1);
      end
      end_row_block();
    endfunction

    // One beat whose only product, in the given lane, ends the row block
    function void single_beat_row_block(int lane);
      begin_row_block();
      begin_column_block();
      for (int i = 0; i < lane; i++) begin
        put_padding();
      end
      put_product(4 * random_range(0, 255) + lane, random_range(0, WINDOW_COLUMNS - 1), 1'b1, 1'b1);
      end_row_block();
    endfunction

    // Beats of four products for one row, then a beat for the other banks,
    // then four products for the backed-up bank on different rows.
    function void bank_flood_row_block(int bank, int column_blocks);
      int row;
      bit last;
      begin_row_block();
      for (int block = 0; block < column_blocks; block++) begin
        last = (block == column_blocks - 1);
        begin_column_block();
        row = 4 * random_range(0, 255) + bank;
        for (int beat = 0; beat < 6; beat++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            put_product(row, random_range(0, WINDOW_COLUMNS - 1), 1'b0, 1'b0);
          end
        end
        put_padding();
        for (int lane = 1; lane < LANES; lane++) begin
          put_product(4 * random_range(0, 255) + ((bank + lane) % 4), random_range(0, WINDOW_COLUMNS - 1),
                      1'b0, 1'b0);
        end
        for (int lane = 0; lane < LANES; lane++) begin
          put_product(4 * (8 * lane + 1) + bank, random_range(0, WINDOW_COLUMNS - 1), lane == LANES - 1, last);
        end
      end
      end_row_block();
    endfunction

    // Same-row pairs at beat distance 1 to 8, with the other half of the
    // word and other rows of the bank between them
    function void distance_pairs_row_block(int bank);
      int row;
      int partner;
      begin_row_block();
      begin_column_block();
      row = bank;
      for (int distance = 1; distance <= 8; distance++) begin
        for (int half = 0; half < 2; half++) begin
          row     = 4 * (2 * (distance + 8 * half) + half) + bank;
          partner = row ^ 4;
          for (int beat = 0; beat <= distance; beat++) begin
            for (int lane = 0; lane < LANES; lane++) begin
              if (lane == 0 && (beat == 0 || beat == distance)) begin
                put_product(row, random_range(0, WINDOW_COLUMNS - 1), 1'b0, 1'b0);
              end else if (lane == 0) begin
                put_product((beat % 2) ? partner : 4 * (100 + beat) + bank, random_range(0, WINDOW_COLUMNS - 1),
                            1'b0, 1'b0);
              end else if (random_percent(70)) begin
                put_product(4 * random_range(0, 255) + ((bank + lane) % 4), random_range(0, WINDOW_COLUMNS - 1),
                            1'b0, 1'b0);
              end else begin
                put_padding();
              end
            end
          end
        end
      end
      put_product(row, 0, 1'b1, 1'b1);
      end_row_block();
    endfunction

    // Rows from two words of each bank, in every combination of lanes
    function void hot_word_row_block(int products);
      begin_row_block();
      begin_column_block();
      for (int i = 0; i < products; i++) begin
        put_product(8 * random_range(0, 3) + 4 * random_range(0, 1) + random_range(0, 3),
                    random_range(0, WINDOW_COLUMNS - 1), i == products - 1, 1'b1);
      end
      end_row_block();
    endfunction

    // Every row gets a product, so every drain word is checked on data.
    function void full_row_block();
      begin_row_block();
      begin_column_block();
      for (int row = 0; row < ROWS_PER_BLOCK; row++) begin
        put_product(row, random_range(0, WINDOW_COLUMNS - 1), 1'b0, 1'b0);
      end
      put_product(random_range(0, ROWS_PER_BLOCK - 1), random_range(0, WINDOW_COLUMNS - 1), 1'b1, 1'b1);
      end_row_block();
    endfunction

    // Four products for one row in one beat, five idle beats, then two
    // products for other rows of the bank. Those two must pass the row's
    // waiting products, which issue four edges apart.
    function void passing_row_block(int bank);
      int row;
      begin_row_block();
      begin_column_block();
      row = 4 * random_range(0, 63) + bank;
      for (int lane = 0; lane < LANES; lane++) begin
        put_product(row, random_range(0, WINDOW_COLUMNS - 1), 1'b0, 1'b0);
      end
      for (int i = 0; i < 5 * LANES; i++) begin
        put_padding();
      end
      put_product(row + 4 * 64, random_range(0, WINDOW_COLUMNS - 1), 1'b0, 1'b0);
      put_product(row + 4 * 128, random_range(0, WINDOW_COLUMNS - 1), 1'b1, 1'b1);
      end_row_block();
    endfunction

    // A product for the other row of a word must pass an older product of
    // its word's first row that waits four edges behind that row's previous
    // issue. Rows X, C and Y lie in other words of the bank.
    function void sibling_row_block(int bank);
      int word_row;
      int other[3];
      begin_row_block();
      begin_column_block();
      word_row = 2 * random_range(0, 31);
      for (int i = 0; i < 3; i++) begin
        other[i] = 4 * (64 * (i + 1) + 2 * random_range(0, 20)) + bank;
      end
      put_product(other[0], random_range(0, WINDOW_COLUMNS - 1), 1'b0, 1'b0);
      put_product(other[0], random_range(0, WINDOW_COLUMNS - 1), 1'b0, 1'b0);
      put_product(other[1], random_range(0, WINDOW_COLUMNS - 1), 1'b0, 1'b0);
      put_product(4 * word_row + bank, random_range(0, WINDOW_COLUMNS - 1), 1'b0, 1'b0);
      put_product(4 * word_row + bank, random_range(0, WINDOW_COLUMNS - 1), 1'b0, 1'b0);
      for (int i = 0; i < 2 * LANES - 1; i++) begin
        put_padding();
      end
      put_product(other[2], random_range(0, WINDOW_COLUMNS - 1), 1'b0, 1'b0);
      put_product(4 * (word_row + 1) + bank, random_range(0, WINDOW_COLUMNS - 1), 1'b1, 1'b1);
      end_row_block();
    endfunction

    // Short bursts on the four rows of two words in each bank, so that
    // same-row waits and passing products of the other half come up often.
    // Lanes are never held, so every issue edge follows from the issue rules.
    function void hot_timed_row_block(int beats, int product_percent, int depth);
      int           plan[$];
      int           hot[BANKS][4];
      int           row;
      logic [255:0] trial[$];
      longint       edges[$];
      logic [255:0] beat;
      int           tries;

      for (int bank = 0; bank < BANKS; bank++) begin
        row = 2 * random_range(0, 63);
        hot[bank][0] = 4 * row + bank;
        hot[bank][1] = 4 * (row + 1) + bank;
        row = (row + 2 * random_range(1, 63)) % ROWS_PER_BANK;
        hot[bank][2] = 4 * row + bank;
        hot[bank][3] = 4 * (row + 1) + bank;
      end

      tries = 0;
      do begin
        plan.delete();
        trial.delete();
        edges.delete();
        for (int slot = 0; slot < LANES * beats; slot++) begin
          if (random_percent(product_percent) || slot == LANES * beats - 1) begin
            plan.push_back(hot[random_range(0, BANKS - 1)][random_range(0, 3)]);
          end else begin
            plan.push_back(-1);
          end
        end
        for (int index = 0; index < beats; index++) begin
          beat = '0;
          for (int lane = 0; lane < LANES; lane++) begin
            if (plan[LANES * index + lane] >= 0) begin
              beat[ENTRY_BITS * lane +: ENTRY_BITS] = make_entry(32'd0, plan[LANES * index + lane], 0, 1'b0, 1'b1);
            end
          end
          trial.push_back(beat);
          edges.push_back(longint'(index));
        end
        tries++;
      end while (last_write_edge(edges, trial, depth) < 0 && tries < 100);
      if (tries >= 100) begin
        $fatal(1, "bench stimulus: no timed burst without a lane hold in 100 tries");
      end

      begin_row_block();
      begin_column_block();
      foreach (plan[slot]) begin
        if (plan[slot] < 0) begin
          put_padding();
        end else begin
          put_product(plan[slot], random_range(0, WINDOW_COLUMNS - 1), slot == plan.size() - 1,
                      slot == plan.size() - 1);
        end
      end
      end_row_block();
    endfunction

    // Products given bit for bit, one x column each, and the sums that the
    // listed rows must drain. Every other row drains +0.
    function void listed_row_block(logic [31:0] values[$], logic [31:0] xs[$], int rows[$],
                                   logic [31:0] sums[int]);
      logic [31:0]  x_words[WINDOW_COLUMNS];
      logic [127:0] beat;
      bit           last;
      begin_row_block();
      for (int column = 0; column < WINDOW_COLUMNS; column++) begin
        x_words[column] = (column < xs.size()) ? xs[column] : next_random();
      end
      for (int j = 0; j < X_BEATS; j++) begin
        x_beats.push_back({x_words[2 * j + 1], x_words[2 * j]});
      end
      for (int i = 0; i < values.size(); i++) begin
        last = (i == values.size() - 1);
        entries.push_back(make_entry(values[i], rows[i], i, last, 1'b1));
        if (last || entries.size() == LANES) begin
          close_beat(last);
        end
      end
      for (int k = 0; k < ROWS_PER_BLOCK / 4; k++) begin
        for (int word = 0; word < 4; word++) begin
          beat[32 * word +: 32] = sums.exists(4 * k + word) ? sums[4 * k + word] : 32'h0000_0000;
        end
        y_beats.push_back(beat);
      end
    endfunction

    // Empty, one-product and ordinary column blocks in random order
    function void window_row_block(int column_blocks);
      int  kind;
      bit  last;
      begin_row_block();
      for (int block = 0; block < column_blocks; block++) begin
        last = (block == column_blocks - 1);
        kind = random_range(0, 3);
        if (kind == 0) begin
          begin_column_block();
          put_empty_block(random_range(0, LANES - 1), last);
        end else if (kind == 1) begin
          begin_column_block();
          for (int i = random_range(0, LANES - 1); i > 0; i--) begin
            put_padding();
          end
          put_product(random_range(0, ROWS_PER_BLOCK - 1), random_percent(50) ? 0 : WINDOW_COLUMNS - 1,
                      1'b1, last);
        end else begin
          random_column_block(random_range(2, 80), 0, ROWS_PER_BLOCK - 1, 20, last);
        end
      end
      end_row_block();
    endfunction
  endclass

endpackage
