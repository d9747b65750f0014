// Column 0 operands, cadebe8 against its parent

// Both arrays use the same cells and see the same inputs, and start from a
// state in which they agree, followed by a core reset of two cycles. The old
// array forms the operands from the held update and downdate in every cycle,
// the new one keeps them in a register. After a core reset with
// column0_downdate high the two differ until the next admission. The
// assertions show that a cell then either takes equal operands, or takes
// operands that it overwrites before any read.
module source_miter
  import mmse_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         admit,
  input  logic [7:0]   admit_group,
  input  logic [127:0] admit_update,
  input  logic [127:0] admit_downdate,
  input  logic [1:0]   uv_shift,
  input  logic [127:0] read_data0,
  input  logic [95:0]  read_data1,
  input  logic [63:0]  read_data2,
  input  logic [31:0]  read_data3,
  input  logic [3:0]   write_grant,
  input  logic         verdict_commit,
  input  logic         verdict_cancel,
  input  logic         init_recip_request,
  input  logic [14:0]  init_recip_operand
);

  mmse_rotation_array_parent u_old (.*,
    .admit_ready (), .idle (), .read_enable (), .read_group (), .write_request (), .write_group (),
    .write_data0 (), .write_data1 (), .write_data2 (), .write_data3 (), .verdict_valid (),
    .verdict_group (), .verdict_kept (), .verdict_overflow (), .stored (), .stored_group (),
    .stored_kept (), .init_recip_done (), .init_recip_result ());

  mmse_rotation_array u_new (.*,
    .admit_ready (), .idle (), .read_enable (), .read_group (), .write_request (), .write_group (),
    .write_data0 (), .write_data1 (), .write_data2 (), .write_data3 (), .verdict_valid (),
    .verdict_group (), .verdict_kept (), .verdict_overflow (), .stored (), .stored_group (),
    .stored_kept (), .init_recip_done (), .init_recip_result ());

  // Scale an input entry as the array does
  function automatic logic [WIDTH-1:0] scale(input logic [15:0] entry, input logic [1:0] shift);
    logic [15:0] halved;
    halved = {entry[15], entry[15:1]} + 16'(entry[0]);
    case (shift)
      2'd0: return {{2{entry[15]}}, entry, 2'b00};
      2'd1: return {{3{entry[15]}}, entry, 1'b0};
      2'd2: return {{4{entry[15]}}, entry};
      default: return {{4{halved[15]}}, halved};
    endcase
  endfunction

  localparam logic [2:0] IDLE = 3'd0;

  // Column 0 step control, equal in both
  `define CONTROL(a) {a.column0_downdate, a.column[0].stage, a.column[0].count, a.column[0].start, \
    a.column[0].load_phase, a.column[0].load_magnitude, a.column[0].prerotate_sum, \
    a.column[0].prerotate_apply, a.column[0].rotate, a.column[0].correct_phase, \
    a.column[0].correct_magnitude, a.column[0].correct_lower}

  logic control_equal;

  assign control_equal = `CONTROL(u_old) == `CONTROL(u_new);

  // Operands and the new held downdate against the old one
  logic [3:0] lane_equal;
  logic [3:0] lane_formed;
  logic [3:0] held_equal;

  for (genvar lane = 0; lane < 4; lane++) begin : lane_check
    assign lane_equal[lane] = u_old.source_real[lane] == u_new.source_real[lane] &&
      u_old.source_imaginary[lane] == u_new.source_imaginary[lane];
    assign lane_formed[lane] = u_new.source_real[lane][WIDTH-1] == u_new.source_real[lane][WIDTH-2] &&
      u_new.source_imaginary[lane][WIDTH-1] == u_new.source_imaginary[lane][WIDTH-2];
    assign held_equal[lane] =
      u_new.downdate_real_held[lane] == scale(u_old.downdate_held[32*lane +: 16], u_old.uv_shift_held) &&
      u_new.downdate_imaginary_held[lane] == scale(u_old.downdate_held[32*lane + 16 +: 16], u_old.uv_shift_held);
  end

  logic sources_equal;

  assign sources_equal = &lane_equal;

  // Count the first two clock edges, which a core reset covers
  logic [1:0] edges = 2'd0;
  logic       first;

  always_ff @(posedge clk) begin
    if (edges != 2'd2) edges <= edges + 2'd1;
  end

  assign first = edges == 2'd0;

  always_comb begin
    assume (!scan_en);
    if (edges != 2'd2) assume (reset);
  end

`ifdef COVER
  // Note an admission after the reset
  logic admitted = 1'b0;

  always_ff @(posedge clk) begin
    if (edges == 2'd2 && admit && !reset) admitted <= 1'b1;
  end
`endif

  // The diagonal cell takes the operands in its load step
  logic diagonal_ok;

  assign diagonal_ok = control_equal && &held_equal && &lane_formed &&
    (u_new.column[0].stage == IDLE || sources_equal) && (!u_new.column[0].load_phase || sources_equal);

  always_comb begin
    if (first) begin
      assume (diagonal_ok);
    end else begin
      assert (diagonal_ok);
    end
  end

  // The off-diagonal cells take them one cycle later into their real pair
  `define LATE(a) a.column[0].row[row].below.u_offdiagonal
  `define STEPS(a) {`LATE(a).start_late, `LATE(a).load_phase_late, `LATE(a).load_magnitude_late, \
    `LATE(a).prerotate_sum_late, `LATE(a).prerotate_apply_late, `LATE(a).rotate_late, \
    `LATE(a).correct_phase_late, `LATE(a).correct_magnitude_late, `LATE(a).correct_lower_late}

  for (genvar row = 1; row < 4; row++) begin : below
    logic takes;
    logic reads;
    logic renews;
    logic late_ok;

    assign takes = `LATE(u_new).load_phase_late;
    assign reads = `LATE(u_new).rotate_late | `LATE(u_new).correct_phase_late |
      `LATE(u_new).correct_magnitude_late | `LATE(u_new).correct_lower_late;
    assign renews = `LATE(u_new).load_magnitude_late | `LATE(u_new).prerotate_apply_late;

    // Note a pair that took different operands and has not been reloaded
    logic stale = 1'b0;

    always_ff @(posedge clk) begin
      if (takes) begin
        stale <= !sources_equal;
      end else if (renews) begin
        stale <= 1'b0;
      end
    end

    assign late_ok = `STEPS(u_old) == `STEPS(u_new) &&
      (!takes || `LATE(u_old).negate_late == `LATE(u_new).negate_late);

    // Check the reads once the reset has flushed the steps of the start state
    always_comb begin
      if (first) begin
        assume (late_ok);
      end else begin
        assert (late_ok);
      end
      if (edges == 2'd2) assert (!stale || !reads);
    end
`ifdef COVER
    always_comb begin
      cover (admitted && takes && !sources_equal);
    end
`endif
  end

endmodule
