// Output stream port

module mmse_stream_out
  import mmse_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         start,
  input  logic [7:0]   start_group,
  input  logic         start_kept,
  input  logic         start_bank,
  output logic         start_ready,
  output logic         done,

  output logic         buffer_read,
  output logic [5:0]   buffer_read_address,
  input  logic [127:0] buffer_read_data,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [8:0]   m_axis_tuser,
  input  logic         m_axis_tready
);

  localparam logic [4:0] LAST_VECTOR = 5'(VECTORS - 1);

  // group being read
  logic reading;
  logic [4:0] vector;
  logic [7:0] group;
  logic kept;
  logic bank;
  logic descriptor_clk;

  mmse_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    group <= start_group;
    kept <= start_kept;
    bank <= start_bank;
  end

  assign start_ready = ~reading;
  assign buffer_read_address = {bank, vector};

  // The buffer holds its read data until the next read, so a beat read ahead
  // waits there while the output register is full.
  logic pending;
  logic pending_last;
  logic [8:0] pending_user;
  logic output_valid;
  logic output_free;
  logic move;

  assign output_free = ~output_valid | m_axis_tready;
  assign move = pending & output_free;
  assign buffer_read = reading & (~pending | move);

  // read sequence
  logic read_enable;
  logic read_clk;

  assign read_enable = start | buffer_read | reset;

  mmse_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      reading <= 1'b0;
      vector <= 5'd0;
    end else if (start) begin
      reading <= 1'b1;
      vector <= 5'd0;
    end else begin
      reading <= vector != LAST_VECTOR;
      vector <= vector + 5'd1;
    end
  end

  // beat waiting in the buffer
  logic pending_enable;
  logic pending_clk;

  assign pending_enable = buffer_read | move | reset;

  mmse_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_enable),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else begin
      pending <= buffer_read;
    end
  end

  logic tag_clk;

  mmse_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (buffer_read),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    pending_last <= vector == LAST_VECTOR;
    pending_user <= {kept, group};
  end

  // output register
  logic output_clk;

  mmse_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_axis_tdata <= buffer_read_data;
    m_axis_tuser <= pending_user;
  end

  // Reset tlast with the valid bit, so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tlast <= 1'b0;
    end else if (move) begin
      m_axis_tlast <= pending_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      output_valid <= move | (output_valid & ~m_axis_tready);
      done <= output_valid & m_axis_tready & m_axis_tlast;
    end
  end

  assign m_axis_tvalid = output_valid & ~reset;

endmodule
