// Saturation status ECO logic

// Inputs ending in _n are register outputs (QN), the others true levels.
// Outputs ending in _d feed the D pins of the new registers.

module eco_lane_saturation (
  input  logic        reset_n,
  input  logic        round_valid_n,
  input  logic        round_scale_n,
  input  logic [32:15] round_total0_n,
  input  logic [31:15] round_total1_n,
  input  logic [16:0] round_sign_mask_n,
  input  logic [17:15] round_sum_n,
  input  logic        round_sum_clipped_n,
  input  logic [1:0]  sum_vector_n,
  input  logic [1:0]  sum_row_n,
  input  logic [47:0] work_imaginary_top_n,
  output logic        saturated_d,
  output logic        round_sum_clipped_d
);

  logic [32:15] total0;
  logic [31:15] total1;
  logic [16:0]  sign_mask;
  logic [2:0]   sum_top;
  logic [2:0]   fetched_top;
  logic         overflow0;
  logic         overflow1;
  logic         saturation;

  assign total0 = ~round_total0_n;
  assign total1 = ~round_total1_n;
  assign sign_mask = ~round_sign_mask_n;
  assign sum_top = ~round_sum_n;

  // Overflow of the full sum and of the second product
  assign overflow0 = |((total0[31:15] ^ {17{total0[32]}}) & sign_mask);
  assign overflow1 = |((total1[30:15] ^ {16{total1[31]}}) & sign_mask[15:0]);

  // Event of the round stage
  assign saturation = ~round_scale_n
                    ? (overflow0 | overflow1 | (sum_top != 3'b000 && sum_top != 3'b111) | ~round_sum_clipped_n)
                    : overflow0;
  assign saturated_d = reset_n & ~round_valid_n & saturation;

  // Imaginary row sum of the sum stage, vector-major as in the work registers
  assign fetched_top = ~work_imaginary_top_n[3 * {~sum_vector_n, ~sum_row_n} +: 3];
  assign round_sum_clipped_d = fetched_top != 3'b000 && fetched_top != 3'b111;

endmodule

module eco_core_status (
  input  logic       reset_n,
  input  logic       status_request_n,
  input  logic       status_ack_seen_n,
  input  logic       needs_status_seen_n,
  input  logic       kept_pending_n,
  input  logic       framing_pending_n,
  input  logic       overflow_pending_n,
  input  logic       core_ready_n,
  input  logic       ready_sent_n,
  input  logic       config_ack_n,
  input  logic       config_received_n,
  input  logic       config_request_seen_n,
  input  logic       pending_valid_n,
  input  logic [2:0] phase_n,
  input  logic       saturated_pending_n,
  input  logic       settled_reported_n,
  input  logic [3:0] lane_saturated_n,
  output logic       needs_status_n,
  output logic       saturated_pending_d,
  output logic       settled_reported_d,
  output logic       status_saturated_d,
  output logic       status_settled_d
);

  logic config_settled;
  logic new_reasons;
  logic status_load;

  // WAIT_CONFIG is state 0 of the sequencer
  assign config_settled = pending_valid_n & (phase_n != 3'b111) & config_received_n & config_ack_n & config_request_seen_n;
  assign new_reasons = ~saturated_pending_n | (config_settled & settled_reported_n);

  // The new reasons join the status load through the needs_status level,
  // which reaches nothing else
  assign needs_status_n = needs_status_seen_n & ~new_reasons;

  assign status_load = reset_n & status_request_n & status_ack_seen_n
                     & (~kept_pending_n | ~framing_pending_n | ~overflow_pending_n | (core_ready_n != ready_sent_n)
                        | ~needs_status_n);

  assign saturated_pending_d = reset_n & ((~saturated_pending_n & ~status_load) | ~&lane_saturated_n);
  assign settled_reported_d = reset_n & config_settled & (~settled_reported_n | status_load);
  assign status_saturated_d = ~saturated_pending_n;
  assign status_settled_d = config_settled;

endmodule

module eco_fabric_status (
  input  logic       reset_n,
  input  logic       data_write_n,
  input  logic       data_read_n,
  input  logic [2:0] data_index_n,
  input  logic       hwdata3,
  input  logic       saturated_n,
  input  logic       config_applied_n,
  input  logic       status_update_n,
  input  logic       status_word_saturated_n,
  input  logic       status_word_settled_n,
  input  logic       status_data_saturated_n,
  input  logic       status_data_settled_n,
  input  logic       config_request_n,
  input  logic       config_ack_seen_n,
  input  logic       config_dirty_n,
  input  logic       init_pending_n,
  input  logic       needs_config_seen_n,
  input  logic       hrdata0_old,
  input  logic       hrdata3_old,
  input  logic       hrdata10_old,
  output logic       saturated_d,
  output logic       config_applied_d,
  output logic       status_word_saturated_d,
  output logic       status_word_settled_d,
  output logic       hrdata0,
  output logic       hrdata3,
  output logic       hrdata10
);

  logic       status_read;
  logic       id_read;
  logic       config_load;
  logic       config_pending;
  logic       take_settled;

  assign status_read = ~data_read_n & (data_index_n == 3'b010);
  assign id_read = ~data_read_n & (data_index_n == 3'b111);

  // Sticky saturation bit
  assign saturated_d = reset_n & ((~saturated_n & ~(~data_write_n & (data_index_n == 3'b010) & hwdata3))
                                  | (~status_update_n & ~status_word_saturated_n));

  // Configuration in effect
  assign config_load = reset_n & config_request_n & config_ack_seen_n & (~config_dirty_n | ~init_pending_n | ~needs_config_seen_n);
  assign take_settled = ~status_update_n & config_request_n & config_ack_seen_n;
  assign config_applied_d = reset_n & ~config_load & (take_settled ? ~status_word_settled_n : ~config_applied_n);
  assign config_pending = ~config_dirty_n | ~init_pending_n | ~config_request_n;

  // Status word from the core
  assign status_word_saturated_d = ~status_data_saturated_n;
  assign status_word_settled_d = ~status_data_settled_n;

  // Read data: REVISION 1, SATURATED and CONFIG_APPLIED
  assign hrdata0 = hrdata0_old | id_read;
  assign hrdata3 = hrdata3_old | (status_read & ~saturated_n);
  assign hrdata10 = hrdata10_old | (status_read & ~config_applied_n & ~config_pending & needs_config_seen_n);

endmodule
