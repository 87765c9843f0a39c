// Davangere-MAP design package

package davangere_pkg;

  // Sizing
  localparam int FIFO_ENTRIES = 16;

  // Word widths
  localparam int BLOCK_BITS = 65;
  localparam int WORD_BITS = 96;
  localparam int FIFO_WIDTH = 68;

  // Configuration defaults
  localparam int DEPTH_DEFAULT = 100;
  localparam int SLOTS_DEFAULT = 1281;
  localparam int CM_NOMINAL_DEFAULT = 1269;
  localparam int HF_LENGTH_DEFAULT = 32768;

  // Mapper limits
  localparam int DEPTH_MIN = 8;
  localparam int DEPTH_MAX = 240;
  localparam int CM_STEP = 64;

  // Client bits per clk_otn cycle, times 256
  localparam int FRAC_BITS_PER_CYCLE = 1873;

  // Status reply timeout in clk_cfg cycles
  localparam int HANDSHAKE_TIMEOUT = 64;

  // Eight error control characters
  localparam logic [BLOCK_BITS-1:0] REPLACEMENT_BLOCK = 65'h1_8D9D_ADBD_CDDD_ED7D;

  // Control codes of the transcoded block
  localparam logic [3:0] CODE_K28_0 = 4'h0;
  localparam logic [3:0] CODE_K28_1 = 4'h1;
  localparam logic [3:0] CODE_K28_2 = 4'h2;
  localparam logic [3:0] CODE_K28_3 = 4'h3;
  localparam logic [3:0] CODE_K28_4 = 4'h4;
  localparam logic [3:0] CODE_K28_5 = 4'h5;
  localparam logic [3:0] CODE_K28_6 = 4'h6;
  localparam logic [3:0] CODE_K28_7 = 4'h7;
  localparam logic [3:0] CODE_K23_7 = 4'h8;
  localparam logic [3:0] CODE_K27_7 = 4'h9;
  localparam logic [3:0] CODE_K29_7 = 4'hA;
  localparam logic [3:0] CODE_K30_7 = 4'hB;
  localparam logic [3:0] CODE_ERROR = 4'hD;

  // Configuration bundles
  typedef struct packed {
    logic [7:0]  depth;
    logic [13:0] slots;
    logic [13:0] cm_nominal;
  } otn_config_t;

  typedef struct packed {
    logic [15:0] hf_length;
  } rx_config_t;

endpackage
