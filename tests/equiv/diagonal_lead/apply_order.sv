// Apply step order in the rotation array

// The array's inputs are left open, so each is free in every cycle.
module apply_order (input logic clk);

  mmse_rotation_array u (.clk);

  // Count two clock edges
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    if (edges != 2'd2) edges <= edges + 2'd1;
  end

  for (genvar k = 0; k < 4; k++) begin : column
    logic sum_before;

    always_ff @(posedge clk) begin
      sum_before <= u.column[k].prerotate_sum;
    end

    always_comb begin
      if (edges == 2'd2) assert (!u.column[k].prerotate_apply || sum_before);
    end
  end

endmodule
