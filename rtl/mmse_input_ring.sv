// Input ring

module mmse_input_ring (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         write,
  input  logic [127:0] write_data,
  output logic [5:0]   write_pointer,
  output logic         space,

  input  logic         rewind,
  input  logic [5:0]   rewind_pointer,

  input  logic         read,
  input  logic [5:0]   read_address,
  output logic [127:0] read_data
);

  // slots of an aborted group
  logic [63:0] above_rewind;
  logic [63:0] above_write;
  logic [63:0] rewound;
  logic wrapped;

  assign wrapped = write_pointer < rewind_pointer;

  always_comb begin
    for (int slot = 0; slot < 64; slot++) begin
      above_rewind[slot] = 6'(slot) >= rewind_pointer;
      above_write[slot] = 6'(slot) >= write_pointer;
    end
  end

  assign rewound = above_rewind ^ above_write ^ {64{wrapped}};

  // slot occupancy
  logic [63:0] occupied;
  logic [63:0] occupied_next;
  logic [63:0] written;
  logic [63:0] freed;
  logic [5:0] pointer_next;
  logic [63:0] window_free;

  assign written = 64'(write) << write_pointer;
  assign freed = (64'(read) << read_address) | (rewound & {64{rewind}});
  assign occupied_next = (occupied & ~freed) | written;
  assign pointer_next = rewind ? rewind_pointer : write_pointer + 6'(write);

  // Report space only when three slots are free from the pointer on, because
  // the input port decides its ready one cycle ahead with up to two writes
  // still on their way.
  always_comb begin
    for (int slot = 0; slot < 64; slot++) begin
      window_free[slot] = ~occupied_next[slot] & ~occupied_next[(slot + 1) % 64] & ~occupied_next[(slot + 2) % 64];
    end
  end

  logic ring_enable;
  logic ring_clk;

  assign ring_enable = write | read | rewind | reset;

  mmse_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (ring_enable),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      occupied <= 64'd0;
      write_pointer <= 6'd0;
      space <= 1'b1;
    end else begin
      occupied <= occupied_next;
      write_pointer <= pointer_next;
      space <= window_free[pointer_next];
    end
  end

  // storage, bits 63:0 and 127:64
  mmse_sram_regfile u_low (
    .clk           (clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .write         (write),
    .write_address (write_pointer),
    .write_data    (write_data[63:0]),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data[63:0])
  );

  mmse_sram_regfile u_high (
    .clk           (clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .write         (write),
    .write_address (write_pointer),
    .write_data    (write_data[127:64]),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data[127:64])
  );

endmodule
