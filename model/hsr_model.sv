package hsr_model;

  // PACKET FORMAT
  localparam int PACKET_W = 320;

  localparam int KIND_CONFIG     = 0;
  localparam int KIND_TILE_BEGIN = 1;
  localparam int KIND_PRIM       = 2;
  localparam int KIND_TILE_END   = 3;

  localparam int CMP_NEVER    = 0;
  localparam int CMP_LESS     = 1;
  localparam int CMP_EQUAL    = 2;
  localparam int CMP_LEQUAL   = 3;
  localparam int CMP_GREATER  = 4;
  localparam int CMP_NOTEQUAL = 5;
  localparam int CMP_GEQUAL   = 6;
  localparam int CMP_ALWAYS   = 7;

  localparam int TILE_PIXELS   = 1024;
  localparam int TILE_SEGMENTS = 128;
  localparam int MAX_PRIMS     = 1024;

  typedef bit [PACKET_W-1:0] packet_t;

  typedef struct {
    int      a [3];                    // 16-bit signed
    int      b [3];                    // 16-bit signed
    int      c [3];                    // 24-bit signed
    longint  zc;                       // 32-bit unsigned
    int      za;                       // 24-bit signed
    int      zb;                       // 24-bit signed
    int      row_min;
    int      row_max;
    int      col_min;
    int      col_max;
    int      pass_type;
  } prim_t;

  typedef struct {
    int       cmp_func;
    bit [39:0] param_base;
    int       stride_code;
    bit [31:0] clear_depth;
  } config_t;

  // FIELD HELPERS
  // Functions here carry a metacomment that keeps them out of line. Inlined at every call site of the
  // bench, they made the generated C++ too large to compile in reasonable time.
  function automatic int signed_field(packet_t data, int low, int width);
    /* verilator no_inline_task */
    longint value;
    value = 0;
    for (int i = 0; i < width; i++)
      value[i] = data[low + i];
    if (value[width - 1])
      value = value - (longint'(1) << width);
    return int'(value);
  endfunction

  function automatic longint unsigned_field(packet_t data, int low, int width);
    /* verilator no_inline_task */
    longint value;
    value = 0;
    for (int i = 0; i < width; i++)
      value[i] = data[low + i];
    return value;
  endfunction

  function automatic packet_t put_field(packet_t data, int low, int width, longint value);
    /* verilator no_inline_task */
    for (int i = 0; i < width; i++)
      data[low + i] = value[i];
    return data;
  endfunction

  // PACKING
  function automatic packet_t pack_config(packet_t filler, config_t cfg);
    /* verilator no_inline_task */
    packet_t data;
    data = filler;
    data = put_field(data, 0, 2, KIND_CONFIG);
    data = put_field(data, 2, 3, cfg.cmp_func);
    data = put_field(data, 5, 40, longint'(cfg.param_base));
    data = put_field(data, 45, 2, cfg.stride_code);
    data = put_field(data, 47, 32, longint'(cfg.clear_depth));
    return data;
  endfunction

  function automatic packet_t pack_tile_begin(packet_t filler, int tile, int first_record);
    /* verilator no_inline_task */
    packet_t data;
    data = filler;
    data = put_field(data, 0, 2, KIND_TILE_BEGIN);
    data = put_field(data, 2, 16, tile);
    data = put_field(data, 18, 24, first_record);
    return data;
  endfunction

  function automatic packet_t pack_tile_end(packet_t filler, int tile);
    /* verilator no_inline_task */
    packet_t data;
    data = filler;
    data = put_field(data, 0, 2, KIND_TILE_END);
    data = put_field(data, 2, 16, tile);
    return data;
  endfunction

  function automatic packet_t pack_prim(packet_t filler, int tile, prim_t p);
    /* verilator no_inline_task */
    packet_t data;
    data = filler;
    data = put_field(data, 0, 2, KIND_PRIM);
    data = put_field(data, 2, 16, tile);
    for (int e = 0; e < 3; e++) begin
      data = put_field(data, 18 + 56 * e, 16, p.a[e]);
      data = put_field(data, 34 + 56 * e, 16, p.b[e]);
      data = put_field(data, 50 + 56 * e, 24, p.c[e]);
    end
    data = put_field(data, 186, 32, p.zc);
    data = put_field(data, 218, 24, p.za);
    data = put_field(data, 242, 24, p.zb);
    data = put_field(data, 266, 5, p.row_min);
    data = put_field(data, 271, 5, p.row_max);
    data = put_field(data, 276, 2, p.col_min);
    data = put_field(data, 278, 2, p.col_max);
    data = put_field(data, 280, 5, p.pass_type);
    return data;
  endfunction

  // DECODING
  function automatic int packet_kind(packet_t data);
    return int'(data[1:0]);
  endfunction

  function automatic int packet_tile(packet_t data);
    return int'(data[17:2]);
  endfunction

  function automatic int packet_first_record(packet_t data);
    return int'(data[41:18]);
  endfunction

  function automatic config_t decode_config(packet_t data);
    /* verilator no_inline_task */
    config_t cfg;
    cfg.cmp_func    = int'(data[4:2]);
    cfg.param_base  = data[44:5];
    cfg.stride_code = int'(data[46:45]);
    cfg.clear_depth = data[78:47];
    return cfg;
  endfunction

  function automatic prim_t decode_prim(packet_t data);
    /* verilator no_inline_task */
    prim_t p;
    for (int e = 0; e < 3; e++) begin
      p.a[e] = signed_field(data, 18 + 56 * e, 16);
      p.b[e] = signed_field(data, 34 + 56 * e, 16);
      p.c[e] = signed_field(data, 50 + 56 * e, 24);
    end
    p.zc        = unsigned_field(data, 186, 32);
    p.za        = signed_field(data, 218, 24);
    p.zb        = signed_field(data, 242, 24);
    p.row_min   = int'(unsigned_field(data, 266, 5));
    p.row_max   = int'(unsigned_field(data, 271, 5));
    p.col_min   = int'(unsigned_field(data, 276, 2));
    p.col_max   = int'(unsigned_field(data, 278, 2));
    p.pass_type = int'(unsigned_field(data, 280, 5));
    return p;
  endfunction

  function automatic config_t reset_config();
    config_t cfg;
    cfg.cmp_func    = CMP_LESS;
    cfg.param_base  = '0;
    cfg.stride_code = 0;
    cfg.clear_depth = 32'hFFFF_FFFF;
    return cfg;
  endfunction

  // PIXEL ARITHMETIC
  function automatic bit pixel_inside(prim_t p, int x, int y);
    /* verilator no_inline_task */
    longint edge_value;
    if (y < p.row_min || y > p.row_max)
      return 0;
    if (x < 8 * p.col_min || x > 8 * p.col_max + 7)
      return 0;
    for (int e = 0; e < 3; e++) begin
      edge_value = longint'(p.a[e]) * x + longint'(p.b[e]) * y + longint'(p.c[e]);
      if (edge_value < 0)
        return 0;
    end
    return 1;
  endfunction

  function automatic bit [31:0] pixel_depth(prim_t p, int x, int y);
    /* verilator no_inline_task */
    longint depth;
    depth = p.zc + longint'(p.za) * x + longint'(p.zb) * y;
    if (depth < 0)
      return 32'h0;
    if (depth > 64'hFFFF_FFFF)
      return 32'hFFFF_FFFF;
    return depth[31:0];
  endfunction

  function automatic bit depth_pass(int cmp_func, bit [31:0] depth, bit [31:0] stored);
    /* verilator no_inline_task */
    case (cmp_func)
      CMP_NEVER:    return 0;
      CMP_LESS:     return depth < stored;
      CMP_EQUAL:    return depth == stored;
      CMP_LEQUAL:   return depth <= stored;
      CMP_GREATER:  return depth > stored;
      CMP_NOTEQUAL: return depth != stored;
      CMP_GEQUAL:   return depth >= stored;
      default:      return 1;
    endcase
  endfunction

  // TILE STATE
  class tile_model;
    bit [31:0] depth [TILE_PIXELS];
    bit [15:0] tag [TILE_PIXELS];

    function new(bit [31:0] clear_depth);
      for (int i = 0; i < TILE_PIXELS; i++) begin
        depth[i] = clear_depth;
        tag[i] = '0;
      end
    endfunction

    // Returns the number of pixels the primitive won.
    function int draw(prim_t p, int index, int cmp_func);
      int wins;
      int pixel;
      bit [31:0] z;
      wins = 0;
      for (int y = p.row_min; y <= p.row_max && y < 32; y++) begin
        for (int x = 8 * p.col_min; x <= 8 * p.col_max + 7 && x < 32; x++) begin
          if (pixel_inside(p, x, y)) begin
            pixel = y * 32 + x;
            z = pixel_depth(p, x, y);
            if (depth_pass(cmp_func, z, depth[pixel])) begin
              depth[pixel] = z;
              tag[pixel] = {1'b1, 5'(p.pass_type), 10'(index)};
              wins++;
            end
          end
        end
      end
      return wins;
    endfunction

    function void visible(ref int list[$]);
      bit seen [MAX_PRIMS];
      list.delete();
      for (int i = 0; i < MAX_PRIMS; i++)
        seen[i] = 0;
      for (int i = 0; i < TILE_PIXELS; i++)
        if (tag[i][15])
          seen[tag[i][9:0]] = 1;
      for (int i = 0; i < MAX_PRIMS; i++)
        if (seen[i])
          list.push_back(i);
    endfunction
  endclass

  // PARAMETER FETCH
  function automatic int record_beats(int stride_code);
    return 1 << stride_code;
  endfunction

  function automatic bit [39:0] record_address(bit [39:0] base, int first_record, int index,
                                               int stride_code);
    /* verilator no_inline_task */
    longint offset;
    offset = (longint'(first_record) + longint'(index)) * (longint'(32) << stride_code);
    return base + offset[39:0];
  endfunction

endpackage
