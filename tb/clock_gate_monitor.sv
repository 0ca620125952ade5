// ============================================================================
// clock_gate_monitor.sv : gated clock against enable and scan_en
// ============================================================================

module clock_gate_monitor
  import bench_pkg::*;
(
  input logic clk,
  input logic enable,
  input logic gated_clk
);

  int index;
  int gated_edges  = 0;
  bit armed        = 1'b0;
  bit open_by_pin  = 1'b0;
  bit open_by_scan = 1'b0;

  initial begin
    index = add_clock_gate($sformatf("%m"));
  end

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  // The gate's latch takes its enable while clk is low, so the levels at the
  // falling edge decide the next rising edge.
  always @(negedge clk) begin
    if (gate_checks_on && armed) begin
      if (gated_edges != int'(open_by_pin || open_by_scan)) begin
        gate_errors++;
        if (gate_errors <= MAX_PRINTED_GATE_ERRORS) begin
          $display("BENCH ERROR %0t %m: %0d gated clock edges with enable %b and scan_en %b, expected %0d",
                   $time, gated_edges, open_by_pin, open_by_scan, int'(open_by_pin || open_by_scan));
        end
      end
      if (!open_by_pin && !open_by_scan) begin
        gate_closed_edges[index]++;
      end else if (!open_by_pin) begin
        gate_scan_edges[index]++;
      end
    end
    gated_edges  = 0;
    armed        = !$isunknown(enable);
    open_by_pin  = (enable === 1'b1);
    open_by_scan = scan_enable_level;
  end

endmodule

// In every instance of the gate cell, so that the gates are found by the same
// names in the RTL, the mutants and the netlists
bind ICGx1_ASAP7_75t_R clock_gate_monitor gate_monitor (
  .clk       (CLK),
  .enable    (ENA),
  .gated_clk (GCLK)
);
