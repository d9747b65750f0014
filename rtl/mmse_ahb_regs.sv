// AHB-Lite register port

module mmse_ahb_regs
  import mmse_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Every access is a whole word, so the byte address bits, the size, the
  // SEQ/NONSEQ distinction and the data bits above the widest field go unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  output logic        config_request,
  output config_t     config_data,
  input  logic        config_ack_async,
  input  logic        needs_config_async,

  input  logic        status_request_async,
  input  status_t     status_data_async,
  output logic        status_ack,
  output logic        needs_status
);

  localparam logic [2:0] ID_INDEX = 3'd0;
  localparam logic [2:0] CONTROL_INDEX = 3'd1;
  localparam logic [2:0] GROUP_COUNT_INDEX = 3'd2;
  localparam logic [2:0] SCALE_INDEX = 3'd3;
  localparam logic [2:0] INIT_DIAG_INDEX = 3'd4;
  localparam logic [2:0] STATUS_INDEX = 3'd5;
  localparam logic [2:0] LAST_KEPT_INDEX = 3'd6;

  localparam logic [3:0] LANES_FIELD = 4'(LANES);
  localparam logic [3:0] REVISION = 4'd1;
  localparam logic [31:0] ID_VALUE = {16'h53A7, 8'h00, LANES_FIELD, REVISION};

  // Hold the bus with wait states until the synchronised reset has ended, so that
  // an access in the first cycles after fabric_rst_n rises is taken, not lost.
  assign hreadyout = ~reset;
  assign hresp = 1'b0;

  // address phase
  logic access;
  logic in_range;
  logic data_write;
  logic data_read;
  logic [2:0] data_index;

  assign access = hsel & hready & htrans[1];
  assign in_range = haddr[11:5] == 7'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_write <= 1'b0;
      data_read <= 1'b0;
    end else begin
      data_write <= access & in_range & hwrite;
      data_read <= access & in_range & ~hwrite;
    end
  end

  always_ff @(posedge clk) begin
    data_index <= haddr[4:2];
  end

  // data phase writes
  logic write_control;
  logic write_group_count;
  logic write_scale;
  logic write_init_diag;
  logic write_status;

  assign write_control = data_write & (data_index == CONTROL_INDEX);
  assign write_group_count = data_write & (data_index == GROUP_COUNT_INDEX);
  assign write_scale = data_write & (data_index == SCALE_INDEX);
  assign write_init_diag = data_write & (data_index == INIT_DIAG_INDEX);
  assign write_status = data_write & (data_index == STATUS_INDEX);

  // clamp group count to 1..GROUPS
  logic [7:0] group_count_written;

  always_comb begin
    if (hwdata[7:0] == 8'd0) begin
      group_count_written = 8'd1;
    end else if (hwdata[7:0] > 8'(GROUPS)) begin
      group_count_written = 8'(GROUPS);
    end else begin
      group_count_written = hwdata[7:0];
    end
  end

  // configuration registers
  logic [7:0] group_count;
  logic [3:0] z_shift;
  logic [3:0] x_shift;
  logic [1:0] uv_shift;
  logic [14:0] init_diag;
  logic group_count_clk;
  logic scale_clk;
  logic init_diag_clk;

  mmse_clock_gate u_group_count_gate (
    .clk         (clk),
    .enable      (write_group_count | reset),
    .test_enable (scan_en),
    .gated_clk   (group_count_clk)
  );

  always_ff @(posedge group_count_clk) begin
    if (reset) begin
      group_count <= GROUP_COUNT_RESET;
    end else begin
      group_count <= group_count_written;
    end
  end

  mmse_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (write_scale | reset),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (reset) begin
      z_shift <= Z_SHIFT_RESET;
      x_shift <= X_SHIFT_RESET;
      uv_shift <= UV_SHIFT_RESET;
    end else begin
      z_shift <= hwdata[3:0];
      x_shift <= hwdata[7:4];
      uv_shift <= hwdata[9:8];
    end
  end

  mmse_clock_gate u_init_diag_gate (
    .clk         (clk),
    .enable      (write_init_diag | reset),
    .test_enable (scan_en),
    .gated_clk   (init_diag_clk)
  );

  always_ff @(posedge init_diag_clk) begin
    if (reset) begin
      init_diag <= INIT_DIAG_RESET;
    end else begin
      init_diag <= hwdata[14:0];
    end
  end

  // configuration transfer
  logic config_ack_seen;
  logic needs_config_seen;
  logic config_dirty;
  logic init_pending;
  logic config_load;
  logic config_clk;
  logic [14:0] init_diag_sent;

  mmse_sync u_config_ack_sync (
    .clk (clk),
    .d   (config_ack_async),
    .q   (config_ack_seen)
  );

  mmse_sync u_needs_config_sync (
    .clk (clk),
    .d   (needs_config_async),
    .q   (needs_config_seen)
  );

  // Start only from the idle phase and never in reset, so that the word stays put while the core may still see an old request.
  assign config_load = ~reset & ~config_request & ~config_ack_seen & (config_dirty | init_pending | needs_config_seen);

  // Keep a request through a fabric reset until the core acknowledges it,
  // since the core can still take the word after the reset has begun.
  always_ff @(posedge clk) begin
    config_request <= config_load | (config_request & ~config_ack_seen);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      config_dirty <= 1'b1;
      init_pending <= 1'b0;
    end else begin
      config_dirty <= (config_dirty & ~config_load) | write_group_count | write_scale | write_init_diag;
      init_pending <= (init_pending & ~config_load) | (write_control & hwdata[0]);
    end
  end

  // send an initial diagonal of 0 as 1
  assign init_diag_sent = (init_diag == 15'd0) ? 15'd1 : init_diag;

  mmse_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_data <= {init_pending, init_diag_sent, uv_shift, x_shift, z_shift, group_count};
  end

  // status transfer
  logic status_request_seen;
  logic [2:0] discard_count;
  logic status_discard;
  logic status_take;
  logic status_update;
  logic status_clk;
  status_t status_word;

  mmse_sync u_status_request_sync (
    .clk (clk),
    .d   (status_request_async),
    .q   (status_request_seen)
  );

  // count the cycles after a fabric reset
  always_ff @(posedge clk) begin
    if (reset) begin
      discard_count <= 3'd7;
    end else if (discard_count != 3'd0) begin
      discard_count <= discard_count - 3'd1;
    end
  end

  // Acknowledge every status request without taking its word through a
  // fabric reset and for seven cycles after it. A request that the core raised
  // before this acknowledge reached it, and then drops on it, is seen here in
  // that time (three core and four fabric cycles at most), so it is never
  // taken after the core has moved on. needs_status asks for a fresh word.
  assign status_discard = reset | (discard_count != 3'd0);
  assign status_take = status_request_seen & ~status_ack & ~status_discard;

  mmse_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_take),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_word <= status_data_async;
  end

  always_ff @(posedge clk) begin
    status_ack <= status_discard | (status_request_seen & (status_ack | status_take));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      needs_status <= 1'b1;
      status_update <= 1'b0;
    end else begin
      needs_status <= needs_status & ~status_take;
      status_update <= status_take;
    end
  end

  // status bits
  logic core_ready;
  logic kept;
  logic framing;
  logic overflow;
  logic clear_kept;
  logic clear_framing;
  logic clear_overflow;
  logic saturated;
  logic clear_saturated;
  logic config_applied;

  assign clear_kept = write_status & hwdata[0];
  assign clear_framing = write_status & hwdata[1];
  assign clear_overflow = write_status & hwdata[2];
  assign clear_saturated = write_status & hwdata[3];

  always_ff @(posedge clk) begin
    if (reset) begin
      core_ready <= 1'b0;
      kept <= 1'b0;
      framing <= 1'b0;
      overflow <= 1'b0;
    end else begin
      core_ready <= ~needs_config_seen & (status_update ? status_word.core_ready : core_ready);
      kept <= (kept & ~clear_kept) | (status_update & status_word.kept_event);
      framing <= (framing & ~clear_framing) | (status_update & status_word.framing_event);
      overflow <= (overflow & ~clear_overflow) | (status_update & status_word.overflow_event);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      saturated <= 1'b0;
    end else begin
      saturated <= (saturated & ~clear_saturated) | (status_update & status_word.saturated_event);
    end
  end

  // Take the core's report that its configuration is in effect only once the
  // handshake of the last word has ended on this side too. Every status word
  // that arrives after that was loaded after the core took the word.
  always_ff @(posedge clk) begin
    if (reset) begin
      config_applied <= 1'b0;
    end else if (config_load) begin
      config_applied <= 1'b0;
    end else if (status_update & ~config_request & ~config_ack_seen) begin
      config_applied <= status_word.config_settled;
    end
  end

  // most recent kept group
  logic last_kept_load;
  logic last_kept_clk;
  logic last_kept_valid;
  logic [7:0] last_kept_group;

  assign last_kept_load = status_update & status_word.last_kept_valid;

  mmse_clock_gate u_last_kept_gate (
    .clk         (clk),
    .enable      (last_kept_load | reset),
    .test_enable (scan_en),
    .gated_clk   (last_kept_clk)
  );

  always_ff @(posedge last_kept_clk) begin
    if (reset) begin
      last_kept_valid <= 1'b0;
      last_kept_group <= 8'd0;
    end else begin
      last_kept_valid <= 1'b1;
      last_kept_group <= status_word.last_kept_group;
    end
  end

  // read data
  logic init_busy;
  logic config_pending;
  logic config_in_effect;
  logic [31:0] read_word;

  assign init_busy = init_pending | (config_request & config_data.init);
  assign config_pending = config_dirty | init_pending | config_request | needs_config_seen;
  assign config_in_effect = config_applied & ~config_pending & ~needs_config_seen;

  always_comb begin
    case (data_index)
      ID_INDEX: read_word = ID_VALUE;
      CONTROL_INDEX: read_word = {31'd0, init_busy};
      GROUP_COUNT_INDEX: read_word = {24'd0, group_count};
      SCALE_INDEX: read_word = {22'd0, uv_shift, x_shift, z_shift};
      INIT_DIAG_INDEX: read_word = {17'd0, init_diag};
      STATUS_INDEX: read_word = {21'd0, config_in_effect, config_pending, core_ready & ~needs_config_seen, 4'd0, saturated, overflow, framing, kept};
      LAST_KEPT_INDEX: read_word = {23'd0, last_kept_valid, last_kept_group};
      default: read_word = 32'd0;
    endcase
  end

  assign hrdata = data_read ? read_word : 32'd0;

endmodule
