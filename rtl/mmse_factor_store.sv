// Factor store

module mmse_factor_store
  import mmse_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            test_mode,

  input  logic [3:0]      array_read,
  input  logic [3:0][7:0] array_read_group,
  input  logic [3:0]      array_write_request,
  input  logic [3:0][7:0] array_write_group,
  input  logic [127:0]    array_write_data0,
  input  logic [95:0]     array_write_data1,
  input  logic [63:0]     array_write_data2,
  input  logic [31:0]     array_write_data3,
  output logic [3:0]      array_write_grant,

  input  logic            forward_load_request,
  input  logic [7:0]      forward_load_group,
  output logic            forward_load_grant,
  output logic            forward_load_valid,
  input  logic            back_load_request,
  input  logic [7:0]      back_load_group,
  output logic            back_load_grant,
  output logic            back_load_valid,

  output logic [127:0]    read_data0,
  output logic [95:0]     read_data1,
  output logic [63:0]     read_data2,
  output logic [31:0]     read_data3,

  input  logic            sweep_start,
  input  logic [14:0]     sweep_diag,
  input  logic [15:0]     sweep_recip,
  output logic            sweep_busy,
  output logic            sweep_done
);

  // initialisation sweep
  logic [7:0] sweep_address;
  logic sweep_last;
  logic sweep_enable;
  logic sweep_clk;

  assign sweep_last = sweep_address == 8'(GROUPS - 1);
  assign sweep_enable = sweep_start | sweep_busy | reset;

  mmse_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_enable),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (reset) begin
      sweep_busy <= 1'b0;
      sweep_address <= 8'd0;
    end else if (sweep_busy) begin
      sweep_busy <= ~sweep_last;
      sweep_address <= sweep_address + 8'd1;
    end else begin
      sweep_busy <= 1'b1;
      sweep_address <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= sweep_busy & sweep_last;
    end
  end

  // port arbitration
  logic [3:0] column_busy;
  logic any_busy;

  assign array_write_grant = array_write_request & ~array_read & ~{4{sweep_busy}};
  assign column_busy = {4{sweep_busy}} | array_read | array_write_request;
  assign any_busy = |column_busy;

  // A load takes all four columns in one cycle, so it waits for a cycle in which none is busy.
  assign forward_load_grant = forward_load_request & ~any_busy;
  assign back_load_grant = back_load_request & ~any_busy & ~forward_load_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      forward_load_valid <= 1'b0;
      back_load_valid <= 1'b0;
    end else begin
      forward_load_valid <= forward_load_grant;
      back_load_valid <= back_load_grant;
    end
  end

  // column controls
  logic load;
  logic [7:0] load_group;
  logic [3:0] column_enable;
  logic [3:0] column_write;
  logic [3:0][7:0] column_address;

  assign load = forward_load_grant | back_load_grant;
  assign load_group = forward_load_request ? forward_load_group : back_load_group;

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      column_enable[column] = sweep_busy | array_read[column] | array_write_grant[column] | load;
      column_write[column] = sweep_busy | array_write_grant[column];
      if (sweep_busy) begin
        column_address[column] = sweep_address;
      end else if (array_read[column]) begin
        column_address[column] = array_read_group[column];
      end else if (array_write_request[column]) begin
        column_address[column] = array_write_group[column];
      end else begin
        column_address[column] = load_group;
      end
    end
  end

  // initial words
  logic [15:0] initial_diag;
  logic [127:0] initial_word0;
  logic [127:0] initial_word1;
  logic [63:0] initial_word2;
  logic [31:0] initial_word3;

  assign initial_diag = {1'b0, sweep_diag};
  assign initial_word0 = {sweep_recip, 96'd0, initial_diag};
  assign initial_word1 = {32'd0, sweep_recip, 64'd0, initial_diag};
  assign initial_word2 = {sweep_recip, 32'd0, initial_diag};
  assign initial_word3 = {sweep_recip, initial_diag};

  // column macros
  logic [127:0] write_word0;
  logic [127:0] write_word1;
  logic [63:0] write_word2;
  logic [31:0] write_word3;
  // Column 1 keeps its top 32 bits at zero, so they are never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] read_word1;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_word0 = sweep_busy ? initial_word0 : array_write_data0;
  assign write_word1 = sweep_busy ? initial_word1 : {32'd0, array_write_data1};
  assign write_word2 = sweep_busy ? initial_word2 : array_write_data2;
  assign write_word3 = sweep_busy ? initial_word3 : array_write_data3;

  mmse_sram_factor_256x128 u_col0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (column_enable[0]),
    .write      (column_write[0]),
    .address    (column_address[0]),
    .write_data (write_word0),
    .read_data  (read_data0)
  );

  mmse_sram_factor_256x128 u_col1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (column_enable[1]),
    .write      (column_write[1]),
    .address    (column_address[1]),
    .write_data (write_word1),
    .read_data  (read_word1)
  );

  mmse_sram_factor_256x64 u_col2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (column_enable[2]),
    .write      (column_write[2]),
    .address    (column_address[2]),
    .write_data (write_word2),
    .read_data  (read_data2)
  );

  mmse_sram_factor_256x32 u_col3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (column_enable[3]),
    .write      (column_write[3]),
    .address    (column_address[3]),
    .write_data (write_word3),
    .read_data  (read_data3)
  );

  assign read_data1 = read_word1[95:0];

endmodule
