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
    logic       core_ready;
    logic       kept_event;
    logic       framing_event;
    logic       overflow_event;
    logic       last_kept_valid;
    logic [7:0] last_kept_group;
  } status_t;

endpackage
