// =============================================================================
// vlsq_pkg.sv : shared sizes and encodings
// =============================================================================

package vlsq_pkg;

  // Sizes
  localparam int STORE_ENTRIES = 22;
  localparam int LOAD_ENTRIES  = 32;
  localparam int ADDR_BITS     = 40;
  localparam int STRIDE_BITS   = 24;
  localparam int SLICES        = 4;
  localparam int LANES         = 8;
  localparam int TAG_BITS      = 9;
  localparam int ISSUE_CREDITS = 8;
  localparam int OUT_DEPTH     = 8;
  localparam int RSP_CREDITS   = 4;
  localparam int MACROS        = 22;

  // Descriptor kinds
  localparam logic [2:0] KIND_LOAD_UNIT     = 3'd0;
  localparam logic [2:0] KIND_LOAD_STRIDED  = 3'd1;
  localparam logic [2:0] KIND_GATHER        = 3'd2;
  localparam logic [2:0] KIND_STORE_UNIT    = 3'd4;
  localparam logic [2:0] KIND_STORE_STRIDED = 3'd5;
  localparam logic [2:0] KIND_SCATTER       = 3'd6;

  // Element widths
  localparam logic [1:0] WIDTH_8  = 2'd0;
  localparam logic [1:0] WIDTH_16 = 2'd1;
  localparam logic [1:0] WIDTH_32 = 2'd2;

  // Ring registers
  localparam logic [7:0] RING_ID_VALUE    = 8'hC5;
  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_CONTROL      = 8'h01;
  localparam logic [7:0] REG_STATUS       = 8'h02;
  localparam logic [7:0] REG_ST_ERR_ENTRY = 8'h03;
  localparam logic [7:0] REG_BIST_FAIL0   = 8'h04;
  localparam logic [7:0] REG_BIST_FAIL1   = 8'h05;
  localparam logic [7:0] REG_BIST_FAIL2   = 8'h06;
  localparam logic [7:0] REG_CLEAR        = 8'h07;

  // Forwarding key: class, base, range, stride, width, group
  localparam int FWD_KEY_BITS = 1 + 40 + 11 + 11 + 24 + 2 + 2;

  // Descriptor table row. The element range is kept split by register: the
  // register of vstart and of vend, and their places in it. The step is the
  // signed address step from one register beat to the next, over 16.
  typedef struct packed {
    logic [1:0]  spare;
    logic [26:0] step;
    logic [5:0]  tail;
    logic [4:0]  vreg;
    logic [2:0]  stop_register;
    logic [5:0]  stop_place;
    logic [1:0]  start_register;
    logic [5:0]  start_place;
    logic [1:0]  group;
    logic [1:0]  width;
    logic [2:0]  kind;
    logic [23:0] stride;
    logic [39:0] base;
  } desc_entry_t;

endpackage
