// Diagonal cell in the array's step order

// The array raises prerotate_apply only in the cycle after prerotate_sum
// (apply_order.sv checks that on the array). Only the apply step reads
// steps, in this cell and in the off-diagonal cells, whose steps_late loads
// in that cycle and is read in the next.
module lead_order
  import mmse_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,
  input  logic             start,
  input  logic             capture_factor,
  input  logic             load_phase,
  input  logic             load_magnitude,
  input  logic             prerotate_sum,
  input  logic             apply_request,
  input  logic             rotate,
  input  logic             hyperbolic,
  input  logic [4:0]       shift,
  input  logic             correct_phase,
  input  logic             correct_magnitude,
  input  logic [WIDTH-1:0] factor,
  input  logic [WIDTH-1:0] phase_real,
  input  logic [WIDTH-1:0] phase_imaginary,
  output logic             direction_sign,
  output logic             negate,
  output logic [3:0]       apply_steps,
  output logic [WIDTH-1:0] diagonal,
  output logic             indefinite,
  output logic             overflow
);

  logic       sum_before;
  logic       prerotate_apply;
  logic [3:0] steps;

  always_ff @(posedge clk) begin
    sum_before <= prerotate_sum;
  end

  assign prerotate_apply = apply_request & sum_before;
  assign apply_steps = prerotate_apply ? steps : 4'd0;

  mmse_cordic_diag u (.*);

endmodule
