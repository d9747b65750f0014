// CMAC lane equivalence miter

// First step of a trace, driven from init_state.v
module init_state (output logic active);
endmodule

// Registers both lanes keep, compared as one word
`define SHARED(u) {u.multiply_valid, u.multiply_scale, u.multiply_imaginary, u.multiply_row, \
  u.multiply_vector, u.multiply_shift, u.multiply_coefficient0, u.multiply_coefficient1, \
  u.multiply_operand0, u.multiply_operand1, \
  u.sum_valid, u.sum_scale, u.sum_imaginary, u.sum_row, u.sum_vector, u.sum_shift, \
  u.sum_high0, u.sum_low0, u.sum_high1, u.sum_low1, \
  u.round_valid, u.round_scale, u.round_imaginary, u.round_row, u.round_vector, u.round_shift, \
  u.round_sum, u.work_real, u.work_imaginary, \
  u.u_multiply_gate.u_icg.enable_latched, u.u_sum_gate.u_icg.enable_latched, \
  u.u_round_gate.u_icg.enable_latched}

module mmse_cmac_lane_miter (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [1:0]   phase,
  input  logic         slot_valid,
  input  logic         slot_first,
  input  logic         slot_scale,
  input  logic         slot_imaginary,
  input  logic [1:0]   slot_row,
  input  logic [1:0]   slot_element,
  input  logic [15:0]  slot_coefficient0,
  input  logic [16:0]  slot_coefficient1,
  input  logic [4:0]   slot_shift,
  input  logic [127:0] source_data
);

  logic [127:0] result_old;
  logic [127:0] result_new;

  mmse_cmac_lane_old u_old (.*, .result_data (result_old));
  mmse_cmac_lane     u_new (.*, .result_data (result_new));

  // Bank clock gate latches
  logic [31:0] bank_latch_old;
  logic [31:0] bank_latch_new;

  for (genvar vector = 0; vector < 4; vector++) begin : g_vector
    for (genvar element = 0; element < 4; element++) begin : g_element
      assign bank_latch_old[8 * vector + 2 * element] =
        u_old.g_vector[vector].g_element[element].u_real_gate.u_icg.enable_latched;
      assign bank_latch_old[8 * vector + 2 * element + 1] =
        u_old.g_vector[vector].g_element[element].u_imaginary_gate.u_icg.enable_latched;
      assign bank_latch_new[8 * vector + 2 * element] =
        u_new.g_vector[vector].g_element[element].u_real_gate.u_icg.enable_latched;
      assign bank_latch_new[8 * vector + 2 * element + 1] =
        u_new.g_vector[vector].g_element[element].u_imaginary_gate.u_icg.enable_latched;
    end
  end

  logic shared_equal;
  logic sum_loaded_ok;
  logic round_loaded_ok;
  logic outputs_equal;

  assign shared_equal = `SHARED(u_old) == `SHARED(u_new) && bank_latch_old == bank_latch_new;

  // Rounding constant against the parent's
  assign sum_loaded_ok = 33'(u_new.sum_round) == u_old.term_round;

  // Sign mask against bits 15 + shift and up, and the totals
  assign round_loaded_ok = u_new.round_sign_mask == (17'h1ffff << u_new.round_shift) &&
    u_new.round_total0 == u_old.round_total0 && u_new.round_total1 == u_old.round_total1;

  assign outputs_equal = result_old == result_new;

  // Count clock edges and note the sum stage's first load
  logic [1:0] edges;
  logic       sum_seen;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) edges <= edges + 2'd1;
  end

  always_ff @(posedge u_old.sum_clk) sum_seen <= 1'b1;

  // Start both lanes from the same shared state
  logic first;

  init_state u_init (.active (first));

  always_comb begin
    if (first) assume (shared_equal && edges == 2'd0 && !sum_seen);
  end

`ifdef FROM_IDLE
  // Functional mode, sum and round stages empty at the start
  always_comb begin
    assume (!scan_en);
    if (first) assume (!u_old.sum_valid && !u_old.round_valid);
  end

  always_comb begin
    assert (outputs_equal);
    assert (shared_equal);
    assert (!u_old.sum_valid || sum_loaded_ok);
    assert (!u_old.round_valid || round_loaded_ok);
  end
`endif

`ifdef FROM_LOADED
  // Any mode, both stages holding what they would have loaded
  always_comb begin
    if (first) assume (sum_loaded_ok && round_loaded_ok);
  end

  always_comb begin
    assert (outputs_equal);
    assert (shared_equal);
    assert (sum_loaded_ok);
    assert (round_loaded_ok);
  end
`endif

`ifdef AFTER_SUM_LOAD
  // Check the reading in functional mode, the lanes differing at the start
  // only in the new registers
  always_comb begin
    assume (!scan_en);
    if (first) assume (u_new.round_total0 == u_old.round_total0 && u_new.round_total1 == u_old.round_total1);
`ifdef RESET_FIRST
    if (edges == 2'd0) assume (reset);
`else
    if (first) assume (!u_old.round_valid);
`endif
    if (sum_seen) assert (outputs_equal);
  end
`endif

`ifdef OUTPUTS_ONLY
  // Compare the outputs alone, from the same start as the proof
  always_comb begin
`ifndef ALLOW_SCAN
    assume (!scan_en);
`endif
    if (first) assume (!u_old.sum_valid && !u_old.round_valid);
    assert (outputs_equal);
  end
`endif

endmodule
