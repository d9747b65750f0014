// Diagonal cells with exclusive pre-rotation

// prerotate_apply reaches each cell as prerotate_apply & ~prerotate_sum, so
// every input sequence the cell sees keeps the two steps apart, as the
// rotation array does after its first clock edge (run.sh checks it).
`define DIAGONAL_WRAPPER(WRAPPER, CELL) \
module WRAPPER import mmse_pkg::*; ( \
  input logic clk, scan_en, start, capture_factor, load_phase, load_magnitude, \
  input logic prerotate_sum, prerotate_apply, rotate, rotate_hyperbolic, correct_hyperbolic, \
  input logic [4:0] x_shift, y_shift, input logic correct_phase, correct_magnitude, \
  input logic [WIDTH-1:0] factor, phase_real, phase_imaginary, \
  output logic direction_sign, negate, output logic [3:0] steps, \
  output logic [WIDTH-1:0] diagonal, output logic indefinite, overflow); \
  CELL u (.clk, .scan_en, .start, .capture_factor, .load_phase, .load_magnitude, \
    .prerotate_sum, .prerotate_apply(prerotate_apply & ~prerotate_sum), .rotate, .rotate_hyperbolic, \
    .correct_hyperbolic, .x_shift, .y_shift, .correct_phase, .correct_magnitude, .factor, \
    .phase_real, .phase_imaginary, .direction_sign, .negate, .steps, .diagonal, .indefinite, .overflow); \
endmodule

`DIAGONAL_WRAPPER(diagonal_gold, mmse_cordic_diag_old)
`DIAGONAL_WRAPPER(diagonal_gate, mmse_cordic_diag)
