// Reset synchroniser

module mmse_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  // Sample the pin in both directions, so that the domain enters and leaves
  // reset at a clock edge and the ports that the reset gates change only
  // just after an edge of their own clock
  always_ff @(posedge clk) begin
    stage1 <= reset_n_pin;
    stage2 <= stage1;
  end

  // Take the reset straight from the pin in test mode, so that scan shift controls it.
  assign reset = test_mode ? !reset_n_pin : !stage2;

endmodule
