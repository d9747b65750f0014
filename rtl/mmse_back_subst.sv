// Back substitution unit

module mmse_back_subst
  import mmse_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [3:0]   shift,
  input  logic         start,
  input  logic [7:0]   start_group,
  input  logic [5:0]   start_source_base,
  input  logic         start_result_bank,
  output logic         start_ready,
  output logic         load_request,
  output logic [7:0]   load_group,
  input  logic         load_grant,
  input  logic         load_valid,
  input  logic [127:0] factor0,
  input  logic [95:0]  factor1,
  input  logic [63:0]  factor2,
  input  logic [31:0]  factor3,
  output logic         source_read,
  output logic [5:0]   source_read_address,
  input  logic [127:0] source_read_data,
  output logic         result_write,
  output logic [5:0]   result_write_address,
  output logic [127:0] result_write_data,
  output logic         done,
  output logic [7:0]   done_group,
  output logic         saturated
);

  localparam int LANE_VECTORS = VECTORS / LANES;
  localparam int BATCHES = LANE_VECTORS / 4;
  localparam int READS = 4 * LANES;

  // Operation of one slot, the same for the four vectors of a batch
  typedef struct packed {
    logic        first;
    logic        scale;
    logic        imaginary;
    logic [1:0]  row;
    logic [1:0]  element;
    logic [15:0] coefficient0;
    logic [16:0] coefficient1;
    logic [4:0]  shift;
  } slot_t;

  function automatic logic [3:0] leading_one(input logic [15:0] value);
    logic [3:0] position;
    position = 4'd0;
    for (int index = 0; index < 16; index++) begin
      if (value[index]) begin
        position = 4'(index);
      end
    end
    return position;
  endfunction

  // Vector phase within a slot
  logic [1:0] phase;
  logic       boundary;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign boundary = phase == 2'd3;

  // Next pass: descriptor and factor load
  logic             take;
  logic             capture;
  logic             begin_pass;
  logic             next_free;
  logic             next_loaded;
  logic             next_clk;
  logic [7:0]       next_group;
  logic [5:0]       next_source_base;
  logic             next_result_bank;
  logic             next_factor_clk;
  logic [5:0][31:0] next_lower;
  logic [3:0][15:0] next_reciprocal;
  logic [3:0][3:0]  next_exponent;

  assign take = start & next_free;
  assign capture = load_valid & ~next_free & ~next_loaded;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_free <= 1'b1;
      next_loaded <= 1'b0;
      load_request <= 1'b0;
    end else begin
      if (begin_pass) begin
        next_free <= 1'b1;
      end else if (take) begin
        next_free <= 1'b0;
      end
      if (begin_pass) begin
        next_loaded <= 1'b0;
      end else if (capture) begin
        next_loaded <= 1'b1;
      end
      if (take) begin
        load_request <= 1'b1;
      end else if (load_grant) begin
        load_request <= 1'b0;
      end
    end
  end

  assign start_ready = next_free;
  assign load_group = next_group;

  mmse_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_group <= start_group;
    next_source_base <= start_source_base;
    next_result_bank <= start_result_bank;
  end

  mmse_clock_gate u_next_factor_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (next_factor_clk)
  );

  // Unpack the factor store words, exponents from the diagonal
  always_ff @(posedge next_factor_clk) begin
    next_lower[0] <= factor0[47:16];
    next_lower[1] <= factor0[79:48];
    next_lower[2] <= factor0[111:80];
    next_lower[3] <= factor1[47:16];
    next_lower[4] <= factor1[79:48];
    next_lower[5] <= factor2[47:16];
    next_reciprocal[0] <= factor0[127:112];
    next_reciprocal[1] <= factor1[95:80];
    next_reciprocal[2] <= factor2[63:48];
    next_reciprocal[3] <= factor3[31:16];
    next_exponent[0] <= leading_one(factor0[15:0]);
    next_exponent[1] <= leading_one(factor1[15:0]);
    next_exponent[2] <= leading_one(factor2[15:0]);
    next_exponent[3] <= leading_one(factor3[15:0]);
  end

  // Slot sequence of lane 0, one slot ahead of its issue
  logic       ahead_valid;
  logic [3:0] ahead_slot;
  logic [2:0] ahead_batch;
  logic       ahead_parity;
  logic       ahead_end;
  logic       slot_clk;

  assign ahead_end = ahead_slot == 4'd15 && ahead_batch == 3'(BATCHES - 1);
  assign begin_pass = boundary & next_loaded & (~ahead_valid | ahead_end);

  mmse_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (boundary | reset),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (reset) begin
      ahead_valid <= 1'b0;
      ahead_parity <= 1'b0;
    end else if (begin_pass) begin
      ahead_valid <= 1'b1;
      ahead_parity <= ~ahead_parity;
    end else if (ahead_end) begin
      ahead_valid <= 1'b0;
    end
  end

  always_ff @(posedge slot_clk) begin
    if (begin_pass) begin
      ahead_slot <= 4'd0;
      ahead_batch <= 3'd0;
    end else if (ahead_valid) begin
      ahead_slot <= ahead_slot + 4'd1;
      ahead_batch <= ahead_batch + 3'(ahead_slot == 4'd15);
    end
  end

  // Factor of the pass in the slot sequence
  logic             factor_clk;
  logic [5:0][31:0] factor_lower;
  logic [3:0][15:0] factor_reciprocal;
  logic [3:0][3:0]  factor_exponent;
  logic [5:0]       pass_source_base;
  logic [1:0][7:0]  pass_group;
  logic [1:0]       pass_bank;

  mmse_clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (begin_pass),
    .test_enable (scan_en),
    .gated_clk   (factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    factor_lower <= next_lower;
    factor_reciprocal <= next_reciprocal;
    factor_exponent <= next_exponent;
    pass_source_base <= next_source_base;
  end

  // Keep the group and bank per pass parity, since a pass ends in the last lane after the next one began
  for (genvar parity = 0; parity < 2; parity++) begin : g_pass
    logic       pass_clk;
    logic [7:0] group;
    logic       bank;

    mmse_clock_gate u_pass_gate (
      .clk         (clk),
      .enable      (begin_pass & (ahead_parity != 1'(parity))),
      .test_enable (scan_en),
      .gated_clk   (pass_clk)
    );

    always_ff @(posedge pass_clk) begin
      group <= next_group;
      bank <= next_result_bank;
    end

    assign pass_group[parity] = group;
    assign pass_bank[parity] = bank;
  end

  // Decode the slot, rows 3 down to 0 with entry L_ji for element j
  logic        decode_scale;
  logic        decode_imaginary;
  logic [1:0]  decode_row;
  logic [1:0]  decode_element;
  logic [2:0]  entry_index;
  logic [31:0] entry;
  logic [15:0] reciprocal;
  logic [3:0]  exponent;
  logic [16:0] entry_imaginary;
  slot_t       slot;

  always_comb begin
    case (ahead_slot)
      4'd0: {decode_scale, decode_imaginary, decode_row, decode_element, entry_index} = {1'b1, 1'b0, 2'd3, 2'd3, 3'd0};
      4'd1: {decode_scale, decode_imaginary, decode_row, decode_element, entry_index} = {1'b0, 1'b0, 2'd2, 2'd3, 3'd5};
      4'd2: {decode_scale, decode_imaginary, decode_row, decode_element, entry_index} = {1'b0, 1'b1, 2'd2, 2'd3, 3'd5};
      4'd3: {decode_scale, decode_imaginary, decode_row, decode_element, entry_index} = {1'b1, 1'b0, 2'd2, 2'd2, 3'd0};
      4'd4: {decode_scale, decode_imaginary, decode_row, decode_element, entry_index} = {1'b0, 1'b0, 2'd1, 2'd3, 3'd4};
      4'd5: {decode_scale, decode_imaginary, decode_row, decode_element, entry_index} = {1'b0, 1'b1, 2'd1, 2'd3, 3'd4};
      4'd6: {decode_scale, decode_imaginary, decode_row, decode_element, entry_index} = {1'b0, 1'b0, 2'd1, 2'd2, 3'd3};
      4'd7: {decode_scale, decode_imaginary, decode_row, decode_element, entry_index} = {1'b0, 1'b1, 2'd1, 2'd2, 3'd3};
      4'd8: {decode_scale, decode_imaginary, decode_row, decode_element, entry_index} = {1'b1, 1'b0, 2'd1, 2'd1, 3'd0};
      4'd9: {decode_scale, decode_imaginary, decode_row, decode_element, entry_index} = {1'b0, 1'b0, 2'd0, 2'd3, 3'd2};
      4'd10: {decode_scale, decode_imaginary, decode_row, decode_element, entry_index} = {1'b0, 1'b1, 2'd0, 2'd3, 3'd2};
      4'd11: {decode_scale, decode_imaginary, decode_row, decode_element, entry_index} = {1'b0, 1'b0, 2'd0, 2'd2, 3'd1};
      4'd12: {decode_scale, decode_imaginary, decode_row, decode_element, entry_index} = {1'b0, 1'b1, 2'd0, 2'd2, 3'd1};
      4'd13: {decode_scale, decode_imaginary, decode_row, decode_element, entry_index} = {1'b0, 1'b0, 2'd0, 2'd1, 3'd0};
      4'd14: {decode_scale, decode_imaginary, decode_row, decode_element, entry_index} = {1'b0, 1'b1, 2'd0, 2'd1, 3'd0};
      default: {decode_scale, decode_imaginary, decode_row, decode_element, entry_index} = {1'b1, 1'b0, 2'd0, 2'd0, 3'd0};
    endcase
  end

  always_comb begin
    case (entry_index)
      3'd0: entry = factor_lower[0];
      3'd1: entry = factor_lower[1];
      3'd2: entry = factor_lower[2];
      3'd3: entry = factor_lower[3];
      3'd4: entry = factor_lower[4];
      default: entry = factor_lower[5];
    endcase
  end

  assign reciprocal = factor_reciprocal[decode_row];
  assign exponent = factor_exponent[decode_row];
  assign entry_imaginary = {entry[31], entry[31:16]};

  // Negate the imaginary factor part for the imaginary part of a product, which conjugates the entry
  always_comb begin
    slot.first = ahead_slot == 4'd0;
    slot.scale = decode_scale;
    slot.imaginary = decode_imaginary;
    slot.row = decode_row;
    slot.element = decode_element;
    slot.coefficient0 = decode_scale ? reciprocal : entry[15:0];
    slot.coefficient1 = decode_scale ? {reciprocal[15], reciprocal} : (decode_imaginary ? -entry_imaginary : entry_imaginary);
    slot.shift = decode_scale ? 5'(exponent) + 5'd15 - 5'(shift) : 5'(shift);
  end

  // Slot pipeline: lane l runs one slot behind lane l - 1, the extra stage marks finished vectors
  logic [LANES:0]      lane_valid;
  logic [LANES:0]      lane_last;
  logic [LANES:0][2:0] lane_batch;
  logic [LANES:0]      lane_parity;
  slot_t [LANES-1:0]   lane_slot;

  always_ff @(posedge slot_clk) begin
    if (reset) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= {lane_valid[LANES-1:0], ahead_valid};
    end
  end

  always_ff @(posedge slot_clk) begin
    lane_last <= {lane_last[LANES-1:0], ahead_slot == 4'd15};
    lane_batch <= {lane_batch[LANES-1:0], ahead_batch};
    lane_parity <= {lane_parity[LANES-1:0], ahead_parity};
    lane_slot[0] <= slot;
    for (int lane = 1; lane < LANES; lane++) begin
      lane_slot[lane] <= lane_slot[lane - 1];
    end
  end

  // Source reads, two cycles ahead of each lane's first slot
  logic       read_begin;
  logic       read_clk;
  logic [3:0] read_count;
  logic [5:0] read_step;
  logic       source_arriving;
  logic       source_clk;
  logic [127:0] source_data;

  assign read_begin = phase == 2'd1 && ahead_valid && ahead_slot == 4'd0;
  assign read_step = (read_count[1:0] == 2'd0) ? 6'(LANE_VECTORS - 3) : 6'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      source_read <= 1'b0;
      read_count <= 4'd0;
      source_arriving <= 1'b0;
    end else begin
      source_read <= read_begin | (read_count != 4'd0);
      if (read_begin) begin
        read_count <= 4'd1;
      end else if (read_count == 4'(READS - 1)) begin
        read_count <= 4'd0;
      end else if (read_count != 4'd0) begin
        read_count <= read_count + 4'd1;
      end
      source_arriving <= source_read;
    end
  end

  mmse_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_begin | (read_count != 4'd0)),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_begin) begin
      source_read_address <= pass_source_base + 6'({ahead_batch, 2'd0});
    end else begin
      source_read_address <= source_read_address + read_step;
    end
  end

  mmse_clock_gate u_source_gate (
    .clk         (clk),
    .enable      (source_arriving),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  always_ff @(posedge source_clk) begin
    source_data <= source_read_data;
  end

  // Lanes
  logic [LANES-1:0][127:0] lane_result;
  logic [LANES-1:0]        lane_saturated;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mmse_cmac_lane u_lane (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .phase             (phase),
      .slot_valid        (lane_valid[lane]),
      .slot_first        (lane_slot[lane].first),
      .slot_scale        (lane_slot[lane].scale),
      .slot_imaginary    (lane_slot[lane].imaginary),
      .slot_row          (lane_slot[lane].row),
      .slot_element      (lane_slot[lane].element),
      .slot_coefficient0 (lane_slot[lane].coefficient0),
      .slot_coefficient1 (lane_slot[lane].coefficient1),
      .slot_shift        (lane_slot[lane].shift),
      .source_data       (source_data),
      .result_data       (lane_result[lane]),
      .saturated         (lane_saturated[lane])
    );
  end

  assign saturated = |lane_saturated;

  // Pick the lane whose batch ended in the previous slot
  logic         finish;
  logic         finish_pass;
  logic         finish_parity;
  logic [4:0]   finish_number;
  logic [127:0] finish_data;
  logic         write_clk;

  always_comb begin
    finish = 1'b0;
    finish_parity = 1'b0;
    finish_number = 5'd0;
    finish_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid[lane + 1] && lane_last[lane + 1]) begin
        finish = 1'b1;
        finish_parity = lane_parity[lane + 1];
        finish_number = 5'(LANE_VECTORS * lane) + {lane_batch[lane + 1], phase};
        finish_data = lane_result[lane];
      end
    end
  end

  assign finish_pass = lane_valid[LANES] && lane_last[LANES] && lane_batch[LANES] == 3'(BATCHES - 1) && phase == 2'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_write <= 1'b0;
      done <= 1'b0;
    end else begin
      result_write <= finish;
      done <= finish_pass;
    end
  end

  mmse_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    result_write_address <= {pass_bank[finish_parity], finish_number};
    result_write_data <= finish_data;
    done_group <= pass_group[finish_parity];
  end

endmodule
