// Input stream port

module mmse_stream_in (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [127:0] s_axis_tdata,
  input  logic [8:0]   s_axis_tuser,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  input  logic         accept_enable,
  input  logic [7:0]   group_count,

  output logic         ring_write,
  output logic [127:0] ring_write_data,
  input  logic [5:0]   ring_write_pointer,
  input  logic         ring_space,
  output logic         ring_rewind,
  output logic [5:0]   ring_rewind_pointer,

  output logic         holding_valid,
  output logic [7:0]   holding_group,
  output logic [127:0] holding_update,
  output logic [127:0] holding_downdate,
  output logic [5:0]   holding_ring_base,
  input  logic         holding_take,

  output logic         group_complete,
  output logic         group_abort,
  output logic         framing_event
);

  localparam logic [4:0] FINAL_BEAT = 5'd25;

  logic ready;
  logic in_group;
  logic [4:0] beat_index;
  logic quiet;

  assign s_axis_tready = ready & ~reset;

  // beat decode
  logic accept;
  logic marked;
  logic last;
  logic [7:0] number;
  logic number_valid;
  logic same_group;
  logic final_beat;
  logic beat_fits;

  assign accept = s_axis_tvalid & s_axis_tready;
  assign marked = s_axis_tuser[8];
  assign number = s_axis_tuser[7:0];
  assign last = s_axis_tlast;
  assign number_valid = number < group_count;
  assign same_group = number == holding_group;
  assign final_beat = beat_index == FINAL_BEAT;
  assign beat_fits = ~marked & same_group & (last == final_beat);

  // framing
  logic starts;
  logic continues;
  logic aborts;
  logic discards;
  logic takes_downdate;
  logic writes_ring;
  logic completes;
  logic error;

  assign starts = accept & marked & number_valid & ~last;
  assign continues = accept & in_group & beat_fits;
  assign aborts = accept & in_group & ~beat_fits;
  assign discards = accept & ~in_group & ~starts;
  assign takes_downdate = continues & (beat_index == 5'd1);
  assign writes_ring = continues & (beat_index != 5'd1);
  assign completes = continues & final_beat;
  assign error = aborts | (discards & (marked | ~quiet));

  // next state
  logic in_group_next;
  logic [4:0] beat_index_next;
  logic quiet_next;
  logic holding_valid_next;
  logic ready_next;

  assign in_group_next = starts | (continues & ~final_beat) | (in_group & ~accept);

  always_comb begin
    if (starts) begin
      beat_index_next = 5'd1;
    end else if (continues) begin
      beat_index_next = beat_index + 5'd1;
    end else begin
      beat_index_next = beat_index;
    end
  end

  // Report a run of discarded beats once.
  always_comb begin
    if (starts | completes) begin
      quiet_next = 1'b0;
    end else if (aborts | discards) begin
      quiet_next = 1'b1;
    end else begin
      quiet_next = quiet;
    end
  end

  // An aborted group leaves the holding register, whether it was admitted or not.
  always_comb begin
    if (takes_downdate) begin
      holding_valid_next = 1'b1;
    end else if (starts | aborts | holding_take) begin
      holding_valid_next = 1'b0;
    end else begin
      holding_valid_next = holding_valid;
    end
  end

  // Decide ready for the next cycle from the next state. A marked beat can
  // always be taken inside a group, since it aborts the group and frees the
  // holding register.
  always_comb begin
    if (~in_group_next) begin
      ready_next = accept_enable & ~holding_valid_next;
    end else if (beat_index_next == 5'd1) begin
      ready_next = 1'b1;
    end else begin
      ready_next = ring_space;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      in_group <= 1'b0;
      beat_index <= 5'd0;
      quiet <= 1'b0;
      holding_valid <= 1'b0;
      ring_write <= 1'b0;
      ring_rewind <= 1'b0;
      group_complete <= 1'b0;
      group_abort <= 1'b0;
      framing_event <= 1'b0;
    end else begin
      ready <= ready_next;
      in_group <= in_group_next;
      beat_index <= beat_index_next;
      quiet <= quiet_next;
      holding_valid <= holding_valid_next;
      ring_write <= writes_ring;
      ring_rewind <= aborts & (beat_index != 5'd1);
      group_complete <= completes;
      group_abort <= aborts;
      framing_event <= error;
    end
  end

  // The three capture gates below open on registered conditions that cover
  // every cycle in which their beat can arrive, and the beat's own decision
  // (from s_axis_tvalid, s_axis_tuser and s_axis_tlast) selects the data at
  // the registers. The port paths then end at data pins, not at the gates'
  // enables, which close earlier by the gated branch's insertion delay.
  // What the block takes and when is unchanged.

  // update beat and group number: a group can start in any cycle that is ready
  logic update_clk;

  mmse_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (ready),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    if (starts) begin
      holding_update <= s_axis_tdata;
      holding_group <= number;
    end
  end

  // downdate beat and ring base
  logic [5:0] ring_base;
  logic downdate_clk;

  // Take the base after the ring has applied the write or rewind still in flight.
  assign ring_base = ring_rewind ? ring_rewind_pointer : ring_write_pointer + 6'(ring_write);

  // The downdate is the beat that a ready cycle of beat 1 may take
  mmse_clock_gate u_downdate_gate (
    .clk         (clk),
    .enable      (ready & in_group & (beat_index == 5'd1)),
    .test_enable (scan_en),
    .gated_clk   (downdate_clk)
  );

  always_ff @(posedge downdate_clk) begin
    if (takes_downdate) begin
      holding_downdate <= s_axis_tdata;
      holding_ring_base <= ring_base;
    end
  end

  assign ring_rewind_pointer = holding_ring_base;

  // matched-filter beat
  logic beat_clk;

  // A matched-filter beat is one that a ready cycle past beat 1 may take
  mmse_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (ready & in_group & (beat_index != 5'd1)),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (writes_ring) begin
      ring_write_data <= s_axis_tdata;
    end
  end

endmodule
