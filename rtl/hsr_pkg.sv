// Packet, command and visible-list formats shared by the unit and its pipes.
package hsr_pkg;

  // PRIMITIVE STREAM
  localparam int PRIM_W = 320;

  localparam logic [1:0] PKT_CONFIG = 2'd0;
  localparam logic [1:0] PKT_TILE_BEGIN = 2'd1;
  localparam logic [1:0] PKT_PRIM = 2'd2;
  localparam logic [1:0] PKT_TILE_END = 2'd3;

  // compare functions, GL order
  localparam logic [2:0] CMP_NEVER = 3'd0;
  localparam logic [2:0] CMP_LESS = 3'd1;
  localparam logic [2:0] CMP_EQUAL = 3'd2;
  localparam logic [2:0] CMP_LEQUAL = 3'd3;
  localparam logic [2:0] CMP_GREATER = 3'd4;
  localparam logic [2:0] CMP_NOTEQUAL = 3'd5;
  localparam logic [2:0] CMP_GEQUAL = 3'd6;
  localparam logic [2:0] CMP_ALWAYS = 3'd7;

  // Geometry of one primitive, tile-local, first member at the top bits
  typedef struct packed {
    logic [4:0] pass_type;
    logic [1:0] col_max;   // segment column 0-3
    logic [1:0] col_min;
    logic [4:0] row_max;   // row 0-31
    logic [4:0] row_min;
    logic signed [23:0] zb;
    logic signed [23:0] za;
    logic [31:0] zc;
    logic signed [23:0] c2;
    logic signed [15:0] b2;
    logic signed [15:0] a2;
    logic signed [23:0] c1;
    logic signed [15:0] b1;
    logic signed [15:0] a1;
    logic signed [23:0] c0;
    logic signed [15:0] b0;
    logic signed [15:0] a0;
  } geom_t;

  localparam int GEOM_W = $bits(geom_t);

  // prim_data[1:0] is the packet type; other fields follow by type
  typedef struct packed {
    logic [PRIM_W-GEOM_W-18-1:0] reserved;
    geom_t geom;
    logic [15:0] tile_id;
    logic [1:0] kind;
  } pkt_prim_t;

  typedef struct packed {
    logic [PRIM_W-24-18-1:0] reserved;
    logic [23:0] first_record;
    logic [15:0] tile_id;
    logic [1:0] kind;
  } pkt_tile_begin_t;

  typedef struct packed {
    logic [PRIM_W-79-1:0] reserved;
    logic [31:0] clear_depth;
    logic [1:0] stride_code;  // 0: 32 B, 1: 64 B, 2: 128 B, 3: 256 B
    logic [39:0] param_base;  // bits 7:0 must be zero
    logic [2:0] cmp_func;
    logic [1:0] kind;
  } pkt_config_t;

  // PIPE COMMAND BUS
  localparam logic [1:0] CMD_TILE_BEGIN = 2'd1;
  localparam logic [1:0] CMD_PRIM = 2'd2;
  localparam logic [1:0] CMD_TILE_END = 2'd3;

  typedef struct packed {
    geom_t geom;
    logic [2:0] cmp_func;
    logic [9:0] index;
    logic [1:0] kind;
  } cmd_prim_t;

  localparam int CMD_W = $bits(cmd_prim_t);

  typedef struct packed {
    logic [CMD_W-34-1:0] reserved;
    logic [31:0] clear_depth;
    logic [1:0] kind;
  } cmd_tile_begin_t;

  // VISIBLE LIST ENTRY
  typedef struct packed {
    logic last;          // end of tile; carries the tile's last 0 to 2 indices
    logic [1:0] count;   // valid indices, 0 to 2
    logic [9:0] index1;
    logic [9:0] index0;  // lower index, sent first
  } vis_entry_t;

  localparam int VIS_W = $bits(vis_entry_t);

  // TAG WORD
  typedef struct packed {
    logic covered;
    logic [4:0] pass_type;
    logic [9:0] index;
  } tag_t;

  // TEST ACCESS
  localparam logic [31:0] IDCODE_VALUE = 32'h1A5E_0A6F;
  localparam int IR_W = 4;
  localparam logic [IR_W-1:0] IR_IDCODE = 4'h1;
  localparam logic [IR_W-1:0] IR_IJTAG_ACCESS = 4'h2;
  localparam logic [IR_W-1:0] IR_STATUS = 4'h3;
  localparam logic [IR_W-1:0] IR_BYPASS = 4'hF;

endpackage
