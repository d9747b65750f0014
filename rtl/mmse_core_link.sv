// Core side of the register transfers

module mmse_core_link
  import mmse_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  input  logic       config_request_async,
  input  config_t    config_data_async,
  output logic       config_ack,
  output logic       needs_config,
  output logic       config_received,
  output config_t    config_word,

  input  logic       config_waiting,
  input  logic       word_pending,
  input  logic       core_ready,
  input  logic       kept_event,
  input  logic       saturated_event,
  input  logic       overflow_event,
  input  logic       framing_event,
  input  logic [7:0] kept_group,
  output logic       status_request,
  output status_t    status_data,
  input  logic       status_ack_async,
  input  logic       needs_status_async
);

  // configuration transfer
  logic config_request_seen;
  logic [3:0] discard_count;
  logic config_discard;
  logic config_take;
  logic config_clk;

  mmse_sync u_config_request_sync (
    .clk (clk),
    .d   (config_request_async),
    .q   (config_request_seen)
  );

  // count the cycles after a core reset
  always_ff @(posedge clk) begin
    if (reset) begin
      discard_count <= 4'd15;
    end else if (discard_count != 4'd0) begin
      discard_count <= discard_count - 4'd1;
    end
  end

  // Acknowledge every request without taking its word through a core reset
  // and for 15 cycles after it. A request that the register port raised
  // before this acknowledge reached it, and then drops on it, is seen here in
  // that time (three fabric and four core cycles at most), so it is never
  // taken after the port has moved on. The port sends a fresh word, because
  // needs_config asks for one.
  assign config_discard = reset | (discard_count != 4'd0);
  assign config_take = config_request_seen & ~config_ack & ~config_discard & ~word_pending;

  mmse_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_take),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_word <= config_data_async;
  end

  always_ff @(posedge clk) begin
    config_ack <= config_discard | (config_request_seen & (config_ack | config_take));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      needs_config <= 1'b1;
      config_received <= 1'b0;
    end else begin
      needs_config <= needs_config & ~config_take;
      config_received <= config_take;
    end
  end

  // pending status events
  logic status_ack_seen;
  logic needs_status_seen;
  logic kept_pending;
  logic framing_pending;
  logic overflow_pending;
  logic ready_sent;
  logic saturated_pending;
  logic config_settled;
  logic settled_reported;
  logic status_load;

  mmse_sync u_status_ack_sync (
    .clk (clk),
    .d   (status_ack_async),
    .q   (status_ack_seen)
  );

  mmse_sync u_needs_status_sync (
    .clk (clk),
    .d   (needs_status_async),
    .q   (needs_status_seen)
  );

  // The word counts as applied only once the configuration handshake is idle
  // again, so that every status word that reports it was loaded after the
  // core took the word.
  assign config_settled = ~config_waiting & ~config_received & ~config_ack & ~config_request_seen;

  assign status_load = ~reset & ~status_request & ~status_ack_seen
                     & (kept_pending | framing_pending | overflow_pending | saturated_pending
                        | (core_ready != ready_sent) | (config_settled & ~settled_reported) | needs_status_seen);

  // Keep a status request through a core reset until the register port
  // acknowledges it, since the port can still take the word after the reset.
  always_ff @(posedge clk) begin
    status_request <= status_load | (status_request & ~status_ack_seen);
  end

  // The sent ready level resets to 1, so that the first transfer after a core reset tells the fabric that the core went down.
  always_ff @(posedge clk) begin
    if (reset) begin
      kept_pending <= 1'b0;
      framing_pending <= 1'b0;
      overflow_pending <= 1'b0;
      ready_sent <= 1'b1;
      saturated_pending <= 1'b0;
      settled_reported <= 1'b0;
    end else begin
      kept_pending <= (kept_pending & ~status_load) | kept_event;
      framing_pending <= (framing_pending & ~status_load) | framing_event;
      overflow_pending <= (overflow_pending & ~status_load) | overflow_event;
      ready_sent <= status_load ? core_ready : ready_sent;
      saturated_pending <= (saturated_pending & ~status_load) | saturated_event;
      settled_reported <= config_settled & (settled_reported | status_load);
    end
  end

  // most recent kept group
  logic [7:0] last_kept_group;
  logic last_kept_clk;

  mmse_clock_gate u_last_kept_gate (
    .clk         (clk),
    .enable      (kept_event),
    .test_enable (scan_en),
    .gated_clk   (last_kept_clk)
  );

  always_ff @(posedge last_kept_clk) begin
    last_kept_group <= kept_group;
  end

  // status word, held while the request is up
  logic status_clk;

  mmse_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_data <= {saturated_pending, config_settled, core_ready, kept_pending, framing_pending, overflow_pending, kept_pending, last_kept_group};
  end

endmodule
