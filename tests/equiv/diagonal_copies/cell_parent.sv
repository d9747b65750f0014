// Diagonal cell before its shift and mode copies

// The ports match cell_copies.sv. This cell has no copies and ignores the
// idle inputs.
module diagonal_cell
  import mmse_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,
  input  logic             start,
  input  logic             capture_factor,
  input  logic             load_phase,
  input  logic             load_magnitude,
  input  logic             prerotate_sum,
  input  logic             prerotate_apply,
  input  logic             rotate,
  input  logic             hyperbolic,
  input  logic [4:0]       shift,
  input  logic [4:0]       x_shift_idle,
  input  logic [4:0]       y_shift_idle,
  input  logic             rotate_hyperbolic_idle,
  input  logic             correct_hyperbolic_idle,
  input  logic             correct_phase,
  input  logic             correct_magnitude,
  input  logic [WIDTH-1:0] factor,
  input  logic [WIDTH-1:0] phase_real,
  input  logic [WIDTH-1:0] phase_imaginary,
  output logic             direction_sign,
  output logic             negate,
  output logic [3:0]       steps,
  output logic [WIDTH-1:0] diagonal,
  output logic             indefinite,
  output logic             overflow
);

  mmse_cordic_diag u (.*);

endmodule
