// ============================================================================
// reset_release_tb.sv : reset pin released on a clock edge
// ============================================================================

`timescale 1ns/1ps

module reset_release_tb;

  parameter int  CLOCK_BUFFERS = 7;
  parameter real LEAF_DELAY_NS = 0.0;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  // Core clock, at the period make gives as +period_ns
  real PERIOD_NS;
  initial begin
    if (!$value$plusargs("period_ns=%f", PERIOD_NS) || PERIOD_NS <= 0.0) begin
      $fatal(1, "reset_release_tb: no +period_ns above 0 is given");
    end
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // Clock tree, input buffer and capture flop of the final netlist
  wire [CLOCK_BUFFERS:0] tree;
  wire                   leaf;
  wire                   reset_pin;
  wire                   released_n;

  assign tree[0] = clk;
  for (genvar stage = 0; stage < CLOCK_BUFFERS; stage++) begin : clock_tree
    BUFx4f_ASAP7_75t_R buffer (.A(tree[stage]), .Y(tree[stage + 1]));
  end

  if (LEAF_DELAY_NS > 0.0) begin : timed_leaf
    assign #(LEAF_DELAY_NS) leaf = tree[CLOCK_BUFFERS];
  end else begin : untimed_leaf
    assign leaf = tree[CLOCK_BUFFERS];
  end

  BUFx2_ASAP7_75t_R input_buffer (.A(rst_n), .Y(reset_pin));
  DFFASRHQNx1_ASAP7_75t_R capture (.CLK(leaf), .D(1'b1), .RESETN(reset_pin), .SETN(1'b1), .QN(released_n));

  // Capture flop as the engine's testbench models it
  logic model = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model <= 1'b0;
    end else begin
      model <= 1'b1;
    end
  end

  // First edge at which each flop shows the release, read at the falling edge
  int edge_count    = 0;
  int capture_edge  = -1;
  int model_edge    = -1;

  always @(negedge clk) begin
    edge_count++;
    if (released_n === 1'b0 && capture_edge < 0) begin
      capture_edge = edge_count;
    end
    if (model === 1'b1 && model_edge < 0) begin
      model_edge = edge_count;
    end
  end

  // The pin rises at the edge itself, as in the engine's testbench, or
  // offset_ns before or after it.
  initial begin
    real   offset_ns;
    string expected;

    if (!$value$plusargs("offset_ns=%f", offset_ns)) begin
      offset_ns = 0.0;
    end
    if (!$value$plusargs("expect=%s", expected)) begin
      expected = "same";
    end

    repeat (3) @(posedge clk);
    if (offset_ns < 0.0) begin
      #(PERIOD_NS + offset_ns);
    end else if (offset_ns > 0.0) begin
      #(offset_ns);
    end
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    $display("RESET_RELEASE buffers %0d, leaf delay %0.3f ns, pin offset %0.3f ns: model released at edge %0d, cell at edge %0d",
             CLOCK_BUFFERS, LEAF_DELAY_NS, offset_ns, model_edge, capture_edge);
    if (model_edge < 0 || capture_edge < 0) begin
      $error("RESET_RELEASE FAIL: a flop was never released");
    end else if (expected == "late" && capture_edge == model_edge + 1) begin
      $display("RESET_RELEASE PASS: cell one edge behind the model, as expected");
    end else if (expected == "same" && capture_edge == model_edge) begin
      $display("RESET_RELEASE PASS: cell and model released at the same edge, as expected");
    end else begin
      $error("RESET_RELEASE FAIL: expected %s, cell %0d edges from the model", expected, capture_edge - model_edge);
    end
    $finish;
  end

endmodule
