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
  // Cleared by the pin itself to catch a pulse shorter than a cycle.
  always_ff @(posedge clk or negedge reset_pin_n) begin
    if (!reset_pin_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // Plain synchronizer
  // Assertion and release both leave the last register on a clock edge
  // and reach the domain as timed paths.
  always_ff @(posedge clk) begin
    released_sync <= released;
    reset         <= ~released_sync;
  end

endmodule
