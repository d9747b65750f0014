// CORDIC diagonal cell

module mmse_cordic_diag
  import mmse_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,

  // step control from the column sequencer
  input  logic             start,
  input  logic             capture_factor,
  input  logic             load_phase,
  input  logic             load_magnitude,
  input  logic             prerotate_sum,
  input  logic             prerotate_apply,
  input  logic             rotate,
  input  logic             rotate_hyperbolic,
  input  logic             correct_hyperbolic,
  input  logic [4:0]       x_shift,
  input  logic [4:0]       y_shift,
  input  logic             correct_phase,
  input  logic             correct_magnitude,

  // operands
  input  logic [WIDTH-1:0] factor,
  input  logic [WIDTH-1:0] phase_real,
  input  logic [WIDTH-1:0] phase_imaginary,

  // decisions shared with the column's off-diagonal cells
  output logic             direction_sign,
  output logic             negate,
  output logic [3:0]       steps,

  // results
  output logic [WIDTH-1:0] diagonal,
  output logic             indefinite,
  output logic             overflow
);

  localparam int SUM = WIDTH + 1;
  localparam logic [WIDTH-1:0] MOST_NEGATIVE = {1'b1, {(WIDTH - 1){1'b0}}};

  logic [WIDTH-1:0] x;
  logic [WIDTH-1:0] y;
  logic [SUM-1:0]   magnitude;
  logic [SUM-1:0]   held;
  logic             overflow_event;


  // Find the leading one of a positive value
  function automatic logic [4:0] leading_one(input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] above;
    logic [WIDTH-1:0] first;
    logic [4:0]       index;
    above[WIDTH-1] = 1'b0;
    for (int bit_index = WIDTH - 2; bit_index >= 0; bit_index--) begin
      above[bit_index] = |(value >> (bit_index + 1));
    end
    first = value & ~above;
    index = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      index = index | (first[bit_index] ? 5'(bit_index) : 5'd0);
    end
    return index;
  endfunction

  // Micro-rotation
  logic [WIDTH:0]   x_step;
  logic [WIDTH:0]   y_step;
  logic             x_subtract;
  logic             y_subtract;
  logic             x_carry;
  logic             y_carry;
  logic [SUM-1:0]   x_sum;
  logic [SUM-1:0]   y_sum;

  assign x_step = $signed({y, 1'b0}) >>> x_shift;
  assign y_step = $signed({x, 1'b0}) >>> y_shift;
  assign x_subtract = y[WIDTH-1] ^ rotate_hyperbolic;
  assign y_subtract = ~y[WIDTH-1];
  assign x_carry = x_step[0] ^ x_subtract;
  assign y_carry = y_step[0] ^ y_subtract;

  // Use an explicit prefix adder in the loop; a plain + maps to a ripple chain
  mmse_prefix_adder #(.WIDTH(SUM)) u_x_adder (
    .augend   ({x[WIDTH-1], x}),
    .addend   ({x_step[WIDTH], x_step[WIDTH:1]} ^ {SUM{x_subtract}}),
    .carry_in (x_carry),
    .sum      (x_sum)
  );

  mmse_prefix_adder #(.WIDTH(SUM)) u_y_adder (
    .augend   ({y[WIDTH-1], y}),
    .addend   ({y_step[WIDTH], y_step[WIDTH:1]} ^ {SUM{y_subtract}}),
    .carry_in (y_carry),
    .sum      (y_sum)
  );

  // Quadrant pre-rotation
  logic [WIDTH-1:0] phase_x;
  logic [WIDTH-1:0] phase_y;

  assign negate = phase_real[WIDTH-1];
  assign phase_x = negate ? -phase_real : phase_real;
  assign phase_y = negate ? -phase_imaginary : phase_imaginary;

  // Range pre-rotation, shift by n ln 2
  logic [SUM-1:0]   total_shifted;
  logic [SUM-1:0]   difference_shifted;
  logic [WIDTH-1:0] difference_spill;

  assign total_shifted = $signed(magnitude) >>> steps;
  assign difference_shifted = held << steps;
  assign difference_spill = (held[WIDTH-1:0] ^ {WIDTH{held[SUM-1]}}) & ~({WIDTH{1'b1}} >> steps);

  // Share one adder pair between the sum step (L and |v|) and the apply step (S' and D')
  logic [SUM:0] augend;
  logic [SUM:0] addend;
  logic [SUM:0] rotated_x;
  logic [SUM:0] rotated_y;

  assign augend = prerotate_apply ? {total_shifted[SUM-1], total_shifted} : {{2{held[WIDTH-1]}}, held[WIDTH-1:0]};
  assign addend = prerotate_apply ? {difference_shifted[SUM-1], difference_shifted} : {{2{magnitude[WIDTH-1]}}, magnitude[WIDTH-1:0]};
  assign rotated_x = augend + addend;
  assign rotated_y = augend - addend;

  // Range pre-rotation, leading ones of the sum and difference
  logic [SUM-1:0] total;
  logic [SUM-1:0] difference;
  logic           both_positive;

  assign total = rotated_x[SUM-1:0];
  assign difference = rotated_y[SUM-1:0];
  // The sum step's test for a difference at or below zero compares the
  // operands rather than reading the shared adder: through the adder's
  // operand select, the apply step's shifter (from the leading-one
  // registers) lay on this path in timing, though the two steps never
  // coincide (route-6 at 1.111 ns, difference_lead_held to indefinite_flag).
  // In the sum step the difference of two WIDTH-bit values fits in SUM bits,
  // so its sign and zero test is this comparison.
  assign indefinite = prerotate_sum & ($signed(held[WIDTH-1:0]) <= $signed(magnitude[WIDTH-1:0]));

  // Register the leading ones and take their difference in the apply step,
  // because the adder and detectors fill the sum step
  logic [4:0] total_lead_held;
  logic [4:0] difference_lead_held;
  logic       both_positive_held;
  logic [5:0] lead_gap;

  assign both_positive = !total[SUM-1] && |total && !difference[SUM-1] && |difference;
  assign lead_gap = {1'b0, total_lead_held} - {1'b0, difference_lead_held};

  // Only the apply step, the cycle after the sum step, reads them: they are
  // clocked through a gate that opens for the sum step, beside the pair gate,
  // rather than from the ungated tree, whose clock path shares nothing below
  // the clock port with the rotator's (route-4 timed at 1.111 ns)
  logic lead_clk;

  mmse_clock_gate u_lead_gate (
    .clk         (clk),
    .enable      (prerotate_sum),
    .test_enable (scan_en),
    .gated_clk   (lead_clk)
  );

  always_ff @(posedge lead_clk) begin
    total_lead_held <= leading_one(total[WIDTH-1:0]);
    difference_lead_held <= leading_one(difference[WIDTH-1:0]);
    both_positive_held <= both_positive;
  end

  always_comb begin
    steps = '0;
    // Leave n at zero when the difference leads the sum, which only a wrapped magnitude can cause
    if (both_positive_held && !lead_gap[5]) begin
      steps = 4'(lead_gap >> 1);
    end
  end

  // Gain correction
  logic [SUM-1:0] corrected;

  assign corrected = gain_correct(x, correct_hyperbolic);

  // Overflow beside the datapath
  always_comb begin
    overflow_event = 1'b0;
    if (load_phase && negate && (phase_real == MOST_NEGATIVE || phase_imaginary == MOST_NEGATIVE)) begin
      overflow_event = 1'b1;
    end
    if (rotate && (x_sum[SUM-1] != x_sum[SUM-2] || y_sum[SUM-1] != y_sum[SUM-2])) begin
      overflow_event = 1'b1;
    end
    if (prerotate_apply && (|difference_spill || rotated_x[SUM] != rotated_x[SUM-1] || rotated_y[SUM] != rotated_y[SUM-1])) begin
      overflow_event = 1'b1;
    end
    if ((correct_phase || correct_magnitude) && corrected[SUM-1] != corrected[SUM-2]) begin
      overflow_event = 1'b1;
    end
  end

  // Register the events before the sticky flag to keep the corrector path short
  logic overflow_seen;

  always_ff @(posedge clk) begin
    overflow_seen <= overflow_event;
    overflow <= (overflow & ~start) | overflow_seen;
  end

  // Rotator pair
  logic pair_enable;
  logic pair_clk;

  assign pair_enable = load_phase | load_magnitude | prerotate_apply | rotate;

  mmse_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_enable),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (rotate) begin
      x <= x_sum[WIDTH-1:0];
      y <= y_sum[WIDTH-1:0];
    end else if (load_phase) begin
      x <= phase_x;
      y <= phase_y;
    end else if (load_magnitude) begin
      x <= held[WIDTH-1:0];
      y <= magnitude[WIDTH-1:0];
    end else begin
      x <= rotated_x[SUM-1:1];
      y <= rotated_y[SUM-1:1];
    end
  end

  assign direction_sign = y[WIDTH-1];

  // Corrected magnitude, or the sum during pre-rotation
  logic magnitude_enable;
  logic magnitude_clk;

  assign magnitude_enable = correct_phase | prerotate_sum;

  mmse_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (magnitude_enable),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    if (prerotate_sum) begin
      magnitude <= total;
    end else begin
      magnitude <= corrected;
    end
  end

  // Diagonal entry, or the difference during pre-rotation
  logic held_enable;
  logic held_clk;

  assign held_enable = capture_factor | correct_magnitude | prerotate_sum;

  mmse_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_enable),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (capture_factor) begin
      held <= {factor[WIDTH-1], factor};
    end else if (prerotate_sum) begin
      held <= difference;
    end else begin
      held <= corrected;
    end
  end

  assign diagonal = held[WIDTH-1:0];

endmodule
