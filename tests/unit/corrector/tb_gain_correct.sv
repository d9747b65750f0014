// Exhaustive check of mmse_pkg::gain_correct: every 20-bit input in both
// modes against the product with the correction constant, rounded half up

module tb_gain_correct;
  import mmse_pkg::*;

  initial begin
    longint unsigned misses;
    longint unsigned checked;
    misses = 0;
    checked = 0;
    for (int mode = 0; mode < 2; mode++) begin
      for (int index = 0; index < (1 << WIDTH); index++) begin
        logic [WIDTH-1:0] value;
        logic [WIDTH:0]   got;
        logic [WIDTH:0]   expected;
        longint           product;
        value = WIDTH'(index);
        product = longint'($signed(value)) * (mode == 1 ? HYPERBOLIC_CORRECTION : CIRCULAR_CORRECTION);
        expected = (WIDTH + 1)'((product + 32768) >>> 16);
        got = gain_correct(value, mode == 1);
        checked++;
        if (got !== expected) begin
          if (misses < 10) begin
            $display("MISS mode %0d value %0d: got %0d, expected %0d", mode, $signed(value), $signed(got), $signed(expected));
          end
          misses++;
        end
      end
    end
    $display("checked %0d inputs, %0d misses", checked, misses);
    if (misses == 0 && checked == 2 * (1 << WIDTH)) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end
endmodule
