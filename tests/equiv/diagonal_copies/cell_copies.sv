// Diagonal cell with its shift and mode copies driven from the ports

// Each copy is tied to its source register, or with ROTATOR_FREE or
// CORRECTOR_FREE takes a free input instead. NO_ROTATE and NO_CORRECT
// restrict the inputs to cycles without a rotation or correction step.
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

  logic [4:0] x_shift;
  logic [4:0] y_shift;
  logic       rotate_hyperbolic;
  logic       correct_hyperbolic;

`ifdef ROTATOR_FREE
  assign x_shift = x_shift_idle;
  assign y_shift = y_shift_idle;
  assign rotate_hyperbolic = rotate_hyperbolic_idle;
`else
  assign x_shift = shift;
  assign y_shift = shift;
  assign rotate_hyperbolic = hyperbolic;
`endif

`ifdef CORRECTOR_FREE
  assign correct_hyperbolic = correct_hyperbolic_idle;
`else
  assign correct_hyperbolic = hyperbolic;
`endif

  always_comb begin
`ifdef NO_ROTATE
    assume (!rotate);
`endif
`ifdef NO_CORRECT
    assume (!correct_phase && !correct_magnitude);
`endif
  end

  mmse_cordic_diag u (.*);

endmodule
