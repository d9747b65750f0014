// Rotation array timing model

module array_model #(
  parameter int SPACING = 125,
  parameter int LATENCY = 215,
  parameter int RECIP_CYCLES = 18
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            admit,
  input  logic [7:0]      admit_group,
  input  logic [127:0]    admit_update,
  output logic            admit_ready,
  output logic            idle,
  output logic [3:0]      read_enable,
  output logic [3:0][7:0] read_group,
  output logic [3:0]      write_request,
  output logic [3:0][7:0] write_group,
  output logic [127:0]    write_data0,
  output logic [95:0]     write_data1,
  output logic [63:0]     write_data2,
  output logic [31:0]     write_data3,
  input  logic [3:0]      write_grant,
  output logic            verdict_valid,
  output logic [7:0]      verdict_group,
  output logic            verdict_kept,
  output logic            verdict_overflow,
  input  logic            verdict_commit,
  input  logic            verdict_cancel,
  output logic            stored,
  output logic [7:0]      stored_group,
  input  logic            init_recip_request,
  input  logic [14:0]     init_recip_operand,
  output logic            init_recip_done,
  output logic [15:0]     init_recip_result
);

  typedef struct {
    int          admitted;
    logic [7:0]  group;
    logic        kept;
    logic        overflow;
    bit          answered;
    int          committed;
    logic [3:0]  written;
    int          serial;
  } present_t;

  present_t present[$];
  int cycle;
  int last_admit;
  int serials;
  int recip_due;
  logic [14:0] recip_operand;

  // Fill every column word with the serial number, so each write-back is unique.
  function automatic logic [127:0] pattern(input int serial, input int column, input logic [7:0] group);
    logic [31:0] word;
    word = {group, 4'(column), 20'(serial)};
    return {4{word}};
  endfunction

  function automatic logic [15:0] reciprocal(input logic [14:0] diagonal);
    int exponent;
    exponent = 0;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (diagonal[bit_index]) begin
        exponent = bit_index;
      end
    end
    return 16'(((64'd1 << (exponent + 15)) - 1) / 64'(diagonal));
  endfunction


  always @(posedge clk) begin
    logic [127:0] word;
    cycle <= cycle + 1;
    stored <= 1'b0;
    read_enable <= 4'd0;
    init_recip_done <= 1'b0;
    if (reset) begin
      present.delete();
      last_admit <= -1000;
      verdict_valid <= 1'b0;
      write_request <= 4'd0;
      recip_due <= -1;
    end else begin
      // initial reciprocal
      if (init_recip_request) begin
        recip_due <= cycle + RECIP_CYCLES;
        recip_operand <= init_recip_operand;
      end
      if (cycle == recip_due) begin
        init_recip_done <= 1'b1;
        init_recip_result <= reciprocal(recip_operand);
      end

      // column reads of every group present
      foreach (present[index]) begin
        for (int column = 0; column < 4; column++) begin
          if (cycle == present[index].admitted + 2 + 40 * column) begin
            read_enable[column] <= 1'b1;
            read_group[column] <= present[index].group;
          end
        end
      end

      // answer to the verdict on the oldest group
      if (verdict_commit | verdict_cancel) begin
        if (!verdict_valid) begin
          $error("array: commit or cancel without a verdict");
        end
        verdict_valid <= 1'b0;
        foreach (present[index]) begin
          if (!present[index].answered) begin
            present[index].answered = 1'b1;
            if (verdict_cancel) begin
              present.delete(index);
            end else begin
              present[index].committed = cycle;
            end
            break;
          end
        end
      end else if (!verdict_valid) begin
        foreach (present[index]) begin
          if (!present[index].answered) begin
            if (cycle >= present[index].admitted + LATENCY) begin
              verdict_valid <= 1'b1;
              verdict_group <= present[index].group;
              verdict_kept <= present[index].kept;
              verdict_overflow <= present[index].overflow;
            end
            break;
          end
        end
      end

      // write-back after commit, column 3 later as if waiting for its reciprocal
      for (int column = 0; column < 4; column++) begin
        if (write_request[column] & write_grant[column]) begin
          write_request[column] <= 1'b0;
          foreach (present[index]) begin
            if (present[index].answered && !present[index].written[column] && present[index].group == write_group[column]) begin
              present[index].written[column] = 1'b1;
              break;
            end
          end
        end
      end
      if (present.size() > 0 && present[0].answered) begin
        if (present[0].kept || present[0].written == 4'hF) begin
          stored <= 1'b1;
          stored_group <= present[0].group;
          present.pop_front();
        end else begin
          for (int column = 0; column < 4; column++) begin
            if (!present[0].written[column] && !write_request[column] && cycle >= present[0].committed + 1 + (column == 3 ? 20 : 0)) begin
              write_request[column] <= 1'b1;
              write_group[column] <= present[0].group;
              word = pattern(present[0].serial, column, present[0].group);
              case (column)
                0: write_data0 <= word;
                1: write_data1 <= word[95:0];
                2: write_data2 <= word[63:0];
                default: write_data3 <= word[31:0];
              endcase
            end
          end
        end
      end

      // admission
      if (admit) begin
        if (!admit_ready) begin
          $error("array: admit while not ready");
        end
        present.push_back('{cycle, admit_group, admit_update[0] | admit_update[1], admit_update[1], 1'b0, 0, 4'd0, serials});
        serials <= serials + 1;
        last_admit <= cycle;
      end
    end

    // Register the ready and idle flags, since the group list above changes at once.
    admit_ready <= ~reset && present.size() < 2 && (admit ? SPACING <= 1 : cycle + 1 - last_admit >= SPACING);
    idle <= present.size() == 0;
  end

endmodule
