// CORDIC gain corrector

// Keep this module's hierarchy through synthesis, so that the technology
// mapper maps the corrector for its own depth. Mapped inside the flat design,
// it was relaxed to the design's deepest path and took about 30 cells from
// the correction selects to overflow_seen at placement.
(* keep_hierarchy *)
module mmse_gain_corrector
  import mmse_pkg::*;
(
  input  logic [WIDTH-1:0] value,
  input  logic             scale_hyperbolic,
  output logic [WIDTH:0]   corrected
);

  assign corrected = gain_correct(value, scale_hyperbolic);

endmodule
