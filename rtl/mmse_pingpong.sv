// Ping-pong vector buffer

module mmse_pingpong (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         write,
  input  logic [5:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read,
  input  logic [5:0]   read_address,
  output logic [127:0] read_data
);

  // Bits 63:0
  mmse_sram_regfile u_low (
    .clk           (clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data[63:0]),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data[63:0])
  );

  // Bits 127:64
  mmse_sram_regfile u_high (
    .clk           (clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data[127:64]),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data[127:64])
  );

endmodule
