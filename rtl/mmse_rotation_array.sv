// Rotation array

module mmse_rotation_array
  import mmse_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // admission
  input  logic             admit,
  input  logic [7:0]       admit_group,
  input  logic [127:0]     admit_update,
  input  logic [127:0]     admit_downdate,
  input  logic [1:0]       uv_shift,
  output logic             admit_ready,
  output logic             idle,

  // factor reads
  output logic [3:0]       read_enable,
  output logic [3:0][7:0]  read_group,
  input  logic [127:0]     read_data0,
  input  logic [95:0]      read_data1,
  input  logic [63:0]      read_data2,
  input  logic [31:0]      read_data3,

  // factor write-back
  output logic [3:0]       write_request,
  output logic [3:0][7:0]  write_group,
  output logic [127:0]     write_data0,
  output logic [95:0]      write_data1,
  output logic [63:0]      write_data2,
  output logic [31:0]      write_data3,
  input  logic [3:0]       write_grant,

  // verdict of the oldest admitted group
  output logic             verdict_valid,
  output logic [7:0]       verdict_group,
  output logic             verdict_kept,
  output logic             verdict_overflow,
  input  logic             verdict_commit,
  input  logic             verdict_cancel,

  // committed group done
  output logic             stored,
  output logic [7:0]       stored_group,
  output logic             stored_kept,

  // reciprocal for the initialisation sweep
  input  logic             init_recip_request,
  input  logic [14:0]      init_recip_operand,
  output logic             init_recip_done,
  output logic [15:0]      init_recip_result
);

  // Issue counts of each step. A column closes once its cells' overflow flags
  // have settled, which takes two cycles longer with off-diagonal cells.
  localparam int LAST_ROTATION = 18;
  localparam int CORRECT_COUNT = 19;
  localparam int HYPERBOLIC_CORRECT_COUNT = 20;
  localparam int PASS_COUNT = 21;
  localparam int DONE_COUNT = 25;
  localparam int LAST_DONE_COUNT = 23;

  // Cycles from admission to the verdict and to the close of column 0. A new
  // group's column 0 closes no earlier than the previous group's verdict.
  localparam int VERDICT_LATENCY = 211;
  localparam int COLUMN0_LATENCY = 85;
  localparam int SPACING = VERDICT_LATENCY - COLUMN0_LATENCY;

  typedef enum logic [2:0] {
    IDLE,
    U_PHASE,
    U_MAGNITUDE,
    V_WAIT,
    V_PHASE,
    V_MAGNITUDE
  } stage_t;

  // Look up the shift of a hyperbolic micro-rotation
  function automatic logic [4:0] hyperbolic_shift(input logic [4:0] iteration);
    logic [4:0] amount;
    case (iteration)
      5'd0: amount = 5'd1;
      5'd1: amount = 5'd2;
      5'd2: amount = 5'd3;
      5'd3: amount = 5'd4;
      5'd4: amount = 5'd4;
      5'd5: amount = 5'd5;
      5'd6: amount = 5'd6;
      5'd7: amount = 5'd7;
      5'd8: amount = 5'd8;
      5'd9: amount = 5'd9;
      5'd10: amount = 5'd10;
      5'd11: amount = 5'd11;
      5'd12: amount = 5'd12;
      5'd13: amount = 5'd13;
      5'd14: amount = 5'd13;
      5'd15: amount = 5'd14;
      5'd16: amount = 5'd15;
      default: amount = 5'd16;
    endcase
    return amount;
  endfunction

  // Scale an input entry by 4 / 2^UV_SHIFT, rounding half up
  function automatic logic [WIDTH-1:0] scale_input(input logic [15:0] entry, input logic [1:0] shift);
    logic [15:0]      halved;
    logic [WIDTH-1:0] scaled;
    halved = {entry[15], entry[15:1]} + 16'(entry[0]);
    case (shift)
      2'd0: scaled = {{2{entry[15]}}, entry, 2'b00};
      2'd1: scaled = {{3{entry[15]}}, entry, 1'b0};
      2'd2: scaled = {{4{entry[15]}}, entry};
      default: scaled = {{4{halved[15]}}, halved};
    endcase
    return scaled;
  endfunction

  // Widen a stored entry to the datapath
  function automatic logic [WIDTH-1:0] widen(input logic [15:0] entry);
    return {{2{entry[15]}}, entry, 2'b00};
  endfunction

  // Round a datapath value to a stored entry, saturating
  function automatic logic [15:0] narrow(input logic [WIDTH-1:0] value);
    logic [WIDTH:0] biased;
    logic [15:0]    entry;
    biased = {value[WIDTH-1], value} + (WIDTH + 1)'(2);
    entry = biased[17:2];
    if (biased[WIDTH] && !(&biased[WIDTH-1:17])) begin
      entry = 16'h8000;
    end else if (!biased[WIDTH] && |biased[WIDTH-1:17]) begin
      entry = 16'h7fff;
    end
    return entry;
  endfunction

  // The checks below judge nothing before the first core reset, since until
  // then every register holds the simulator's start value
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // Group records, two slots
  logic [1:0] record_valid;
  logic [1:0] record_ready;
  logic [1:0] record_kept;
  logic [1:0] record_overflow;
  logic [1:0] record_committed;
  logic [7:0] record_group [2];
  logic       head;
  logic [1:0] record_count;
  logic       admit_slot;

  assign record_count = {1'b0, record_valid[0]} + {1'b0, record_valid[1]};
  assign admit_slot = record_valid[head] ? ~head : head;

  // Capture the downdate at admission, already scaled, so that column 0
  // switches to it without a multiplexer and scaler in front of its cells
  logic [WIDTH-1:0] downdate_real_held [4];
  logic [WIDTH-1:0] downdate_imaginary_held [4];
  logic             admit_clk;

  mmse_clock_gate u_admit_gate (
    .clk         (clk),
    .enable      (admit),
    .test_enable (scan_en),
    .gated_clk   (admit_clk)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : downdate
    always_ff @(posedge admit_clk) begin
      downdate_real_held[lane] <= scale_input(admit_downdate[32*lane +: 16], uv_shift);
      downdate_imaginary_held[lane] <= scale_input(admit_downdate[32*lane + 16 +: 16], uv_shift);
    end
  end

  // Column hand-over
  logic [2:0]       u_pass;
  logic [2:0]       v_pass;
  logic [3:0]       column_done;
  logic [3:0]       column_slot;
  logic [2:0]       fold_overflow;
  logic [2:0]       fold_indefinite;
  logic [3:0]       column_overflow_now;
  logic [3:0]       column_indefinite_now;
  logic             column0_downdate;
  logic             column0_switch;
  logic [WIDTH-1:0] element_real [4][4];
  logic [WIDTH-1:0] element_imaginary [4][4];
  logic [WIDTH-1:0] lower_real [4][4];
  logic [WIDTH-1:0] lower_imaginary [4][4];
  logic [WIDTH-1:0] diagonal [4];
  logic [WIDTH-1:0] source_real [4];
  logic [WIDTH-1:0] source_imaginary [4];
  logic [127:0]     read_word [4];

  // Result registers and write-back
  logic [3:0]       result_valid;
  logic [3:0]       result_slot;
  logic [3:0]       recip_valid;
  logic [3:0]       pending_transfer;
  logic [3:0]       pending_slot;
  logic [3:0]       written;
  logic [3:0]       transfer;
  logic [3:0]       discard_column;
  logic [3:0]       recip_done;
  logic [3:0][15:0] recip_operand;
  logic [15:0]      recip_result;
  logic             answer;
  logic             discard;
  logic             complete;
  logic             pop;

  assign read_word[0] = read_data0;
  assign read_word[1] = {32'd0, read_data1};
  assign read_word[2] = {64'd0, read_data2};
  assign read_word[3] = {96'd0, read_data3};

  // Column 0 operands, scaled: the update from admission, and the downdate
  // from the second cycle of the update's magnitude step, when column0_downdate
  // rises. Each cell's load then starts from a register.
  logic source_enable;
  logic source_clk;

  assign source_enable = admit | column0_switch;

  mmse_clock_gate u_source_gate (
    .clk         (clk),
    .enable      (source_enable),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : source
    always_ff @(posedge source_clk) begin
      if (admit) begin
        source_real[lane] <= scale_input(admit_update[32*lane +: 16], uv_shift);
        source_imaginary[lane] <= scale_input(admit_update[32*lane + 16 +: 16], uv_shift);
      end else begin
        source_real[lane] <= downdate_real_held[lane];
        source_imaginary[lane] <= downdate_imaginary_held[lane];
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : column
    stage_t     stage;
    logic [4:0] count;
    logic       slot;
    logic       u_go;
    logic       v_available;
    logic       indefinite_flag;
    logic       diagonal_indefinite;
    logic       diagonal_overflow;
    logic       diagonal_small;
    logic [3:0] cell_overflow;

    if (k == 0) begin : first
      assign u_go = admit;
      assign v_available = 1'b1;

      // Switch the column 0 operands to the downdate during the update's magnitude step
      assign column0_switch = stage == U_MAGNITUDE && !column0_downdate;

      always_ff @(posedge clk) begin
        if (reset || admit) begin
          column0_downdate <= 1'b0;
        end else if (stage == U_MAGNITUDE) begin
          column0_downdate <= 1'b1;
        end
      end
    end else begin : later
      logic v_ready;
      logic v_start;

      assign u_go = u_pass[k-1];
      assign v_start = v_available & ((stage == U_MAGNITUDE && count == 5'(CORRECT_COUNT)) || stage == V_WAIT);
      assign v_available = v_ready | v_pass[k-1];

      // Remember that the previous column has passed on the downdate
      always_ff @(posedge clk) begin
        if (reset || v_start) begin
          v_ready <= 1'b0;
        end else if (v_pass[k-1]) begin
          v_ready <= 1'b1;
        end
      end
    end

    // Tell the next column that the update has passed
    if (k < 3) begin : pass
      logic u_passed;

      always_ff @(posedge clk) begin
        if (reset) begin
          u_passed <= 1'b0;
        end else begin
          u_passed <= stage == U_MAGNITUDE && count == 5'(CORRECT_COUNT);
        end
      end

      assign u_pass[k] = u_passed;
      assign v_pass[k] = stage == V_MAGNITUDE && count == 5'(PASS_COUNT);
    end

    // Step sequencer
    always_ff @(posedge clk) begin
      if (reset) begin
        stage <= IDLE;
        count <= '0;
        slot <= 1'b0;
      end else begin
        count <= count + 5'd1;
        case (stage)
          IDLE: begin
            count <= '0;
            if (u_go) begin
              stage <= U_PHASE;
              slot <= k == 0 ? admit_slot : column_slot[k > 0 ? k - 1 : 0];
            end
          end
          U_PHASE: begin
            if (count == 5'(CORRECT_COUNT)) begin
              stage <= U_MAGNITUDE;
              count <= '0;
            end
          end
          U_MAGNITUDE: begin
            if (count == 5'(CORRECT_COUNT)) begin
              stage <= v_available ? V_PHASE : V_WAIT;
              count <= '0;
            end
          end
          V_WAIT: begin
            count <= '0;
            if (v_available) begin
              stage <= V_PHASE;
            end
          end
          V_PHASE: begin
            if (count == 5'(CORRECT_COUNT)) begin
              stage <= V_MAGNITUDE;
              count <= '0;
            end
          end
          default: begin
            if (column_done[k]) begin
              stage <= IDLE;
              count <= '0;
            end
          end
        endcase
      end
    end

    // Check that the spacing rule keeps a column free for the next group
    always_ff @(posedge clk) begin
      if (checks_armed && !reset && u_go) begin
        assert (stage == IDLE);
      end
      if (checks_armed && !reset && column_done[k]) begin
        assert (!pending_transfer[k]);
      end
    end

    assign column_slot[k] = slot;
    assign column_done[k] = stage == V_MAGNITUDE && count == 5'(k == 3 ? LAST_DONE_COUNT : DONE_COUNT);

    // Decode the next step control
    logic       issue_start;
    logic       issue_read;
    logic       issue_capture;
    logic       issue_load_phase;
    logic       issue_load_magnitude;
    logic       issue_prerotate_sum;
    logic       issue_prerotate_apply;
    logic       issue_rotate;
    logic       issue_magnitude_step;
    logic       issue_hyperbolic;
    logic [4:0] issue_shift;
    logic       issue_correct_phase;
    logic       issue_correct_magnitude;
    logic       rotating;

    assign rotating = count >= 5'd1 && count <= 5'(LAST_ROTATION);

    always_comb begin
      issue_start = 1'b0;
      issue_read = 1'b0;
      issue_capture = 1'b0;
      issue_load_phase = 1'b0;
      issue_load_magnitude = 1'b0;
      issue_prerotate_sum = 1'b0;
      issue_prerotate_apply = 1'b0;
      issue_rotate = 1'b0;
      issue_magnitude_step = 1'b0;
      issue_hyperbolic = 1'b0;
      issue_shift = count - 5'd1;
      issue_correct_phase = 1'b0;
      issue_correct_magnitude = 1'b0;
      case (stage)
        U_PHASE, V_PHASE: begin
          issue_start = stage == U_PHASE && count == 5'd0;
          issue_read = issue_start;
          issue_capture = stage == U_PHASE && count == 5'd1;
          issue_load_phase = count == 5'd0;
          issue_rotate = rotating;
          issue_correct_phase = count == 5'(CORRECT_COUNT);
        end
        U_MAGNITUDE: begin
          issue_load_magnitude = count == 5'd0;
          issue_rotate = rotating;
          issue_magnitude_step = 1'b1;
          issue_correct_magnitude = count == 5'(CORRECT_COUNT);
        end
        V_MAGNITUDE: begin
          issue_prerotate_sum = count == 5'd0;
          issue_prerotate_apply = count == 5'd1;
          issue_rotate = count >= 5'd2 && count <= 5'(LAST_ROTATION + 1);
          issue_magnitude_step = 1'b1;
          issue_hyperbolic = 1'b1;
          issue_shift = hyperbolic_shift(count - 5'd2);
          issue_correct_magnitude = count == 5'(HYPERBOLIC_CORRECT_COUNT);
        end
        default: begin
        end
      endcase
    end

    // Step control registers
    logic       start;
    logic       capture_factor;
    logic       load_phase;
    logic       load_magnitude;
    logic       prerotate_sum;
    logic       prerotate_apply;
    logic       rotate;
    logic       hyperbolic;
    logic [4:0] shift;
    logic       correct_phase;
    logic       correct_magnitude;

    // Column 3 has no off-diagonal cells and leaves their controls open
    /* verilator lint_off UNUSEDSIGNAL */
    logic       magnitude_step;
    logic       correct_lower;
    logic       direction_sign;
    logic       negate;
    logic [3:0] steps;
    /* verilator lint_on UNUSEDSIGNAL */
    logic       read;
    logic [7:0] group;

    always_ff @(posedge clk) begin
      if (reset) begin
        start <= 1'b0;
        read <= 1'b0;
        capture_factor <= 1'b0;
        load_phase <= 1'b0;
        load_magnitude <= 1'b0;
        prerotate_sum <= 1'b0;
        prerotate_apply <= 1'b0;
        rotate <= 1'b0;
        magnitude_step <= 1'b0;
        hyperbolic <= 1'b0;
        correct_phase <= 1'b0;
        correct_magnitude <= 1'b0;
        correct_lower <= 1'b0;
      end else begin
        start <= issue_start;
        read <= issue_read;
        capture_factor <= issue_capture;
        load_phase <= issue_load_phase;
        load_magnitude <= issue_load_magnitude;
        prerotate_sum <= issue_prerotate_sum;
        prerotate_apply <= issue_prerotate_apply;
        rotate <= issue_rotate;
        magnitude_step <= issue_magnitude_step;
        hyperbolic <= issue_hyperbolic;
        correct_phase <= issue_correct_phase;
        correct_magnitude <= issue_correct_magnitude;
        correct_lower <= correct_magnitude;
      end
      shift <= issue_shift;
      group <= record_group[slot];
    end

    // The diagonal cell's sign test reads its operands, not the shared
    // adder, which holds only while the two pre-rotation steps never
    // coincide (both decode one count register)
    always_ff @(posedge clk) begin
      if (checks_armed && !reset) begin
        assert (!(prerotate_sum && prerotate_apply));
      end
    end

    assign read_group[k] = group;
    assign read_enable[k] = read;

    // Give the diagonal cell its own copies of the shift and mode for each
    // adder and for the corrector, each on a gate that opens only for the
    // steps that read it. The step-control registers are on the ungated
    // tree, and their fan-out into both rotators and the corrector was the
    // longest way into the diagonal's registers (route-4 timed at 1.111 ns).
    logic x_shift_clk;
    logic y_shift_clk;
    logic correct_mode_clk;

    mmse_clock_gate u_x_shift_gate (
      .clk         (clk),
      .enable      (issue_rotate),
      .test_enable (scan_en),
      .gated_clk   (x_shift_clk)
    );

    mmse_clock_gate u_y_shift_gate (
      .clk         (clk),
      .enable      (issue_rotate),
      .test_enable (scan_en),
      .gated_clk   (y_shift_clk)
    );

    mmse_clock_gate u_correct_mode_gate (
      .clk         (clk),
      .enable      (issue_correct_phase | issue_correct_magnitude),
      .test_enable (scan_en),
      .gated_clk   (correct_mode_clk)
    );

    logic [4:0] diagonal_x_shift;
    logic [4:0] diagonal_y_shift;
    logic       diagonal_rotate_hyperbolic;
    logic       diagonal_correct_hyperbolic;

    always_ff @(posedge x_shift_clk) begin
      diagonal_x_shift <= issue_shift;
      diagonal_rotate_hyperbolic <= issue_hyperbolic;
    end

    always_ff @(posedge y_shift_clk) begin
      diagonal_y_shift <= issue_shift;
    end

    always_ff @(posedge correct_mode_clk) begin
      diagonal_correct_hyperbolic <= issue_hyperbolic;
    end

    // Diagonal cell
    mmse_cordic_diag u_diagonal (
      .clk               (clk),
      .scan_en           (scan_en),
      .start             (start),
      .capture_factor    (capture_factor),
      .load_phase        (load_phase),
      .load_magnitude    (load_magnitude),
      .prerotate_sum     (prerotate_sum),
      .prerotate_apply   (prerotate_apply),
      .rotate            (rotate),
      .rotate_hyperbolic (diagonal_rotate_hyperbolic),
      .correct_hyperbolic (diagonal_correct_hyperbolic),
      .x_shift           (diagonal_x_shift),
      .y_shift           (diagonal_y_shift),
      .correct_phase     (correct_phase),
      .correct_magnitude (correct_magnitude),
      .factor            (widen(read_word[k][15:0])),
      .phase_real        (k == 0 ? source_real[0] : element_real[k][k > 0 ? k - 1 : 0]),
      .phase_imaginary   (k == 0 ? source_imaginary[0] : element_imaginary[k][k > 0 ? k - 1 : 0]),
      .direction_sign    (direction_sign),
      .negate            (negate),
      .steps             (steps),
      .diagonal          (diagonal[k]),
      .indefinite        (diagonal_indefinite),
      .overflow          (diagonal_overflow)
    );

    // Off-diagonal cells below the diagonal
    assign cell_overflow[k] = diagonal_overflow;

    for (genvar i = 0; i < 4; i++) begin : row
      if (i < k) begin : above
        assign cell_overflow[i] = 1'b0;
      end else if (i > k) begin : below
        localparam int FIELD = 16 + 32 * (i - k - 1);

        mmse_cordic_offdiag u_offdiagonal (
          .clk               (clk),
          .scan_en           (scan_en),
          .start             (start),
          .load_phase        (load_phase),
          .load_magnitude    (load_magnitude),
          .prerotate_sum     (prerotate_sum),
          .prerotate_apply   (prerotate_apply),
          .rotate            (rotate),
          .magnitude_step    (magnitude_step),
          .hyperbolic        (hyperbolic),
          .shift             (shift),
          .correct_phase     (correct_phase),
          .correct_magnitude (correct_magnitude),
          .correct_lower     (correct_lower),
          .capture_factor    (capture_factor),
          .direction_sign    (direction_sign),
          .negate            (negate),
          .steps             (steps),
          .factor_real       (widen(read_word[k][FIELD +: 16])),
          .factor_imaginary  (widen(read_word[k][FIELD + 16 +: 16])),
          .phase_real        (k == 0 ? source_real[i] : element_real[i][k > 0 ? k - 1 : 0]),
          .phase_imaginary   (k == 0 ? source_imaginary[i] : element_imaginary[i][k > 0 ? k - 1 : 0]),
          .element_real      (element_real[i][k]),
          .element_imaginary (element_imaginary[i][k]),
          .lower_real        (lower_real[i][k]),
          .lower_imaginary   (lower_imaginary[i][k]),
          .overflow          (cell_overflow[i])
        );
      end
    end

    // Definiteness and overflow of the group in this column
    assign diagonal_small = diagonal[k][WIDTH-1] | ~|diagonal[k][WIDTH-2:1];
    assign column_overflow_now[k] = |cell_overflow | (k > 0 ? fold_overflow[k > 0 ? k - 1 : 0] : 1'b0);
    assign column_indefinite_now[k] = indefinite_flag | diagonal_small | (k > 0 ? fold_indefinite[k > 0 ? k - 1 : 0] : 1'b0);

    always_ff @(posedge clk) begin
      if (reset) begin
        indefinite_flag <= 1'b0;
      end else begin
        indefinite_flag <= (indefinite_flag & ~issue_start) | diagonal_indefinite;
      end
    end

    // Hand the group's flags to the next column
    if (k < 3) begin : fold
      logic folded_overflow;
      logic folded_indefinite;

      always_ff @(posedge clk) begin
        if (reset) begin
          folded_overflow <= 1'b0;
          folded_indefinite <= 1'b0;
        end else if (column_done[k]) begin
          folded_overflow <= column_overflow_now[k];
          folded_indefinite <= column_indefinite_now[k];
        end
      end

      assign fold_overflow[k] = folded_overflow;
      assign fold_indefinite[k] = folded_indefinite;
    end

    // Result register, rounded entries below the reciprocal
    localparam int BITS = 32 * (4 - k);

    logic [BITS-1:0]  word;
    logic [BITS-17:0] entries;
    logic [BITS-17:0] entries_held;
    logic [15:0]      recip_held;
    logic             transfer_clk;
    logic             recip_clk;

    assign entries[15:0] = narrow(diagonal[k]);

    for (genvar i = k + 1; i < 4; i++) begin : pack
      assign entries[16 + 32 * (i - k - 1) +: 16] = narrow(lower_real[i][k]);
      assign entries[32 + 32 * (i - k - 1) +: 16] = narrow(lower_imaginary[i][k]);
    end

    mmse_clock_gate u_transfer_gate (
      .clk         (clk),
      .enable      (transfer[k]),
      .test_enable (scan_en),
      .gated_clk   (transfer_clk)
    );

    always_ff @(posedge transfer_clk) begin
      entries_held <= entries;
    end

    mmse_clock_gate u_recip_gate (
      .clk         (clk),
      .enable      (recip_done[k]),
      .test_enable (scan_en),
      .gated_clk   (recip_clk)
    );

    always_ff @(posedge recip_clk) begin
      recip_held <= recip_result;
    end

    assign word = {recip_held, entries_held};
    assign recip_operand[k] = entries_held[15:0];
  end

  assign write_data0 = column[0].word;
  assign write_data1 = column[1].word;
  assign write_data2 = column[2].word;
  assign write_data3 = column[3].word;

  mmse_reciprocal u_reciprocal (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .column_request (transfer),
    .column_cancel  (discard_column),
    .column_operand (recip_operand),
    .column_done    (recip_done),
    .result         (recip_result),
    .init_request   (init_recip_request),
    .init_operand   (init_recip_operand),
    .init_done      (init_recip_done),
    .init_result    (init_recip_result)
  );

  // Verdict answers
  assign answer = verdict_valid & (verdict_commit | verdict_cancel);
  assign discard = verdict_valid & (verdict_cancel | (verdict_commit & verdict_kept));
  assign complete = record_valid[head] & record_committed[head] & (&written);
  assign pop = discard | complete;

  for (genvar k = 0; k < 4; k++) begin : result
    assign transfer[k] = (column_done[k] | (pending_transfer[k] & ~(discard & pending_slot[k] == head))) & ~result_valid[k];
    assign discard_column[k] = discard & result_valid[k] & (result_slot[k] == head);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= '0;
      result_slot <= '0;
      recip_valid <= '0;
      pending_transfer <= '0;
      pending_slot <= '0;
      written <= '0;
      write_request <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin

        // Move finished columns into the result registers
        if (transfer[k]) begin
          result_valid[k] <= 1'b1;
          result_slot[k] <= column_done[k] ? column_slot[k] : pending_slot[k];
          recip_valid[k] <= 1'b0;
          pending_transfer[k] <= 1'b0;
        end else if (column_done[k]) begin
          pending_transfer[k] <= 1'b1;
          pending_slot[k] <= column_slot[k];
        end
        if (recip_done[k]) begin
          recip_valid[k] <= 1'b1;
        end

        // Write committed columns once their reciprocal is known
        if (write_request[k] && write_grant[k]) begin
          write_request[k] <= 1'b0;
          result_valid[k] <= 1'b0;
          written[k] <= 1'b1;
        end else if (result_valid[k] && recip_valid[k] && record_committed[result_slot[k]] && record_valid[result_slot[k]]) begin
          write_request[k] <= 1'b1;
        end

        // Drop the columns of a cancelled or kept group
        if (discard_column[k]) begin
          result_valid[k] <= 1'b0;
        end
        if (discard && pending_transfer[k] && pending_slot[k] == head) begin
          pending_transfer[k] <= 1'b0;
        end
      end
      if (complete) begin
        written <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      write_group[k] <= record_group[result_slot[k]];
    end
  end

  // Group records
  logic spacing_done;
  logic [7:0] since_admission;

  assign spacing_done = since_admission >= 8'(SPACING - 2);

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= '0;
      record_ready <= '0;
      record_kept <= '0;
      record_overflow <= '0;
      record_committed <= '0;
      head <= 1'b0;
      since_admission <= '0;
      verdict_valid <= 1'b0;
      verdict_group <= '0;
      verdict_kept <= 1'b0;
      verdict_overflow <= 1'b0;
      stored <= 1'b0;
      stored_group <= '0;
      stored_kept <= 1'b0;
      admit_ready <= 1'b0;
      idle <= 1'b0;
    end else begin

      // Record a verdict when column 3 closes
      if (column_done[3]) begin
        record_ready[column_slot[3]] <= 1'b1;
        record_kept[column_slot[3]] <= column_overflow_now[3] | column_indefinite_now[3];
        record_overflow[column_slot[3]] <= column_overflow_now[3] & ~column_indefinite_now[3];
      end

      // Present the oldest verdict until it is answered
      if (answer) begin
        verdict_valid <= 1'b0;
      end else if (!verdict_valid && record_valid[head] && record_ready[head] && !record_committed[head]) begin
        verdict_valid <= 1'b1;
        verdict_group <= record_group[head];
        verdict_kept <= record_kept[head];
        verdict_overflow <= record_overflow[head];
      end
      if (verdict_valid && verdict_commit && !verdict_kept) begin
        record_committed[head] <= 1'b1;
      end

      // Report a stored or kept group
      stored <= complete | (verdict_valid & verdict_commit & verdict_kept);
      stored_group <= record_group[head];
      stored_kept <= ~complete;

      // Retire the oldest record
      if (pop) begin
        record_valid[head] <= 1'b0;
        record_ready[head] <= 1'b0;
        record_committed[head] <= 1'b0;
        head <= ~head;
      end

      // Open a record at admission
      if (admit) begin
        record_valid[admit_slot] <= 1'b1;
        record_ready[admit_slot] <= 1'b0;
        record_committed[admit_slot] <= 1'b0;
        since_admission <= '0;
      end else if (since_admission != 8'hff) begin
        since_admission <= since_admission + 8'd1;
      end

      admit_ready <= ~admit & (record_count < 2'd2) & (record_count == 2'd0 | spacing_done) & ~|pending_transfer;
      idle <= ~admit & (record_count == 2'd0);
    end
  end

  always_ff @(posedge admit_clk) begin
    record_group[admit_slot] <= admit_group;
  end

  // Check the handshakes
  always_ff @(posedge clk) begin
    if (checks_armed && !reset && admit) begin
      assert (admit_ready);
    end
    if (checks_armed && !reset && (verdict_commit || verdict_cancel)) begin
      assert (verdict_valid);
    end
  end

endmodule
