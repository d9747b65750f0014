// Two-flop synchroniser

module mmse_sync #(
  parameter int BITS = 1
) (
  input  logic            clk,
  input  logic [BITS-1:0] d,
  output logic [BITS-1:0] q
);

  logic [BITS-1:0] stage1;
  logic [BITS-1:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
