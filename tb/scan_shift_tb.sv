// ============================================================================
// scan_shift_tb.sv : shift patterns through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  CHAINS         = 17;
  localparam int  RING_CHAIN     = 16;
  localparam real SHIFT_PERIOD   = 10.0;
  localparam int  WALK_BITS      = 32;
  localparam int  ALTERNATE_BITS = 16;
  localparam int  PAIR_BITS      = 16;
  localparam int  RANDOM_BITS    = 64;
  localparam int  PATTERN_BITS   = WALK_BITS + ALTERNATE_BITS + PAIR_BITS + RANDOM_BITS;
  localparam int  MAX_LENGTH     = 4096;
  localparam int  MAX_PRINTED    = 10;

  // ==========================================================================
  // Chain lengths and polarities
  // ==========================================================================

  // One word a chain: bit 16 is 1 where the chain inverts, bits 15:0 its length.
  logic [31:0] chain_words [CHAINS];
  int          chain_length [CHAINS];
  logic        chain_inverts [CHAINS];
  int          longest;

  task automatic read_chains();
    string chain_file;
    int    handle;
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE given");
    end
    handle = $fopen(chain_file, "r");
    if (handle == 0) begin
      $fatal(1, "SCAN FAIL: cannot open chain file %s", chain_file);
    end
    $fclose(handle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_words[chain] = 'x;
    end
    $readmemh(chain_file, chain_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_words[chain]) || chain_words[chain][15:0] == 0
          || chain_words[chain][15:0] > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL: chain file %s has no usable entry for chain %0d", chain_file, chain);
      end
      chain_length[chain]  = chain_words[chain][15:0];
      chain_inverts[chain] = chain_words[chain][16];
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
  endtask

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  // Shift mode runs both clocks at the same rate, in phase here.
  logic        clk      = 1'b0;
  logic [16:0] scan_in  = '0;
  logic [16:0] scan_out;

  initial begin
    forever #(SHIFT_PERIOD / 2.0) clk = ~clk;
  end

  logic         nz_ready;
  logic         x_ready;
  logic         y_valid;
  logic         y_last;
  logic [127:0] y_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_frame;

  spmv_engine dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (clk),
    .ring_rst_n     (1'b1),
    .nz_valid       (1'b0),
    .nz_ready       (nz_ready),
    .nz_data        (256'd0),
    .x_valid        (1'b0),
    .x_ready        (x_ready),
    .x_data         (64'd0),
    .y_valid        (y_valid),
    .y_ready        (1'b1),
    .y_last         (y_last),
    .y_data         (y_data),
    .ring_in_valid  (1'b0),
    .ring_in_frame  (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Each chain gets its own stream: a single one at a position of its own,
  // then 0101, then 0011, then pseudo-random bits. A swapped or crossed
  // chain therefore shows as well as a wrong length or polarity.
  logic [MAX_LENGTH + PATTERN_BITS - 1:0] stream [CHAINS];
  int                                     cycles;

  task automatic make_streams();
    logic [31:0] state;
    cycles = longest + PATTERN_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = '0;
      state = $urandom() | 32'd1;
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        if (bit_index < WALK_BITS) begin
          stream[chain][bit_index] = (bit_index == chain + 4);
        end else if (bit_index < WALK_BITS + ALTERNATE_BITS) begin
          stream[chain][bit_index] = bit_index[0];
        end else if (bit_index < WALK_BITS + ALTERNATE_BITS + PAIR_BITS) begin
          stream[chain][bit_index] = bit_index[1];
        end else begin
          state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
          stream[chain][bit_index] = state[0];
        end
      end
    end
  endtask

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // Bit t enters every chain at edge t. It reaches scan_out after edge
  // t + length - 1, inverted once for each inverting flop on the way.
  int errors  = 0;
  int checked = 0;
  int chain_checked [CHAINS];
  int chain_errors [CHAINS];

  initial begin
    read_chains();
    make_streams();
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_checked[chain] = 0;
      chain_errors[chain]  = 0;
    end

    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][edge_index];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        logic expected;
        first = chain_length[chain] - 1;
        if (edge_index >= first) begin
          expected = stream[chain][edge_index - first] ^ chain_inverts[chain];
          checked++;
          chain_checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors++;
            chain_errors[chain]++;
            if (chain_errors[chain] <= MAX_PRINTED) begin
              $display("SCAN ERROR chain %0d shift %0d: scan_out %b, expected %b",
                       chain, edge_index, scan_out[chain], expected);
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %2d on %s length %4d %s: %0d bits checked, %0d wrong",
               chain, (chain == RING_CHAIN) ? "ring_clk" : "clk     ", chain_length[chain],
               chain_inverts[chain] ? "inverting" : "in phase", chain_checked[chain],
               chain_errors[chain]);
      if (chain_checked[chain] < PATTERN_BITS) begin
        errors++;
      end
    end

    if (errors > 0) begin
      $error("SCAN FAIL: %0d of %0d shifted bits wrong or unknown", errors, checked);
    end else begin
      $display("SCAN PASS: %0d chains, %0d bits shifted out and checked", CHAINS, checked);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(SHIFT_PERIOD * (MAX_LENGTH + PATTERN_BITS + 10));
    $error("SCAN FAIL: shift did not end");
    $finish;
  end

endmodule
