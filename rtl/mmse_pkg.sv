// Sezana-MMSE shared constants

`ifndef MMSE_LANES
`define MMSE_LANES 2
`endif

package mmse_pkg;

  // substitution lanes per unit
  localparam int LANES = `MMSE_LANES;

  localparam int GROUPS = 137;
  localparam int VECTORS = 24;
  localparam int BEATS = VECTORS + 2;

  // CORDIC datapath
  localparam int WIDTH = 20;
  localparam int CIRCULAR_CORRECTION = 39797;
  localparam int HYPERBOLIC_CORRECTION = 79135;

  // register reset values
  localparam logic [7:0] GROUP_COUNT_RESET = 8'd137;
  localparam logic [3:0] Z_SHIFT_RESET = 4'd8;
  localparam logic [3:0] X_SHIFT_RESET = 4'd8;
  localparam logic [1:0] UV_SHIFT_RESET = 2'd0;
  localparam logic [14:0] INIT_DIAG_RESET = 15'd256;

  // configuration word carried from the fabric domain to the core
  typedef struct packed {
    logic        init;
    logic [14:0] init_diag;
    logic [1:0]  uv_shift;
    logic [3:0]  x_shift;
    logic [3:0]  z_shift;
    logic [7:0]  group_count;
  } config_t;

  // status word carried from the core to the fabric domain
  typedef struct packed {
    logic       saturated_event;
    logic       config_settled;
    logic       core_ready;
    logic       kept_event;
    logic       framing_event;
    logic       overflow_event;
    logic       last_kept_valid;
    logic [7:0] last_kept_group;
  } status_t;

  // Gain correction of the CORDIC cells: scale a value by the inverse gain,
  // CIRCULAR_CORRECTION or HYPERBOLIC_CORRECTION over 2^16, rounding half up.
  // Seven signed-digit rows are reduced by carry-save adders and summed by a
  // Kogge-Stone carry tree of log2(WIDTH + 17) levels, since with the adder
  // that synthesis builds for '+' the corrector was the slowest path of the
  // rotation array at 1.111 ns. The low product bits only carry into the
  // result, so their sum bits go unused.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [WIDTH:0] gain_correct(input logic [WIDTH-1:0] value, input logic scale_hyperbolic);
    localparam int PRODUCT = WIDTH + 17;
    logic [PRODUCT-1:0] wide;
    logic [PRODUCT-1:0] doubled;
    logic [PRODUCT-1:0] row [7];
    logic [PRODUCT-1:0] level1 [4];
    logic [PRODUCT-1:0] level2 [2];
    logic [PRODUCT-1:0] level3 [2];
    logic [PRODUCT-1:0] level4 [2];
    logic [PRODUCT-1:0] half_sum;
    logic [PRODUCT-1:0] carry_generate;
    logic [PRODUCT-1:0] carry_propagate;
    logic [PRODUCT-1:0] total;
    wide = PRODUCT'($signed(value));
    doubled = scale_hyperbolic ? wide << 1 : wide;

    // Form the seven signed-digit terms of 39797 or 79135. The free low bits of
    // rows 0 and 1 hold the rounding constant 2^15 plus one per complemented row.
    row[0] = (doubled << 15) | PRODUCT'(16'h7fff);
    row[1] = (doubled << 13) | (scale_hyperbolic ? PRODUCT'(3) : PRODUCT'(4));
    row[2] = ~(scale_hyperbolic ? wide << 12 : wide << 10);
    row[3] = scale_hyperbolic ? wide << 10 : ~(wide << 7);
    row[4] = scale_hyperbolic ? wide << 8 : ~(wide << 4);
    row[5] = scale_hyperbolic ? wide << 5 : wide << 2;
    row[6] = scale_hyperbolic ? ~wide : wide;

    // Reduce with carry-save adders
    level1[0] = row[0] ^ row[1] ^ row[2];
    level1[1] = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    level1[2] = row[3] ^ row[4] ^ row[5];
    level1[3] = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
    level2[0] = level1[0] ^ level1[1] ^ level1[2];
    level2[1] = ((level1[0] & level1[1]) | (level1[0] & level1[2]) | (level1[1] & level1[2])) << 1;
    level3[0] = level2[0] ^ level2[1] ^ level1[3];
    level3[1] = ((level2[0] & level2[1]) | (level2[0] & level1[3]) | (level2[1] & level1[3])) << 1;
    level4[0] = level3[0] ^ level3[1] ^ row[6];
    level4[1] = ((level3[0] & level3[1]) | (level3[0] & row[6]) | (level3[1] & row[6])) << 1;

    // Add the two rows with a Kogge-Stone carry tree. Each level combines a
    // bit's group with the group 'distance' bits below it; the bits are
    // visited from the top so that each reads the level below.
    half_sum = level4[0] ^ level4[1];
    carry_generate = level4[0] & level4[1];
    carry_propagate = half_sum;
    for (int distance = 1; distance < PRODUCT; distance = distance * 2) begin
      for (int bit_index = PRODUCT - 1; bit_index >= distance; bit_index--) begin
        carry_generate[bit_index] = carry_generate[bit_index]
                                  | (carry_propagate[bit_index] & carry_generate[bit_index - distance]);
        carry_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[bit_index - distance];
      end
    end
    total = half_sum ^ {carry_generate[PRODUCT-2:0], 1'b0};
    return total[PRODUCT-1:16];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
