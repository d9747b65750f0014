// Parallel-prefix adder

module mmse_prefix_adder #(
  parameter int WIDTH = 22
) (
  input  logic [WIDTH-1:0] augend,
  input  logic [WIDTH-1:0] addend,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // Kogge-Stone carry tree, so the loop adder has log2(WIDTH) prefix levels
  logic [LEVELS:0][WIDTH-1:0] generate_bits;
  logic [LEVELS:0][WIDTH-1:0] propagate_bits;
  logic [WIDTH-1:0]           half_sum;
  logic [WIDTH-1:0]           carry;

  assign half_sum = augend ^ addend;
  assign generate_bits[0] = augend & addend;
  assign propagate_bits[0] = half_sum;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << level;
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= DISTANCE) begin : g_combine
        assign generate_bits[level + 1][bit_index] = generate_bits[level][bit_index]
                                                   | (propagate_bits[level][bit_index] & generate_bits[level][bit_index - DISTANCE]);
        assign propagate_bits[level + 1][bit_index] = propagate_bits[level][bit_index] & propagate_bits[level][bit_index - DISTANCE];
      end else begin : g_pass
        assign generate_bits[level + 1][bit_index] = generate_bits[level][bit_index];
        assign propagate_bits[level + 1][bit_index] = propagate_bits[level][bit_index];
      end
    end
  end

  // Fold the carry-in into every prefix
  assign carry[0] = carry_in;
  for (genvar bit_index = 1; bit_index < WIDTH; bit_index++) begin : g_carry
    assign carry[bit_index] = generate_bits[LEVELS][bit_index - 1] | (propagate_bits[LEVELS][bit_index - 1] & carry_in);
  end

  assign sum = half_sum ^ carry;

endmodule
