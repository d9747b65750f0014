// Off-diagonal cell with the overflow flag's next value

// The gated event register keeps its value while the follow gate is shut,
// so it can hold a 1 that the ungated register has already replaced. The
// proof leaves the event registers unmatched and compares the flag's next
// value, which is equal in both versions.
module flag_next
  import mmse_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,
  input  logic             start,
  input  logic             load_phase,
  input  logic             load_magnitude,
  input  logic             prerotate_sum,
  input  logic             prerotate_apply,
  input  logic             rotate,
  input  logic             magnitude_step,
  input  logic             hyperbolic,
  input  logic [4:0]       shift,
  input  logic             correct_phase,
  input  logic             correct_magnitude,
  input  logic             correct_lower,
  input  logic             capture_factor,
  input  logic             direction_sign,
  input  logic             negate,
  input  logic [3:0]       steps,
  input  logic [WIDTH-1:0] factor_real,
  input  logic [WIDTH-1:0] factor_imaginary,
  input  logic [WIDTH-1:0] phase_real,
  input  logic [WIDTH-1:0] phase_imaginary,
  output logic [WIDTH-1:0] element_real,
  output logic [WIDTH-1:0] element_imaginary,
  output logic [WIDTH-1:0] lower_real,
  output logic [WIDTH-1:0] lower_imaginary,
  output logic             overflow,
  output logic             overflow_next
);

  mmse_cordic_offdiag u (.*);

  assign overflow_next = (overflow & ~u.start_late) | u.overflow_seen;

endmodule
