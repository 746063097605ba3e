package rpk_pkg;

  // sizing
  localparam int BASE_CANDIDATES = 3;
  localparam int CHANNELS = 8;
  localparam int ENTRIES = 32;
  localparam int TABLE_ENTRIES = CHANNELS * ENTRIES;
  localparam int CREDITS_MAX = 16;

  // scan chains declared in the rtl, stitched by the flow
  localparam int CHAN_SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = 16;

  // line codes
  localparam logic [3:0] CODE_ZERO = 4'h0;
  localparam logic [3:0] CODE_REPEAT = 4'h1;
  localparam logic [3:0] CODE_DELTA8 = 4'h2;
  localparam logic [3:0] CODE_DELTA16 = 4'h3;
  localparam logic [3:0] CODE_DELTA32 = 4'h4;
  localparam logic [3:0] CODE_LOST = 4'hE;
  localparam logic [3:0] CODE_RAW = 4'hF;

  // axi responses
  localparam logic [1:0] RESP_OKAY = 2'b00;

  // one released flit word, from top_release to top_read
  typedef struct packed {
    logic            valid;
    logic [1:0]      line_valid;
    logic [1:0][2:0] chan;
    logic [1:0][4:0] entry;
    logic [1:0][2:0] len;
    logic [1:0][3:0] code;
    logic [1:0]      poison;
    logic [1:0][7:0] tag;
    logic [1:0]      cpl_valid;
    logic [1:0][2:0] cpl_chan;
    logic [1:0][7:0] cpl_id;
    logic [1:0][1:0] cpl_resp;
  } word_t;

  // one write completion inside the top
  typedef struct packed {
    logic [2:0] chan;
    logic [7:0] id;
    logic [1:0] resp;
  } cpl_t;

endpackage
