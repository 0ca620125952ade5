// ============================================================================
// reset_sync.sv : reset pin to synchronous active-high reset
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset
);

  logic released;
  logic released_sync;

  // Capture stage
  // Cleared by the pin itself so that a pulse shorter than a cycle is kept.
  always_ff @(posedge clk or negedge reset_pin_n) begin
    if (!reset_pin_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // Plain synchronizer
  // Both assertion and release leave the last register on a clock edge,
  // so every load of the domain reset is a timed path.
  always_ff @(posedge clk) begin
    released_sync <= released;
    reset         <= ~released_sync;
  end

endmodule
