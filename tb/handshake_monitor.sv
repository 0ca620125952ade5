// ============================================================================
// handshake_monitor.sv : valid/ready port rules and transfer count
// ============================================================================

module handshake_monitor #(
  parameter string NAME      = "port",
  parameter int    WIDTH     = 8,
  parameter bit    HOLD_RULE = 1'b1
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             in_reset,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload,
  output int               transfers,
  output int               violations
);

  logic             held;
  logic [WIDTH-1:0] held_payload;

  initial begin
    transfers  = 0;
    violations = 0;
    held       = 1'b0;
  end

  always @(posedge clk) begin
    if (enable) begin

      // Known handshake levels
      if ($isunknown(valid) || $isunknown(ready)) begin
        violations <= violations + 1;
        $display("BENCH ERROR %0t %s: valid or ready unknown (valid %b ready %b)", $time, NAME, valid, ready);
      end

      // Hold while offered
      if (HOLD_RULE && held && !in_reset) begin
        if (valid !== 1'b1) begin
          violations <= violations + 1;
          $display("BENCH ERROR %0t %s: valid withdrawn before the transfer", $time, NAME);
        end else if (payload !== held_payload) begin
          violations <= violations + 1;
          $display("BENCH ERROR %0t %s: payload changed while waiting (was %h now %h)",
                   $time, NAME, held_payload, payload);
        end
      end

      // No transfer in reset
      if (in_reset && valid === 1'b1 && ready === 1'b1) begin
        violations <= violations + 1;
        $display("BENCH ERROR %0t %s: transfer while the core reset is asserted", $time, NAME);
      end

      if (valid === 1'b1 && ready === 1'b1) begin
        transfers <= transfers + 1;
      end
    end

    held         <= enable && !in_reset && valid === 1'b1 && ready !== 1'b1;
    held_payload <= payload;
  end

endmodule
