// Pipe partition: hidden-surface removal of one tile at a time, with its memories and memory test.
module hsr_pipe
  import hsr_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  // COMMANDS
  input  logic             cmd_valid,
  input  logic [CMD_W-1:0] cmd_data,
  output logic             cmd_credit,

  // VISIBLE LIST
  output logic             vis_valid,
  output logic [VIS_W-1:0] vis_data,
  input  logic             vis_credit,

  // SCAN
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic [3:0]       scan_in,
  output logic [3:0]       scan_out,

  // IJTAG
  input  logic             tck,
  input  logic             ijtag_reset_n,
  input  logic             ijtag_sel,
  input  logic             ijtag_ce,
  input  logic             ijtag_se,
  input  logic             ijtag_ue,
  input  logic             ijtag_si,
  output logic             ijtag_so
);

  localparam int SLICES = 8 / LANES;

  if (LANES != 4 && LANES != 8) begin : g_lanes_check
    $error("hsr_pipe supports LANES of 4 or 8");
  end

  // SCAN
  // The chains are stitched after placement. Until then scan_in is unread
  // and test_mode has no load in the pipe.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] scan_unused;
  assign scan_unused = {scan_in, test_mode};
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = 4'b0000;

  // COMMAND INPUT
  logic             next_valid;
  logic             next_take;
  logic [1:0]       next_kind;
  logic             next_bank;
  logic [9:0]       next_index;
  logic [2:0]       next_cmp_func;
  logic [4:0]       next_pass_type;
  logic [4:0]       next_row_min;
  logic [4:0]       next_row_max;
  logic [1:0]       next_col_min;
  logic [1:0]       next_col_max;
  logic [2:0][15:0] next_edge_a;
  logic [2:0][15:0] next_edge_b;
  logic [2:0][24:0] next_edge_sum;
  logic [2:0][24:0] next_edge_carry;
  logic [23:0]      next_za;
  logic [23:0]      next_zb;
  logic [33:0]      next_depth_sum;
  logic [33:0]      next_depth_carry;
  logic [31:0]      next_clear_depth;
  logic             bank_release;
  logic             bank_release_id;

  hsr_cmd_input u_cmd_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_data         (cmd_data),
    .cmd_credit       (cmd_credit),
    .bank_release     (bank_release),
    .bank_release_id  (bank_release_id),
    .next_valid       (next_valid),
    .next_take        (next_take),
    .next_kind        (next_kind),
    .next_bank        (next_bank),
    .next_index       (next_index),
    .next_cmp_func    (next_cmp_func),
    .next_pass_type   (next_pass_type),
    .next_row_min     (next_row_min),
    .next_row_max     (next_row_max),
    .next_col_min     (next_col_min),
    .next_col_max     (next_col_max),
    .next_edge_a      (next_edge_a),
    .next_edge_b      (next_edge_b),
    .next_edge_sum    (next_edge_sum),
    .next_edge_carry  (next_edge_carry),
    .next_za          (next_za),
    .next_zb          (next_zb),
    .next_depth_sum   (next_depth_sum),
    .next_depth_carry (next_depth_carry),
    .next_clear_depth (next_clear_depth)
  );

  // STEP UNIT
  logic                        clear_write;
  logic                        clear_bank;
  logic [31:0]                 clear_value;
  logic                        segment_valid;
  logic                        segment_end;
  logic [6:0]                  segment_addr;
  logic                        segment_slice;
  logic                        segment_bank;
  logic [2:0]                  segment_cmp_func;
  logic [14:0]                 segment_tag;
  logic [2:0][24:0]            segment_edge;
  logic [33:0]                 segment_depth;
  logic [2:0][LANES-1:0][18:0] lane_edge_offset;
  logic [LANES-1:0][26:0]      lane_depth_offset;

  hsr_step #(
    .LANES (LANES)
  ) u_step (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .next_valid        (next_valid),
    .next_take         (next_take),
    .next_kind         (next_kind),
    .next_bank         (next_bank),
    .next_index        (next_index),
    .next_cmp_func     (next_cmp_func),
    .next_pass_type    (next_pass_type),
    .next_row_min      (next_row_min),
    .next_row_max      (next_row_max),
    .next_col_min      (next_col_min),
    .next_col_max      (next_col_max),
    .next_edge_a       (next_edge_a),
    .next_edge_b       (next_edge_b),
    .next_edge_sum     (next_edge_sum),
    .next_edge_carry   (next_edge_carry),
    .next_za           (next_za),
    .next_zb           (next_zb),
    .next_depth_sum    (next_depth_sum),
    .next_depth_carry  (next_depth_carry),
    .next_clear_depth  (next_clear_depth),
    .clear_write       (clear_write),
    .clear_bank        (clear_bank),
    .clear_value       (clear_value),
    .segment_valid     (segment_valid),
    .segment_end       (segment_end),
    .segment_addr      (segment_addr),
    .segment_slice     (segment_slice),
    .segment_bank      (segment_bank),
    .segment_cmp_func  (segment_cmp_func),
    .segment_tag       (segment_tag),
    .segment_edge      (segment_edge),
    .segment_depth     (segment_depth),
    .lane_edge_offset  (lane_edge_offset),
    .lane_depth_offset (lane_depth_offset)
  );

  // DEPTH LANES
  logic [LANES-1:0][31:0] lane_depth;
  logic [LANES-1:0]       lane_win;
  logic [LANES-1:0][31:0] lane_buffer_depth;
  logic [2:0]             lane_cmp_func;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    hsr_depth_lane u_lane (
      .clk          (clk),
      .edge_start   (segment_edge),
      .edge_offset  ({lane_edge_offset[2][k], lane_edge_offset[1][k], lane_edge_offset[0][k]}),
      .depth_start  (segment_depth),
      .depth_offset (lane_depth_offset[k]),
      .buffer_depth (lane_buffer_depth[k]),
      .cmp_func     (lane_cmp_func),
      .depth        (lane_depth[k]),
      .win          (lane_win[k])
    );
  end

  // DEPTH CONTROL
  logic [3:0]             depth_ren;
  logic [6:0]             depth_raddr;
  logic [3:0][63:0]       depth_rdata;
  logic [3:0]             depth_wen;
  logic [6:0]             depth_waddr;
  logic [3:0][63:0]       depth_wdata;
  logic                   tag_write;
  logic                   tag_write_bank;
  logic                   tag_write_slice;
  logic [6:0]             tag_write_addr;
  logic [LANES-1:0]       tag_write_mask;
  logic [LANES-1:0][15:0] tag_write_data;
  logic [256*SLICES-1:0]  segment_flags;     // bank, segment, slice
  logic                   flag_clear;
  logic                   flag_clear_bank;
  logic                   tile_done;
  logic                   tile_done_bank;

  hsr_depth_ctrl #(
    .LANES (LANES)
  ) u_depth_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .segment_valid     (segment_valid),
    .segment_end       (segment_end),
    .segment_addr      (segment_addr),
    .segment_slice     (segment_slice),
    .segment_bank      (segment_bank),
    .segment_cmp_func  (segment_cmp_func),
    .segment_tag       (segment_tag),
    .clear_write       (clear_write),
    .clear_bank        (clear_bank),
    .clear_value       (clear_value),
    .lane_depth        (lane_depth),
    .lane_win          (lane_win),
    .lane_buffer_depth (lane_buffer_depth),
    .lane_cmp_func     (lane_cmp_func),
    .depth_ren         (depth_ren),
    .depth_raddr       (depth_raddr),
    .depth_rdata       (depth_rdata),
    .depth_wen         (depth_wen),
    .depth_waddr       (depth_waddr),
    .depth_wdata       (depth_wdata),
    .tag_write         (tag_write),
    .tag_write_bank    (tag_write_bank),
    .tag_write_slice   (tag_write_slice),
    .tag_write_addr    (tag_write_addr),
    .tag_write_mask    (tag_write_mask),
    .tag_write_data    (tag_write_data),
    .segment_flags     (segment_flags),
    .flag_clear        (flag_clear),
    .flag_clear_bank   (flag_clear_bank),
    .tile_done         (tile_done),
    .tile_done_bank    (tile_done_bank)
  );

  // TAG BUFFER
  logic             scan_read;
  logic             scan_read_bank;
  logic [6:0]       scan_read_addr;
  logic [7:0]       scan_covered;
  logic [7:0][9:0]  scan_index;
  logic [3:0]       tag_ren;
  logic [6:0]       tag_raddr;
  logic [3:0][63:0] tag_rdata;
  logic [3:0]       tag_wen;
  logic [6:0]       tag_waddr;
  logic [3:0][63:0] tag_wdata;
  logic [3:0][63:0] tag_wmask;

  hsr_tag_buffer #(
    .LANES (LANES)
  ) u_tag_buffer (
    .clk             (clk),
    .tag_write       (tag_write),
    .tag_write_bank  (tag_write_bank),
    .tag_write_slice (tag_write_slice),
    .tag_write_addr  (tag_write_addr),
    .tag_write_mask  (tag_write_mask),
    .tag_write_data  (tag_write_data),
    .scan_read       (scan_read),
    .scan_read_bank  (scan_read_bank),
    .scan_read_addr  (scan_read_addr),
    .scan_covered    (scan_covered),
    .scan_index      (scan_index),
    .tag_ren         (tag_ren),
    .tag_raddr       (tag_raddr),
    .tag_rdata       (tag_rdata),
    .tag_wen         (tag_wen),
    .tag_waddr       (tag_waddr),
    .tag_wdata       (tag_wdata),
    .tag_wmask       (tag_wmask)
  );

  // SCANNER
  hsr_scanner #(
    .LANES (LANES)
  ) u_scanner (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .tile_done       (tile_done),
    .tile_done_bank  (tile_done_bank),
    .segment_flags   (segment_flags),
    .flag_clear      (flag_clear),
    .flag_clear_bank (flag_clear_bank),
    .bank_release    (bank_release),
    .bank_release_id (bank_release_id),
    .scan_read       (scan_read),
    .scan_read_bank  (scan_read_bank),
    .scan_read_addr  (scan_read_addr),
    .scan_covered    (scan_covered),
    .scan_index      (scan_index),
    .vis_valid       (vis_valid),
    .vis_data        (vis_data),
    .vis_credit      (vis_credit)
  );

  // MEMORY TEST ACCESS
  logic       host_sel;
  logic       host_so;
  logic       bist_start;
  logic       bist_busy;
  logic       bist_done;
  logic       bist_fail;
  logic [2:0] bist_fail_macro;
  logic [6:0] bist_fail_addr;

  hsr_sib u_sib (
    .tck           (tck),
    .ijtag_reset_n (ijtag_reset_n),
    .ijtag_sel     (ijtag_sel),
    .ijtag_ce      (ijtag_ce),
    .ijtag_se      (ijtag_se),
    .ijtag_ue      (ijtag_ue),
    .ijtag_si      (ijtag_si),
    .ijtag_so      (ijtag_so),
    .host_sel      (host_sel),
    .host_so       (host_so)
  );

  hsr_mbist_tdr u_tdr (
    .tck           (tck),
    .ijtag_reset_n (ijtag_reset_n),
    .sel           (host_sel),
    .ce            (ijtag_ce),
    .se            (ijtag_se),
    .ue            (ijtag_ue),
    .si            (ijtag_si),
    .so            (host_so),
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_start    (bist_start),
    .busy          (bist_busy),
    .done          (bist_done),
    .fail          (bist_fail),
    .fail_macro    (bist_fail_macro),
    .fail_addr     (bist_fail_addr)
  );

  // MEMORY TEST ENGINE
  logic        bist_sel;
  logic        bist_ren;
  logic [6:0]  bist_raddr;
  logic        bist_wen;
  logic [6:0]  bist_waddr;
  logic [63:0] bist_wdata;
  logic [63:0] bist_wmask;
  logic        bist_check;
  logic [63:0] bist_expect;
  logic [7:0]  collar_fail;

  hsr_mbist #(
    .MACROS (8)
  ) u_mbist (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (bist_start),
    .busy        (bist_busy),
    .done        (bist_done),
    .fail        (bist_fail),
    .fail_macro  (bist_fail_macro),
    .fail_addr   (bist_fail_addr),
    .bist_sel    (bist_sel),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_wmask  (bist_wmask),
    .check       (bist_check),
    .expect_data (bist_expect),
    .collar_fail (collar_fail)
  );

  // MACROS
  // Macro number i is depth macro i for i < 4 and tag macro i-4 above, which
  // is the numbering the memory test reports.
  logic [7:0][63:0] macro_rdata;

  assign depth_rdata = macro_rdata[3:0];
  assign tag_rdata = macro_rdata[7:4];

  hsr_regfile_128x64 u_depth_ram0 (
    .clk        (clk),
    .ren        (depth_ren[0]),
    .raddr      (depth_raddr),
    .rdata      (macro_rdata[0]),
    .wen        (depth_wen[0]),
    .waddr      (depth_waddr),
    .wdata      (depth_wdata[0]),
    .wmask      ({64{1'b1}}),
    .bist_sel   (bist_sel),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata),
    .bist_wmask (bist_wmask)
  );

  hsr_regfile_128x64 u_depth_ram1 (
    .clk        (clk),
    .ren        (depth_ren[1]),
    .raddr      (depth_raddr),
    .rdata      (macro_rdata[1]),
    .wen        (depth_wen[1]),
    .waddr      (depth_waddr),
    .wdata      (depth_wdata[1]),
    .wmask      ({64{1'b1}}),
    .bist_sel   (bist_sel),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata),
    .bist_wmask (bist_wmask)
  );

  hsr_regfile_128x64 u_depth_ram2 (
    .clk        (clk),
    .ren        (depth_ren[2]),
    .raddr      (depth_raddr),
    .rdata      (macro_rdata[2]),
    .wen        (depth_wen[2]),
    .waddr      (depth_waddr),
    .wdata      (depth_wdata[2]),
    .wmask      ({64{1'b1}}),
    .bist_sel   (bist_sel),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata),
    .bist_wmask (bist_wmask)
  );

  hsr_regfile_128x64 u_depth_ram3 (
    .clk        (clk),
    .ren        (depth_ren[3]),
    .raddr      (depth_raddr),
    .rdata      (macro_rdata[3]),
    .wen        (depth_wen[3]),
    .waddr      (depth_waddr),
    .wdata      (depth_wdata[3]),
    .wmask      ({64{1'b1}}),
    .bist_sel   (bist_sel),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata),
    .bist_wmask (bist_wmask)
  );

  hsr_regfile_128x64 u_tag_ram0 (
    .clk        (clk),
    .ren        (tag_ren[0]),
    .raddr      (tag_raddr),
    .rdata      (macro_rdata[4]),
    .wen        (tag_wen[0]),
    .waddr      (tag_waddr),
    .wdata      (tag_wdata[0]),
    .wmask      (tag_wmask[0]),
    .bist_sel   (bist_sel),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata),
    .bist_wmask (bist_wmask)
  );

  hsr_regfile_128x64 u_tag_ram1 (
    .clk        (clk),
    .ren        (tag_ren[1]),
    .raddr      (tag_raddr),
    .rdata      (macro_rdata[5]),
    .wen        (tag_wen[1]),
    .waddr      (tag_waddr),
    .wdata      (tag_wdata[1]),
    .wmask      (tag_wmask[1]),
    .bist_sel   (bist_sel),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata),
    .bist_wmask (bist_wmask)
  );

  hsr_regfile_128x64 u_tag_ram2 (
    .clk        (clk),
    .ren        (tag_ren[2]),
    .raddr      (tag_raddr),
    .rdata      (macro_rdata[6]),
    .wen        (tag_wen[2]),
    .waddr      (tag_waddr),
    .wdata      (tag_wdata[2]),
    .wmask      (tag_wmask[2]),
    .bist_sel   (bist_sel),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata),
    .bist_wmask (bist_wmask)
  );

  hsr_regfile_128x64 u_tag_ram3 (
    .clk        (clk),
    .ren        (tag_ren[3]),
    .raddr      (tag_raddr),
    .rdata      (macro_rdata[7]),
    .wen        (tag_wen[3]),
    .waddr      (tag_waddr),
    .wdata      (tag_wdata[3]),
    .wmask      (tag_wmask[3]),
    .bist_sel   (bist_sel),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata),
    .bist_wmask (bist_wmask)
  );

  // COLLARS
  hsr_mbist_collar u_collar0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .check       (bist_check),
    .expect_data (bist_expect),
    .rdata       (macro_rdata[0]),
    .fail        (collar_fail[0])
  );

  hsr_mbist_collar u_collar1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .check       (bist_check),
    .expect_data (bist_expect),
    .rdata       (macro_rdata[1]),
    .fail        (collar_fail[1])
  );

  hsr_mbist_collar u_collar2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .check       (bist_check),
    .expect_data (bist_expect),
    .rdata       (macro_rdata[2]),
    .fail        (collar_fail[2])
  );

  hsr_mbist_collar u_collar3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .check       (bist_check),
    .expect_data (bist_expect),
    .rdata       (macro_rdata[3]),
    .fail        (collar_fail[3])
  );

  hsr_mbist_collar u_collar4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .check       (bist_check),
    .expect_data (bist_expect),
    .rdata       (macro_rdata[4]),
    .fail        (collar_fail[4])
  );

  hsr_mbist_collar u_collar5 (
    .clk         (clk),
    .rst_n       (rst_n),
    .check       (bist_check),
    .expect_data (bist_expect),
    .rdata       (macro_rdata[5]),
    .fail        (collar_fail[5])
  );

  hsr_mbist_collar u_collar6 (
    .clk         (clk),
    .rst_n       (rst_n),
    .check       (bist_check),
    .expect_data (bist_expect),
    .rdata       (macro_rdata[6]),
    .fail        (collar_fail[6])
  );

  hsr_mbist_collar u_collar7 (
    .clk         (clk),
    .rst_n       (rst_n),
    .check       (bist_check),
    .expect_data (bist_expect),
    .rdata       (macro_rdata[7]),
    .fail        (collar_fail[7])
  );

endmodule
