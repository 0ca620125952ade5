// ============================================================================
// xcheck_tb.sv : control outputs known after reset from X
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_PERIOD_NS   = 1.176;
  localparam real RING_PERIOD_NS  = 5.0;
  localparam real RING_PHASE_NS   = 1.37;
  localparam int  RESET_EDGES     = 4;
  localparam int  CHECK_CYCLES    = 400;
  localparam int  MAX_PRINTED     = 5;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  // Every register, memory word and the ports start unknown. Only the clocks
  // and inputs below are driven.
  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  logic         nz_ready;
  logic         x_ready;
  logic         y_valid;
  logic         y_last;
  logic [127:0] y_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_frame;
  logic [16:0]  scan_out;

  initial begin
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  // The ring edges never meet a core edge at this phase.
  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Idle inputs
  spmv_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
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
    .scan_en        (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  // The seed sets how long each reset is held and which is released first.
  int core_reset_cycles;
  int ring_reset_cycles;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    core_reset_cycles = 8 + $urandom_range(0, 40);
    ring_reset_cycles = 4 + $urandom_range(0, 8);
    $display("XCHECK core reset %0d clk cycles, ring reset %0d ring_clk cycles",
             core_reset_cycles, ring_reset_cycles);
  end

  initial begin
    repeat (core_reset_cycles) @(posedge clk);
    #(CLK_PERIOD_NS / 4.0);
    rst_n = 1'b1;
  end

  initial begin
    repeat (ring_reset_cycles) @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The specified reset reaches the logic by the third edge after the pin
  // falls, so sampling starts after the fourth edge of each clock.
  int core_edges = 0;
  int ring_edges = 0;

  always @(posedge clk) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;
  end

  int samples  = 0;
  int failures = 0;
  int unknown_samples [string];

  task automatic report(string name, string value);
    failures++;
    if (!unknown_samples.exists(name)) begin
      unknown_samples[name] = 0;
    end
    unknown_samples[name]++;
    if (unknown_samples[name] <= MAX_PRINTED) begin
      $display("XCHECK ERROR %0t: %s is %s", $realtime, name, value);
    end
  endtask

  // Samples fall between edges of both clocks
  always @(negedge clk) begin
    if (core_edges > RESET_EDGES) begin
      samples++;
      if ($isunknown(nz_ready))         report("nz_ready", $sformatf("%b", nz_ready));
      if ($isunknown(x_ready))          report("x_ready", $sformatf("%b", x_ready));
      if ($isunknown(y_valid))          report("y_valid", $sformatf("%b", y_valid));
      if ($isunknown(y_last))           report("y_last", $sformatf("%b", y_last));
      if ($isunknown(scan_out[15:0]))   report("scan_out[15:0]", $sformatf("%b", scan_out[15:0]));
    end
    if (ring_edges > RESET_EDGES) begin
      if ($isunknown(ring_out_valid))   report("ring_out_valid", $sformatf("%b", ring_out_valid));
      if ($isunknown(scan_out[16]))     report("scan_out[16]", $sformatf("%b", scan_out[16]));
    end
  end

  // ==========================================================================
  // End of run
  // ==========================================================================

  int expected_samples;

  initial begin
    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
    repeat (CHECK_CYCLES) @(posedge clk);
    @(negedge clk);
    #(CLK_PERIOD_NS / 4.0);
    expected_samples = core_reset_cycles + CHECK_CYCLES - RESET_EDGES;
    $display("XCHECK %0d samples, %0d unknown", samples, failures);
    foreach (unknown_samples[name]) begin
      $display("XCHECK %s unknown in %0d samples", name, unknown_samples[name]);
    end
    if (failures > 0) begin
      $error("XCHECK FAIL: %0d unknown control outputs after reset", failures);
    end else if (samples < expected_samples) begin
      $error("XCHECK FAIL: %0d samples, at least %0d expected", samples, expected_samples);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(CLK_PERIOD_NS * (CHECK_CYCLES + 200) + RING_PERIOD_NS * 20);
    $error("XCHECK FAIL: run did not end");
    $finish;
  end

endmodule
