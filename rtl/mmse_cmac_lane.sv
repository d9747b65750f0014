// Complex multiply-accumulate lane

module mmse_cmac_lane (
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
  input  logic [127:0] source_data,
  output logic [127:0] result_data,
  output logic         saturated
);

  // Work registers per vector and element: y, then the running sum, then the solution
  logic [3:0][3:0][17:0] work_real;
  logic [3:0][3:0][17:0] work_imaginary;

  function automatic logic [15:0] saturate_sum(input logic [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      return value[15:0];
    end
    return value[17] ? 16'h8000 : 16'h7fff;
  endfunction

  // Top bits of an 18-bit sum that does not fit 16 bits
  function automatic logic clipped(input logic [2:0] top);
    return top != 3'b000 && top != 3'b111;
  endfunction

  function automatic logic [15:0] saturate_product(input logic [32:0] value);
    if (value[32:15] == {18{value[32]}}) begin
      return value[15:0];
    end
    return value[32] ? 16'h8000 : 16'h7fff;
  endfunction

  function automatic logic [30:0] round_constant(input logic [4:0] shift);
    logic [30:0] constant;
    constant = '0;
    for (int position = 0; position < 31; position++) begin
      if (shift == 5'(position + 1)) begin
        constant[position] = 1'b1;
      end
    end
    return constant;
  endfunction

  // Bit k is set when total bit 15 + k must match the sign after a shift right by shift
  function automatic logic [16:0] sign_mask(input logic [4:0] shift);
    logic [16:0] mask;
    for (int position = 0; position < 17; position++) begin
      mask[position] = 5'(position) >= shift;
    end
    return mask;
  endfunction

  // Low 16 bits of an arithmetic shift right, the largest step first
  function automatic logic [15:0] shift_window(input logic [32:0] value, input logic [4:0] shift);
    logic [30:0] step16;
    logic [22:0] step8;
    logic [18:0] step4;
    logic [16:0] step2;
    logic [15:0] step1;
    step16 = shift[4] ? {{14{value[32]}}, value[32:16]} : value[30:0];
    step8 = shift[3] ? step16[30:8] : step16[22:0];
    step4 = shift[2] ? step8[22:4] : step8[18:0];
    step2 = shift[1] ? step4[18:2] : step4[16:0];
    step1 = shift[0] ? step2[16:1] : step2[15:0];
    return step1;
  endfunction

  // Pick the vector element
  logic [31:0] source_element;
  logic [17:0] element_real;
  logic [17:0] element_imaginary;
  logic [15:0] operand_real;
  logic [15:0] operand_imaginary;

  assign source_element = source_data[{slot_element, 5'd0} +: 32];

  // Take the first slot's element from the source word, which is loaded in the same cycle
  always_comb begin
    if (slot_first) begin
      element_real = {{2{source_element[15]}}, source_element[15:0]};
      element_imaginary = {{2{source_element[31]}}, source_element[31:16]};
    end else begin
      element_real = work_real[phase][slot_element];
      element_imaginary = work_imaginary[phase][slot_element];
    end
  end

  assign operand_real = saturate_sum(element_real);
  assign operand_imaginary = saturate_sum(element_imaginary);

  // Multiplier operands
  logic        multiply_clk;
  logic        multiply_valid;
  logic        multiply_scale;
  logic        multiply_imaginary;
  logic [1:0]  multiply_row;
  logic [1:0]  multiply_vector;
  logic [4:0]  multiply_shift;
  logic [15:0] multiply_coefficient0;
  logic [16:0] multiply_coefficient1;
  logic [15:0] multiply_operand0;
  logic [15:0] multiply_operand1;

  mmse_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (slot_valid),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= slot_valid;
    end
  end

  // Swap the operand parts for the imaginary part of a product
  always_ff @(posedge multiply_clk) begin
    multiply_scale <= slot_scale;
    multiply_imaginary <= slot_imaginary;
    multiply_row <= slot_row;
    multiply_vector <= phase;
    multiply_shift <= slot_shift;
    multiply_coefficient0 <= slot_coefficient0;
    multiply_coefficient1 <= slot_coefficient1;
    multiply_operand0 <= slot_imaginary ? operand_imaginary : operand_real;
    multiply_operand1 <= slot_imaginary ? operand_real : operand_imaginary;
  end

  // Multiply by each operand byte
  logic signed [23:0] high0;
  logic signed [23:0] low0;
  logic signed [23:0] high1;
  logic signed [23:0] low1;

  assign high0 = signed'(multiply_coefficient0) * signed'(multiply_operand0[15:8]);
  assign low0 = signed'(multiply_coefficient0) * signed'({1'b0, multiply_operand0[7:0]});
  assign high1 = signed'(multiply_coefficient1) * signed'(multiply_operand1[15:8]);
  assign low1 = signed'(multiply_coefficient1) * signed'({1'b0, multiply_operand1[7:0]});

  logic               sum_clk;
  logic               sum_valid;
  logic               sum_scale;
  logic               sum_imaginary;
  logic [1:0]         sum_row;
  logic [1:0]         sum_vector;
  logic [4:0]         sum_shift;
  logic signed [23:0] sum_high0;
  logic signed [23:0] sum_low0;
  logic signed [23:0] sum_high1;
  logic signed [23:0] sum_low1;
  logic [30:0]        sum_round;

  mmse_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (multiply_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= multiply_valid;
    end
  end

  always_ff @(posedge sum_clk) begin
    sum_scale <= multiply_scale;
    sum_imaginary <= multiply_imaginary;
    sum_row <= multiply_row;
    sum_vector <= multiply_vector;
    sum_shift <= multiply_shift;
    sum_high0 <= high0;
    sum_low0 <= low0;
    sum_high1 <= high1;
    sum_low1 <= low1;
    sum_round <= round_constant(multiply_shift);
  end

  // Join the byte products, with the rounding constant of the following shift
  logic signed [32:0] term_high0;
  logic signed [32:0] term_low0;
  logic signed [32:0] term_high1;
  logic signed [32:0] term_low1;
  logic signed [32:0] term_round;
  logic signed [32:0] pair_high1;
  logic signed [32:0] pair_low1;
  logic signed [32:0] total0;
  logic signed [31:0] total1;

  assign term_high0 = 33'(signed'({sum_high0, 8'd0}));
  assign term_low0 = 33'(sum_low0);
  assign term_high1 = 33'(signed'({sum_high1, 8'd0}));
  assign term_low1 = 33'(sum_low1);
  assign term_round = 33'(sum_round);

  // Add both products for a complex part, keep them apart for a scaling
  assign pair_high1 = sum_scale ? 33'sd0 : term_high1;
  assign pair_low1 = sum_scale ? 33'sd0 : term_low1;
  assign total0 = term_high0 + term_low0 + pair_high1 + pair_low1 + term_round;
  assign total1 = term_high1[31:0] + term_low1[31:0] + term_round[31:0];

  logic               round_clk;
  logic               round_valid;
  logic               round_scale;
  logic               round_imaginary;
  logic [1:0]         round_row;
  logic [1:0]         round_vector;
  logic [4:0]         round_shift;
  logic [16:0]        round_sign_mask;
  logic signed [32:0] round_total0;
  logic signed [31:0] round_total1;
  logic [17:0]        round_sum;
  logic               round_sum_clipped;

  mmse_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= sum_valid;
    end
  end

  // Fetch the running sum of the row here, away from the accumulate adder
  always_ff @(posedge round_clk) begin
    round_scale <= sum_scale;
    round_imaginary <= sum_imaginary;
    round_row <= sum_row;
    round_vector <= sum_vector;
    round_shift <= sum_shift;
    round_sign_mask <= sign_mask(sum_shift);
    round_total0 <= total0;
    round_total1 <= total1;
    round_sum <= sum_imaginary ? work_imaginary[sum_vector][sum_row] : work_real[sum_vector][sum_row];
    round_sum_clipped <= clipped(work_imaginary[sum_vector][sum_row][17:15]);
  end

  // Round and saturate
  logic [15:0] window0;
  logic [15:0] window1;
  logic        overflow0;
  logic        overflow1;
  logic [15:0] limit0;
  logic [15:0] limit1;
  logic [15:0] result0;
  logic [15:0] result1;

  assign window0 = shift_window(round_total0, round_shift);
  assign window1 = shift_window(33'(round_total1), round_shift);
  assign overflow0 = |((round_total0[31:15] ^ {17{round_total0[32]}}) & round_sign_mask);
  assign overflow1 = |((round_total1[30:15] ^ {16{round_total1[31]}}) & round_sign_mask[15:0]);
  assign limit0 = round_total0[32] ? 16'h8000 : 16'h7fff;
  assign limit1 = round_total1[31] ? 16'h8000 : 16'h7fff;
  assign result0 = overflow0 ? limit0 : window0;
  assign result1 = overflow1 ? limit1 : window1;

  // Saturation event of the slot. A scaling clips its row sum (the real part
  // is in round_sum, since a scaling slot is never imaginary) or its result;
  // a product counts only its full sum, because overflow1 of a product slot
  // tests one partial product that is never used.
  logic saturation;

  assign saturation = round_scale ? (overflow0 | overflow1 | clipped(round_sum[17:15]) | round_sum_clipped) : overflow0;

  always_ff @(posedge clk) begin
    if (reset) begin
      saturated <= 1'b0;
    end else begin
      saturated <= round_valid & saturation;
    end
  end

  // Accumulate, with the saturated differences formed beside the adder so
  // that the overflow check stays off its carry chain
  logic [17:0] difference;
  logic [17:0] difference_window;
  logic [17:0] difference_limit;
  logic [17:0] value_real;
  logic [17:0] value_imaginary;
  logic        write_real;
  logic        write_imaginary;

  assign difference_window = round_sum - {{2{window0[15]}}, window0};
  assign difference_limit = round_sum - {{2{limit0[15]}}, limit0};
  assign difference = overflow0 ? difference_limit : difference_window;

  assign value_real = round_scale ? {{2{result0[15]}}, result0} : difference;
  assign value_imaginary = round_scale ? {{2{result1[15]}}, result1} : difference;
  assign write_real = round_valid & (round_scale | ~round_imaginary);
  assign write_imaginary = round_valid & (round_scale | round_imaginary);

  // Work register banks, loaded with a new vector on the first slot of a batch
  for (genvar vector = 0; vector < 4; vector++) begin : g_vector
    logic load;

    assign load = slot_valid & slot_first & (phase == 2'(vector));

    for (genvar element = 0; element < 4; element++) begin : g_element
      logic        hit;
      logic        real_enable;
      logic        imaginary_enable;
      logic        real_clk;
      logic        imaginary_clk;
      logic [17:0] real_part;
      logic [17:0] imaginary_part;

      assign hit = round_vector == 2'(vector) && round_row == 2'(element);
      assign real_enable = load | (write_real & hit);
      assign imaginary_enable = load | (write_imaginary & hit);

      mmse_clock_gate u_real_gate (
        .clk         (clk),
        .enable      (real_enable),
        .test_enable (scan_en),
        .gated_clk   (real_clk)
      );

      mmse_clock_gate u_imaginary_gate (
        .clk         (clk),
        .enable      (imaginary_enable),
        .test_enable (scan_en),
        .gated_clk   (imaginary_clk)
      );

      always_ff @(posedge real_clk) begin
        if (load) begin
          real_part <= {{2{source_data[32 * element + 15]}}, source_data[32 * element +: 16]};
        end else begin
          real_part <= value_real;
        end
      end

      always_ff @(posedge imaginary_clk) begin
        if (load) begin
          imaginary_part <= {{2{source_data[32 * element + 31]}}, source_data[32 * element + 16 +: 16]};
        end else begin
          imaginary_part <= value_imaginary;
        end
      end

      assign work_real[vector][element] = real_part;
      assign work_imaginary[vector][element] = imaginary_part;
    end
  end

  // Solved vector of this phase
  for (genvar element = 0; element < 4; element++) begin : g_result
    assign result_data[32 * element +: 16] = work_real[phase][element][15:0];
    assign result_data[32 * element + 16 +: 16] = work_imaginary[phase][element][15:0];
  end

endmodule
