// Factor column macro, 256x32

module mmse_sram_factor_256x32 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [31:0]  write_data,
  output logic [31:0]  read_data
);

  logic macro_clk;
  logic write_enable;

  // stop the macro clock in cycles without an access
  mmse_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // Block writes in test mode so that scan shift leaves the factors alone.
  assign write_enable = write & ~test_mode;

  fakeram7_256x32 u_ram (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
