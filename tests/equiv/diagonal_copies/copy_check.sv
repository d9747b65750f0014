// Diagonal shift and mode copies in the rotation array

// The array's inputs other than the clock and scan_en are left open, so each
// is free in every cycle. The copies load in the cycle before the step that
// reads them, so the check starts after the first clock edge.
module copy_check (
  input logic clk,
  input logic scan_en
);

  mmse_rotation_array u (.clk, .scan_en);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (!scan_en);
  end

  // Compare each copy with its source register in the steps that read it
  for (genvar k = 0; k < 4; k++) begin : column
    always_comb begin
      if (started && u.column[k].rotate) begin
        assert (u.column[k].diagonal_x_shift == u.column[k].shift);
        assert (u.column[k].diagonal_y_shift == u.column[k].shift);
        assert (u.column[k].diagonal_rotate_hyperbolic == u.column[k].hyperbolic);
      end
      if (started && (u.column[k].correct_phase || u.column[k].correct_magnitude)) begin
        assert (u.column[k].diagonal_correct_hyperbolic == u.column[k].hyperbolic);
      end
    end
  end

endmodule
