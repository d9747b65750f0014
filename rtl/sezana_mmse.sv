// Sezana-MMSE detector top

module sezana_mmse
  import mmse_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic [8:0]   s_axis_tuser,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [8:0]   m_axis_tuser,
  input  logic         m_axis_tready,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  // The scan chains are stitched after synthesis, so the RTL leaves them open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  assign scan_out = 9'd0;

  // reset synchronisers
  logic core_reset;
  logic fabric_reset;

  mmse_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_n_pin (core_rst_n),
    .test_mode   (test_mode),
    .reset       (core_reset)
  );

  mmse_reset_sync u_fabric_reset_sync (
    .clk         (fabric_clk),
    .reset_n_pin (fabric_rst_n),
    .test_mode   (test_mode),
    .reset       (fabric_reset)
  );

  // configuration shadow
  logic [7:0] group_count;
  logic [3:0] z_shift;
  logic [3:0] x_shift;
  logic [1:0] uv_shift;

  // input port
  logic accept_enable;
  logic ring_write;
  logic [127:0] ring_write_data;
  logic [5:0] ring_write_pointer;
  logic ring_space;
  logic ring_rewind;
  logic [5:0] ring_rewind_pointer;
  logic holding_valid;
  logic [7:0] holding_group;
  logic [127:0] holding_update;
  logic [127:0] holding_downdate;
  logic [5:0] holding_ring_base;
  logic holding_take;
  logic group_complete;
  logic group_abort;
  logic framing_event;


  mmse_stream_in u_stream_in (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tready       (s_axis_tready),
    .accept_enable       (accept_enable),
    .group_count         (group_count),
    .ring_write          (ring_write),
    .ring_write_data     (ring_write_data),
    .ring_write_pointer  (ring_write_pointer),
    .ring_space          (ring_space),
    .ring_rewind         (ring_rewind),
    .ring_rewind_pointer (ring_rewind_pointer),
    .holding_valid       (holding_valid),
    .holding_group       (holding_group),
    .holding_update      (holding_update),
    .holding_downdate    (holding_downdate),
    .holding_ring_base   (holding_ring_base),
    .holding_take        (holding_take),
    .group_complete      (group_complete),
    .group_abort         (group_abort),
    .framing_event       (framing_event)
  );

  // input ring
  logic ring_read;
  logic [5:0] ring_read_address;
  logic [127:0] ring_read_data;

  mmse_input_ring u_input_ring (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .write          (ring_write),
    .write_data     (ring_write_data),
    .write_pointer  (ring_write_pointer),
    .space          (ring_space),
    .rewind         (ring_rewind),
    .rewind_pointer (ring_rewind_pointer),
    .read           (ring_read),
    .read_address   (ring_read_address),
    .read_data      (ring_read_data)
  );

  // rotation array
  logic admit;
  logic [7:0] admit_group;
  logic admit_ready;
  logic array_idle;
  logic [3:0] array_read;
  logic [3:0][7:0] array_read_group;
  logic [127:0] factor_data0;
  logic [95:0] factor_data1;
  logic [63:0] factor_data2;
  logic [31:0] factor_data3;
  logic [3:0] array_write_request;
  logic [3:0][7:0] array_write_group;
  logic [127:0] array_write_data0;
  logic [95:0] array_write_data1;
  logic [63:0] array_write_data2;
  logic [31:0] array_write_data3;
  logic [3:0] array_write_grant;
  logic verdict_valid;
  logic [7:0] verdict_group;
  logic verdict_kept;
  logic verdict_overflow;
  logic verdict_commit;
  logic verdict_cancel;
  logic stored;
  // The sequencer tracks stored groups in order, so the group number and
  // kept flag that come with the stored pulse are left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] stored_group;
  logic stored_kept;
  /* verilator lint_on UNUSEDSIGNAL */
  logic init_recip_request;
  logic [14:0] init_recip_operand;
  logic init_recip_done;
  logic [15:0] init_recip_result;

  mmse_rotation_array u_rotation_array (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .admit              (admit),
    .admit_group        (admit_group),
    .admit_update       (holding_update),
    .admit_downdate     (holding_downdate),
    .uv_shift           (uv_shift),
    .admit_ready        (admit_ready),
    .idle               (array_idle),
    .read_enable        (array_read),
    .read_group         (array_read_group),
    .read_data0         (factor_data0),
    .read_data1         (factor_data1),
    .read_data2         (factor_data2),
    .read_data3         (factor_data3),
    .write_request      (array_write_request),
    .write_group        (array_write_group),
    .write_data0        (array_write_data0),
    .write_data1        (array_write_data1),
    .write_data2        (array_write_data2),
    .write_data3        (array_write_data3),
    .write_grant        (array_write_grant),
    .verdict_valid      (verdict_valid),
    .verdict_group      (verdict_group),
    .verdict_kept       (verdict_kept),
    .verdict_overflow   (verdict_overflow),
    .verdict_commit     (verdict_commit),
    .verdict_cancel     (verdict_cancel),
    .stored             (stored),
    .stored_group       (stored_group),
    .stored_kept        (stored_kept),
    .init_recip_request (init_recip_request),
    .init_recip_operand (init_recip_operand),
    .init_recip_done    (init_recip_done),
    .init_recip_result  (init_recip_result)
  );

  // factor store
  logic forward_load_request;
  logic [7:0] forward_load_group;
  logic forward_load_grant;
  logic forward_load_valid;
  logic back_load_request;
  logic [7:0] back_load_group;
  logic back_load_grant;
  logic back_load_valid;
  logic sweep_start;
  logic [14:0] sweep_diag;
  logic [15:0] sweep_recip;
  // The sequencer waits for the done pulse of the sweep, so the busy level is left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic sweep_busy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic sweep_done;

  mmse_factor_store u_factor_store (
    .clk                  (core_clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .array_read           (array_read),
    .array_read_group     (array_read_group),
    .array_write_request  (array_write_request),
    .array_write_group    (array_write_group),
    .array_write_data0    (array_write_data0),
    .array_write_data1    (array_write_data1),
    .array_write_data2    (array_write_data2),
    .array_write_data3    (array_write_data3),
    .array_write_grant    (array_write_grant),
    .forward_load_request (forward_load_request),
    .forward_load_group   (forward_load_group),
    .forward_load_grant   (forward_load_grant),
    .forward_load_valid   (forward_load_valid),
    .back_load_request    (back_load_request),
    .back_load_group      (back_load_group),
    .back_load_grant      (back_load_grant),
    .back_load_valid      (back_load_valid),
    .read_data0           (factor_data0),
    .read_data1           (factor_data1),
    .read_data2           (factor_data2),
    .read_data3           (factor_data3),
    .sweep_start          (sweep_start),
    .sweep_diag           (sweep_diag),
    .sweep_recip          (sweep_recip),
    .sweep_busy           (sweep_busy),
    .sweep_done           (sweep_done)
  );

  // forward substitution
  logic forward_start;
  logic [7:0] forward_start_group;
  logic [5:0] forward_start_source_base;
  logic forward_start_result_bank;
  logic forward_start_ready;
  logic forward_done;
  // Passes finish in the order they start, so the done group numbers are left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] forward_done_group;
  logic forward_saturated;
  /* verilator lint_on UNUSEDSIGNAL */
  logic forward_write;
  logic [5:0] forward_write_address;
  logic [127:0] forward_write_data;

  mmse_forward_subst u_forward_subst (
    .clk                  (core_clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .shift                (z_shift),
    .start                (forward_start),
    .start_group          (forward_start_group),
    .start_source_base    (forward_start_source_base),
    .start_result_bank    (forward_start_result_bank),
    .start_ready          (forward_start_ready),
    .load_request         (forward_load_request),
    .load_group           (forward_load_group),
    .load_grant           (forward_load_grant),
    .load_valid           (forward_load_valid),
    .factor0              (factor_data0),
    .factor1              (factor_data1),
    .factor2              (factor_data2),
    .factor3              (factor_data3),
    .source_read          (ring_read),
    .source_read_address  (ring_read_address),
    .source_read_data     (ring_read_data),
    .result_write         (forward_write),
    .result_write_address (forward_write_address),
    .result_write_data    (forward_write_data),
    .done                 (forward_done),
    .done_group           (forward_done_group),
    .saturated            (forward_saturated)
  );

  // forward results ping-pong
  logic forward_read;
  logic [5:0] forward_read_address;
  logic [127:0] forward_read_data;

  mmse_pingpong u_forward_results (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .write         (forward_write),
    .write_address (forward_write_address),
    .write_data    (forward_write_data),
    .read          (forward_read),
    .read_address  (forward_read_address),
    .read_data     (forward_read_data)
  );

  // back substitution
  logic back_start;
  logic [7:0] back_start_group;
  logic [5:0] back_start_source_base;
  logic back_start_result_bank;
  logic back_start_ready;
  logic back_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] back_done_group;
  logic back_saturated;
  /* verilator lint_on UNUSEDSIGNAL */
  logic back_write;
  logic [5:0] back_write_address;
  logic [127:0] back_write_data;

  mmse_back_subst u_back_subst (
    .clk                  (core_clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .shift                (x_shift),
    .start                (back_start),
    .start_group          (back_start_group),
    .start_source_base    (back_start_source_base),
    .start_result_bank    (back_start_result_bank),
    .start_ready          (back_start_ready),
    .load_request         (back_load_request),
    .load_group           (back_load_group),
    .load_grant           (back_load_grant),
    .load_valid           (back_load_valid),
    .factor0              (factor_data0),
    .factor1              (factor_data1),
    .factor2              (factor_data2),
    .factor3              (factor_data3),
    .source_read          (forward_read),
    .source_read_address  (forward_read_address),
    .source_read_data     (forward_read_data),
    .result_write         (back_write),
    .result_write_address (back_write_address),
    .result_write_data    (back_write_data),
    .done                 (back_done),
    .done_group           (back_done_group),
    .saturated            (back_saturated)
  );

  // output ping-pong
  logic output_read;
  logic [5:0] output_read_address;
  logic [127:0] output_read_data;

  mmse_pingpong u_output_buffer (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .write         (back_write),
    .write_address (back_write_address),
    .write_data    (back_write_data),
    .read          (output_read),
    .read_address  (output_read_address),
    .read_data     (output_read_data)
  );

  // output port
  logic output_start;
  logic [7:0] output_start_group;
  logic output_start_kept;
  logic output_start_bank;
  logic output_start_ready;
  logic output_done;

  mmse_stream_out u_stream_out (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .start               (output_start),
    .start_group         (output_start_group),
    .start_kept          (output_start_kept),
    .start_bank          (output_start_bank),
    .start_ready         (output_start_ready),
    .done                (output_done),
    .buffer_read         (output_read),
    .buffer_read_address (output_read_address),
    .buffer_read_data    (output_read_data),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tuser        (m_axis_tuser),
    .m_axis_tready       (m_axis_tready)
  );

  // sequencer
  logic config_received;
  config_t config_word;
  logic core_ready;
  logic kept_event;
  logic overflow_event;
  logic config_waiting;
  logic word_pending;
  logic [7:0] kept_group;

  mmse_sequencer u_sequencer (
    .clk                       (core_clk),
    .reset                     (core_reset),
    .scan_en                   (scan_en),
    .config_received           (config_received),
    .config_word               (config_word),
    .config_waiting            (config_waiting),
    .word_pending              (word_pending),
    .core_ready                (core_ready),
    .kept_event                (kept_event),
    .overflow_event            (overflow_event),
    .kept_group                (kept_group),
    .group_count               (group_count),
    .z_shift                   (z_shift),
    .x_shift                   (x_shift),
    .uv_shift                  (uv_shift),
    .accept_enable             (accept_enable),
    .holding_valid             (holding_valid),
    .holding_group             (holding_group),
    .holding_ring_base         (holding_ring_base),
    .holding_take              (holding_take),
    .group_complete            (group_complete),
    .group_abort               (group_abort),
    .admit                     (admit),
    .admit_group               (admit_group),
    .admit_ready               (admit_ready),
    .array_idle                (array_idle),
    .verdict_valid             (verdict_valid),
    .verdict_group             (verdict_group),
    .verdict_kept              (verdict_kept),
    .verdict_overflow          (verdict_overflow),
    .verdict_commit            (verdict_commit),
    .verdict_cancel            (verdict_cancel),
    .stored                    (stored),
    .init_recip_request        (init_recip_request),
    .init_recip_operand        (init_recip_operand),
    .init_recip_done           (init_recip_done),
    .init_recip_result         (init_recip_result),
    .sweep_start               (sweep_start),
    .sweep_diag                (sweep_diag),
    .sweep_recip               (sweep_recip),
    .sweep_done                (sweep_done),
    .back_load_valid           (back_load_valid),
    .forward_start             (forward_start),
    .forward_start_group       (forward_start_group),
    .forward_start_source_base (forward_start_source_base),
    .forward_start_result_bank (forward_start_result_bank),
    .forward_start_ready       (forward_start_ready),
    .forward_done              (forward_done),
    .back_start                (back_start),
    .back_start_group          (back_start_group),
    .back_start_source_base    (back_start_source_base),
    .back_start_result_bank    (back_start_result_bank),
    .back_start_ready          (back_start_ready),
    .back_done                 (back_done),
    .back_source_read          (forward_read),
    .back_source_bank          (forward_read_address[5]),
    .output_start              (output_start),
    .output_start_group        (output_start_group),
    .output_start_kept         (output_start_kept),
    .output_start_bank         (output_start_bank),
    .output_start_ready        (output_start_ready),
    .output_done               (output_done)
  );

  // clock-domain transfers
  logic config_request;
  config_t config_data;
  logic config_ack;
  logic needs_config;
  logic status_request;
  status_t status_data;
  logic status_ack;
  logic needs_status;

  mmse_core_link u_core_link (
    .clk                  (core_clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .config_request_async (config_request),
    .config_data_async    (config_data),
    .config_ack           (config_ack),
    .needs_config         (needs_config),
    .config_received      (config_received),
    .config_word          (config_word),
    .config_waiting       (config_waiting),
    .word_pending         (word_pending),
    .core_ready           (core_ready),
    .kept_event           (kept_event),
    .saturated_event      (forward_saturated | back_saturated),
    .overflow_event       (overflow_event),
    .framing_event        (framing_event),
    .kept_group           (kept_group),
    .status_request       (status_request),
    .status_data          (status_data),
    .status_ack_async     (status_ack),
    .needs_status_async   (needs_status)
  );

  mmse_ahb_regs u_ahb_regs (
    .clk                  (fabric_clk),
    .reset                (fabric_reset),
    .scan_en              (scan_en),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hready),
    .hreadyout            (hreadyout),
    .hrdata               (hrdata),
    .hresp                (hresp),
    .config_request       (config_request),
    .config_data          (config_data),
    .config_ack_async     (config_ack),
    .needs_config_async   (needs_config),
    .status_request_async (status_request),
    .status_data_async    (status_data),
    .status_ack           (status_ack),
    .needs_status         (needs_status)
  );

endmodule
