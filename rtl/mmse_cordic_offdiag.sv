// CORDIC off-diagonal cell

module mmse_cordic_offdiag
  import mmse_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,

  // step control of the diagonal cell, delayed here by one cycle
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

  // factor capture, not delayed because the read data lasts one cycle
  input  logic             capture_factor,

  // decisions of the diagonal cell, delayed here by one cycle
  input  logic             direction_sign,
  input  logic             negate,
  input  logic [3:0]       steps,

  // operands
  input  logic [WIDTH-1:0] factor_real,
  input  logic [WIDTH-1:0] factor_imaginary,
  input  logic [WIDTH-1:0] phase_real,
  input  logic [WIDTH-1:0] phase_imaginary,

  // results
  output logic [WIDTH-1:0] element_real,
  output logic [WIDTH-1:0] element_imaginary,
  output logic [WIDTH-1:0] lower_real,
  output logic [WIDTH-1:0] lower_imaginary,
  output logic             overflow
);

  localparam int SUM = WIDTH + 1;
  localparam logic [WIDTH-1:0] MOST_NEGATIVE = {1'b1, {(WIDTH - 1){1'b0}}};


  // Delay the diagonal cell's control by one cycle
  logic       start_late;
  logic       load_phase_late;
  logic       load_magnitude_late;
  logic       prerotate_sum_late;
  logic       prerotate_apply_late;
  logic       rotate_late;
  logic       magnitude_step_late;
  logic       correct_phase_late;
  logic       correct_magnitude_late;
  logic       correct_lower_late;
  logic       negate_late;

  // Keep one direction copy per cell to avoid a single flop with a column-wide fan-out
  (* keep *) logic direction_late;

  // Clock the copies through this cell's own gate, which also stops flat
  // synthesis from merging them with the copies of the other cells
  logic follow_enable;
  logic follow_clk;

  assign follow_enable = start | load_phase | load_magnitude | prerotate_sum | prerotate_apply | rotate
                       | correct_phase | correct_magnitude | correct_lower
                       | start_late | load_phase_late | load_magnitude_late | prerotate_sum_late
                       | prerotate_apply_late | rotate_late | correct_phase_late | correct_magnitude_late
                       | correct_lower_late;

  mmse_clock_gate u_follow_gate (
    .clk         (clk),
    .enable      (follow_enable),
    .test_enable (scan_en),
    .gated_clk   (follow_clk)
  );

  always_ff @(posedge follow_clk) begin
    start_late <= start;
    load_phase_late <= load_phase;
    load_magnitude_late <= load_magnitude;
    prerotate_sum_late <= prerotate_sum;
    prerotate_apply_late <= prerotate_apply;
    rotate_late <= rotate;
    magnitude_step_late <= magnitude_step;
    correct_phase_late <= correct_phase;
    correct_magnitude_late <= correct_magnitude;
    correct_lower_late <= correct_lower;
    direction_late <= direction_sign;
    negate_late <= negate;
  end

  // Pair 0 carries the real parts, pair 1 the imaginary parts
  logic [WIDTH-1:0] x [2];
  logic [WIDTH-1:0] y [2];
  logic [SUM-1:0]   element [2];
  logic [SUM-1:0]   lower [2];
  logic [1:0]       pair_overflow;
  logic [WIDTH-1:0] correct_input [2];
  logic [SUM-1:0]   corrected [2];
  logic [1:0]       corrected_overflow;

  logic y_subtract;

  // Copies of the correction selects and of the mode, one for each
  // corrector input and rotator pair, held in the rotator pairs below
  logic correct_magnitude_real_copy;
  logic correct_magnitude_imaginary_copy;
  logic correct_phase_copy;
  logic real_hyperbolic_copy;
  logic imaginary_hyperbolic_copy;

  assign y_subtract = ~direction_late;

  for (genvar pair = 0; pair < 2; pair++) begin : rotator

    // Copies of the delayed shift for each adder, of the pre-rotation steps
    // and the mode for each pair and of the correction selects for each
    // corrector input.
    // One register each drove 84, 44 and 40 multiplexers across the cell, and
    // their buffer trees were the longest way into the rotator registers
    // (route-4 timed at 1.111 ns). Each adder's copies have a gate of their
    // own with the follow gate's enable, which the tree builder can place
    // beside the pair gate, and which keeps flat synthesis from merging the
    // copies back into one register.
    logic x_copy_clk;
    logic y_copy_clk;

    mmse_clock_gate u_x_copy_gate (
      .clk         (clk),
      .enable      (follow_enable),
      .test_enable (scan_en),
      .gated_clk   (x_copy_clk)
    );

    mmse_clock_gate u_y_copy_gate (
      .clk         (clk),
      .enable      (follow_enable),
      .test_enable (scan_en),
      .gated_clk   (y_copy_clk)
    );

    logic [4:0] x_shift_late;
    logic [4:0] y_shift_late;
    logic [3:0] steps_late;

    always_ff @(posedge x_copy_clk) begin
      x_shift_late <= shift;
      steps_late <= steps;
    end

    always_ff @(posedge y_copy_clk) begin
      y_shift_late <= shift;
    end

    logic hyperbolic_copy;
    logic x_subtract;

    if (pair == 0) begin : real_select
      always_ff @(posedge x_copy_clk) begin
        correct_magnitude_real_copy <= correct_magnitude;
        real_hyperbolic_copy <= hyperbolic;
      end

      assign hyperbolic_copy = real_hyperbolic_copy;
    end else begin : imaginary_select
      always_ff @(posedge y_copy_clk) begin
        correct_magnitude_imaginary_copy <= correct_magnitude;
        correct_phase_copy <= correct_phase;
        imaginary_hyperbolic_copy <= hyperbolic;
      end

      assign hyperbolic_copy = imaginary_hyperbolic_copy;
    end

    assign x_subtract = direction_late ^ hyperbolic_copy;

    // Micro-rotation
    logic [WIDTH:0] x_step;
    logic [WIDTH:0] y_step;
    logic           x_carry;
    logic           y_carry;
    logic [SUM-1:0] x_sum;
    logic [SUM-1:0] y_sum;
    logic           active;

    assign x_step = $signed({y[pair], 1'b0}) >>> x_shift_late;
    assign y_step = $signed({x[pair], 1'b0}) >>> y_shift_late;
    assign x_carry = x_step[0] ^ x_subtract;
    assign y_carry = y_step[0] ^ y_subtract;

    // Use an explicit prefix adder in the loop; a plain + maps to a ripple chain
    mmse_prefix_adder #(.WIDTH(SUM)) u_x_adder (
      .augend   ({x[pair][WIDTH-1], x[pair]}),
      .addend   ({x_step[WIDTH], x_step[WIDTH:1]} ^ {SUM{x_subtract}}),
      .carry_in (x_carry),
      .sum      (x_sum)
    );

    mmse_prefix_adder #(.WIDTH(SUM)) u_y_adder (
      .augend   ({y[pair][WIDTH-1], y[pair]}),
      .addend   ({y_step[WIDTH], y_step[WIDTH:1]} ^ {SUM{y_subtract}}),
      .carry_in (y_carry),
      .sum      (y_sum)
    );

    assign active = (pair == 0) | magnitude_step_late;

    // Range pre-rotation, shift by n ln 2
    logic [SUM-1:0]   total_shifted;
    logic [SUM-1:0]   difference_shifted;
    logic [WIDTH-1:0] difference_spill;

    assign total_shifted = $signed(element[pair]) >>> steps_late;
    assign difference_shifted = lower[pair] << steps_late;
    assign difference_spill = (lower[pair][WIDTH-1:0] ^ {WIDTH{lower[pair][SUM-1]}}) & ~({WIDTH{1'b1}} >> steps_late);

    // Share one adder pair between the sum step (L and x) and the apply step (S' and D')
    logic [SUM:0]   augend;
    logic [SUM:0]   addend;
    logic [SUM:0]   rotated_x;
    logic [SUM:0]   rotated_y;
    logic [SUM-1:0] total;
    logic [SUM-1:0] difference;

    assign augend = prerotate_apply_late ? {total_shifted[SUM-1], total_shifted} : {{2{lower[pair][WIDTH-1]}}, lower[pair][WIDTH-1:0]};
    assign addend = prerotate_apply_late ? {difference_shifted[SUM-1], difference_shifted} : {{2{element[pair][WIDTH-1]}}, element[pair][WIDTH-1:0]};
    assign rotated_x = augend + addend;
    assign rotated_y = augend - addend;
    assign total = rotated_x[SUM-1:0];
    assign difference = rotated_y[SUM-1:0];

    always_comb begin
      pair_overflow[pair] = 1'b0;
      if (rotate_late && active && (x_sum[SUM-1] != x_sum[SUM-2] || y_sum[SUM-1] != y_sum[SUM-2])) begin
        pair_overflow[pair] = 1'b1;
      end
      if (prerotate_apply_late && (|difference_spill || rotated_x[SUM] != rotated_x[SUM-1] || rotated_y[SUM] != rotated_y[SUM-1])) begin
        pair_overflow[pair] = 1'b1;
      end
    end

    // Rotator pair
    logic pair_enable;
    logic pair_clk;

    if (pair == 0) begin : enable_real
      assign pair_enable = load_phase_late | load_magnitude_late | prerotate_apply_late | rotate_late;
    end else begin : enable_imaginary
      assign pair_enable = load_magnitude_late | prerotate_apply_late | (rotate_late & magnitude_step_late);
    end

    mmse_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (pair_enable),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    logic [WIDTH-1:0] x_held;
    logic [WIDTH-1:0] y_held;

    always_ff @(posedge pair_clk) begin
      if (rotate_late) begin
        x_held <= x_sum[WIDTH-1:0];
        y_held <= y_sum[WIDTH-1:0];
      end else if (load_phase_late) begin
        x_held <= negate_late ? -phase_real : phase_real;
        y_held <= negate_late ? -phase_imaginary : phase_imaginary;
      end else if (load_magnitude_late) begin
        x_held <= lower[pair][WIDTH-1:0];
        y_held <= element[pair][WIDTH-1:0];
      end else begin
        x_held <= rotated_x[SUM-1:1];
        y_held <= rotated_y[SUM-1:1];
      end
    end

    assign x[pair] = x_held;
    assign y[pair] = y_held;

    // Element of the vector, or the sum during pre-rotation
    logic element_enable;
    logic element_clk;

    assign element_enable = correct_phase_late | correct_magnitude_late | prerotate_sum_late;

    mmse_clock_gate u_element_gate (
      .clk         (clk),
      .enable      (element_enable),
      .test_enable (scan_en),
      .gated_clk   (element_clk)
    );

    logic [SUM-1:0] element_held;

    always_ff @(posedge element_clk) begin
      if (prerotate_sum_late) begin
        element_held <= total;
      end else begin
        element_held <= corrected[pair];
      end
    end

    assign element[pair] = element_held;

    // Factor entry, or the difference during pre-rotation
    logic lower_enable;
    logic lower_clk;

    assign lower_enable = capture_factor | correct_lower_late | prerotate_sum_late;

    mmse_clock_gate u_lower_gate (
      .clk         (clk),
      .enable      (lower_enable),
      .test_enable (scan_en),
      .gated_clk   (lower_clk)
    );

    logic [SUM-1:0] lower_held;

    always_ff @(posedge lower_clk) begin
      if (capture_factor) begin
        lower_held <= pair == 0 ? {factor_real[WIDTH-1], factor_real} : {factor_imaginary[WIDTH-1], factor_imaginary};
      end else if (prerotate_sum_late) begin
        lower_held <= difference;
      end else begin
        lower_held <= corrected[pair];
      end
    end

    assign lower[pair] = lower_held;

  end

  // Gain correction, two values a cycle, each selected by its pair's copies
  // of the correction controls

  always_comb begin
    if (correct_magnitude_real_copy) begin
      correct_input[0] = y[0];
    end else begin
      correct_input[0] = x[0];
    end
    if (correct_magnitude_imaginary_copy) begin
      correct_input[1] = y[1];
    end else if (correct_phase_copy) begin
      correct_input[1] = y[0];
    end else begin
      correct_input[1] = x[1];
    end
  end

  assign corrected[0] = gain_correct(correct_input[0], real_hyperbolic_copy);
  assign corrected[1] = gain_correct(correct_input[1], imaginary_hyperbolic_copy);
  assign corrected_overflow[0] = corrected[0][SUM-1] != corrected[0][SUM-2];
  assign corrected_overflow[1] = corrected[1][SUM-1] != corrected[1][SUM-2];

  // Overflow beside the datapath
  logic overflow_event;

  always_comb begin
    overflow_event = |pair_overflow;
    if (load_phase_late && negate_late && (phase_real == MOST_NEGATIVE || phase_imaginary == MOST_NEGATIVE)) begin
      overflow_event = 1'b1;
    end
    if ((correct_phase_late || correct_magnitude_late || correct_lower_late) && |corrected_overflow) begin
      overflow_event = 1'b1;
    end
  end

  // Register the events before the sticky flag to keep the corrector path
  // short. The event register takes the follow gate's clock, beside the
  // rotators that feed it. Every event needs a delayed control, which opens
  // that gate, and the register is loaded again in the cycle of start,
  // ahead of the flag's clear, so a value held while the gate is shut never
  // reaches the flag.
  logic overflow_seen;

  always_ff @(posedge follow_clk) begin
    overflow_seen <= overflow_event;
  end

  always_ff @(posedge clk) begin
    overflow <= (overflow & ~start_late) | overflow_seen;
  end

  assign element_real = element[0][WIDTH-1:0];
  assign element_imaginary = element[1][WIDTH-1:0];
  assign lower_real = lower[0][WIDTH-1:0];
  assign lower_imaginary = lower[1][WIDTH-1:0];

endmodule
