// ============================================================================
// fp32_unit_tb.sv : multiplier and adder against model vectors
// ============================================================================

module fp32_unit_tb;

  localparam int MAX_VECTORS = 65536;
  localparam int LATENCY     = 3;
  localparam int SHOW_LIMIT  = 10;

  logic        clk;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] product;
  logic [31:0] total;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  fp32_mul u_mul (
    .clk    (clk),
    .a      (a),
    .a_copy (a),
    .b      (b),
    .result (product)
  );

  fp32_add u_add (
    .clk    (clk),
    .a      (a),
    .b      (b),
    .result (total)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  // Each word holds operand a, operand b, expected product, expected sum
  logic [127:0] vectors [0:MAX_VECTORS-1];
  logic [31:0]  size [0:0];
  string        folder;
  int           count;

  initial begin
    if (!$value$plusargs("fp32_cases=%s", folder)) begin
      folder = "tests/cases/fp32";
    end
    size[0] = '0;
    $readmemh({folder, "/size.hex"}, size);
    $readmemh({folder, "/vectors.hex"}, vectors);
    count = int'(size[0]);
  end

  // ==========================================================================
  // Stream one vector a cycle, check each result three edges later
  // ==========================================================================

  int checked = 0;
  int failures = 0;

  task automatic compare(input int index);
    logic [31:0] want_product;
    logic [31:0] want_total;
    want_product = vectors[index][63:32];
    want_total = vectors[index][31:0];
    checked++;
    if (product !== want_product) begin
      failures++;
      if (failures <= SHOW_LIMIT) begin
        $display("MISMATCH mul vector %0d: %h x %h gave %h, expected %h",
                 index, vectors[index][127:96], vectors[index][95:64], product, want_product);
      end
    end
    if (total !== want_total) begin
      failures++;
      if (failures <= SHOW_LIMIT) begin
        $display("MISMATCH add vector %0d: %h + %h gave %h, expected %h",
                 index, vectors[index][127:96], vectors[index][95:64], total, want_total);
      end
    end
  endtask

  initial begin
    #1;
    if (count <= 0 || count > MAX_VECTORS) begin
      $display("no usable vectors in %s (count %0d)", folder, count);
      $display("BENCH FAIL");
      $error("fp32 unit vectors missing");
      $finish;
    end

    // Operands change on the falling edge, as from the lane registers
    for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        compare(cycle - LATENCY);
      end
      if (cycle < count) begin
        a = vectors[cycle][127:96];
        b = vectors[cycle][95:64];
      end
    end

    $display("fp32 units: %0d vectors, %0d checked, %0d mismatches", count, checked, failures);
    if (failures == 0 && checked == count) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("fp32 unit mismatches");
    end
    $finish;
  end

endmodule
