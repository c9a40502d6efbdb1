// Depth buffer read, forwarding, winner select, write-back and segment flags.
module hsr_depth_ctrl #(
  parameter int LANES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // SEGMENT
  input  logic                        segment_valid,
  input  logic                        segment_end,
  input  logic [6:0]                  segment_addr,
  input  logic                        segment_slice,
  input  logic                        segment_bank,
  input  logic [2:0]                  segment_cmp_func,
  input  logic [14:0]                 segment_tag,

  // TILE START
  input  logic                        clear_write,
  input  logic                        clear_bank,
  input  logic [31:0]                 clear_value,

  // LANES
  input  logic [LANES-1:0][31:0]      lane_depth,
  input  logic [LANES-1:0]            lane_win,
  output logic [LANES-1:0][31:0]      lane_buffer_depth,
  output logic [2:0]                  lane_cmp_func,

  // DEPTH MACROS
  output logic [3:0]                  depth_ren,
  output logic [6:0]                  depth_raddr,
  input  logic [3:0][63:0]            depth_rdata,
  output logic [3:0]                  depth_wen,
  output logic [6:0]                  depth_waddr,
  output logic [3:0][63:0]            depth_wdata,

  // TAG WRITE
  output logic                        tag_write,
  output logic                        tag_write_bank,
  output logic                        tag_write_slice,
  output logic [6:0]                  tag_write_addr,
  output logic [LANES-1:0]            tag_write_mask,
  output logic [LANES-1:0][15:0]      tag_write_data,

  // SEGMENT FLAGS
  output logic [256*(8/LANES)-1:0]    segment_flags,  // bank, segment, slice
  input  logic                        flag_clear,
  input  logic                        flag_clear_bank,

  // TILE DONE
  output logic                        tile_done,
  output logic                        tile_done_bank
);

  localparam int SLICES = 8 / LANES;
  localparam int FLAG_COUNT = 128 * SLICES;
  localparam int FLAG_INDEX_W = $clog2(2 * FLAG_COUNT);

  // The flag of bank b, segment s and slice h is bit (128b + s) * SLICES + h.
  function automatic logic [FLAG_INDEX_W-1:0] flag_index(input logic bank, input logic [6:0] addr, input logic slice);
    if (SLICES == 1) begin
      return FLAG_INDEX_W'({bank, addr});
    end
    return FLAG_INDEX_W'({bank, addr, slice});
  endfunction

  // FLAG LOOKUP AND MATCH
  // The forwarding selects are decided a cycle ahead from registered keys, so
  // the compare cycle sees only flops on the select side of its mux.
  logic [8:0] segment_key;
  logic [8:0] read_key;
  logic [8:0] write_key;
  logic       lookup_flag;
  logic       near1;
  logic       near2;

  // Read stage
  logic              read_valid;
  logic              read_end;
  logic [6:0]        read_addr;
  logic              read_slice;
  logic              read_bank;
  logic [2:0]        read_cmp_func;
  logic [14:0]       read_tag;
  logic              select_distance1;
  logic              select_distance2;
  logic [SLICES-1:0] select_memory;
  logic              select_clear;
  logic [SLICES-1:0] memory_next;
  logic [31:0]       clear_term;       // clear depth when selected, else zero

  // Winner stage
  logic                   write_valid;
  logic                   write_end;
  logic [6:0]             write_addr;
  logic                   write_slice;
  logic                   write_bank;
  logic [14:0]            write_tag;
  logic [LANES-1:0][31:0] winner_depth;
  logic [LANES-1:0]       winner_mask;
  logic                   write_flag;
  logic                   any_win;
  logic                   flag_after;

  // Distance-2 copy
  logic [LANES-1:0][31:0] older_depth;
  logic                   older_flag;

  assign segment_key = {segment_addr, segment_slice, segment_bank};
  assign read_key = {read_addr, read_slice, read_bank};
  assign write_key = {write_addr, write_slice, write_bank};
  assign lookup_flag = segment_flags[flag_index(segment_bank, segment_addr, segment_slice)];
  assign near1 = read_valid && segment_key == read_key;
  assign near2 = write_valid && segment_key == write_key;

  for (genvar h = 0; h < SLICES; h++) begin : g_memory_select
    assign memory_next[h] = !near1 && !near2 && lookup_flag && (SLICES == 1 || segment_slice == 1'(h));
  end

  // DEPTH READ
  for (genvar m = 0; m < 4; m++) begin : g_read
    assign depth_ren[m] = segment_valid && lookup_flag && (SLICES == 1 || segment_slice == 1'((2 * m) / LANES));
  end

  assign depth_raddr = segment_addr;

  // READ STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_end <= 1'b0;
    end else begin
      read_valid <= segment_valid;
      read_end <= segment_end;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= segment_addr;
    read_slice <= segment_slice;
    read_bank <= segment_bank;
    read_cmp_func <= segment_cmp_func;
    read_tag <= segment_tag;
    select_distance1 <= near1;
    select_distance2 <= !near1 && near2;
    select_memory <= memory_next;
    select_clear <= !near1 && !near2 && !lookup_flag;
  end

  // CLEAR DEPTH
  // The clear term is registered with the selects, so the bank choice stays
  // out of the compare cycle.
  logic [31:0] clear_depth [2];

  always_ff @(posedge clk) begin
    if (clear_write) begin
      clear_depth[clear_bank] <= clear_value;
    end
  end

  always_ff @(posedge clk) begin
    clear_term <= (!near1 && !near2 && !lookup_flag) ? clear_depth[segment_bank] : 32'h0000_0000;
  end

  // FORWARD MUX
  // Distance 1 is the winner register and distance 2 its copy, since the
  // macro read on those edges sees stale or undefined data. A slice with its
  // flag clear reads as the tile's clear depth.
  logic [LANES-1:0][31:0] buffer_depth;
  logic [LANES-1:0][31:0] winner_next;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [SLICES-1:0][31:0] memory_depth;
    logic [31:0]             memory_any;

    for (genvar h = 0; h < SLICES; h++) begin : g_slice
      assign memory_depth[h] = {32{select_memory[h]}} & depth_rdata[(h * LANES + k) / 2][32 * ((h * LANES + k) % 2) +: 32];
    end

    if (SLICES == 1) begin : g_whole
      assign memory_any = memory_depth[0];
    end else begin : g_halves
      assign memory_any = memory_depth[0] | memory_depth[1];
    end

    assign buffer_depth[k] = ({32{select_distance1}} & winner_depth[k])
                           | ({32{select_distance2}} & older_depth[k])
                           | clear_term
                           | memory_any;

    // WINNER SELECT
    assign winner_next[k] = lane_win[k] ? lane_depth[k] : buffer_depth[k];
  end

  assign lane_buffer_depth = buffer_depth;
  assign lane_cmp_func = read_cmp_func;

  // WINNER STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_end <= 1'b0;
    end else begin
      write_valid <= read_valid;
      write_end <= read_end;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= read_addr;
    write_slice <= read_slice;
    write_bank <= read_bank;
    write_tag <= read_tag;
    winner_depth <= winner_next;
    winner_mask <= lane_win;
    if (select_distance1) begin
      write_flag <= flag_after;
    end else if (select_distance2) begin
      write_flag <= older_flag;
    end else begin
      write_flag <= !select_clear;
    end
  end

  assign any_win = |winner_mask;
  assign flag_after = write_flag || any_win;

  always_ff @(posedge clk) begin
    older_depth <= winner_depth;
    older_flag <= flag_after;
  end

  // DEPTH WRITE
  // The winner register holds the whole slice, so the depth is written whole
  // and a slice seen with its flag clear leaves no stale pixel behind.
  for (genvar m = 0; m < 4; m++) begin : g_write
    assign depth_wen[m] = write_valid && any_win && (SLICES == 1 || write_slice == 1'((2 * m) / LANES));
    assign depth_wdata[m] = {winner_depth[(2 * m + 1) % LANES], winner_depth[(2 * m) % LANES]};
  end

  assign depth_waddr = write_addr;

  // TAG WRITE
  for (genvar k = 0; k < LANES; k++) begin : g_tag
    assign tag_write_mask[k] = !write_flag || winner_mask[k];
    assign tag_write_data[k] = winner_mask[k] ? {1'b1, write_tag} : 16'h0000;
  end

  assign tag_write = write_valid && any_win;
  assign tag_write_bank = write_bank;
  assign tag_write_slice = write_slice;
  assign tag_write_addr = write_addr;

  // SEGMENT FLAGS
  logic [2*FLAG_COUNT-1:0] flag_clear_mask;
  logic [2*FLAG_COUNT-1:0] flag_set_mask;

  assign flag_clear_mask = {{FLAG_COUNT{flag_clear && flag_clear_bank}}, {FLAG_COUNT{flag_clear && !flag_clear_bank}}};
  assign flag_set_mask = tag_write ? (2 * FLAG_COUNT)'(1) << flag_index(write_bank, write_addr, write_slice) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_flags <= '0;
    end else begin
      segment_flags <= (segment_flags & ~flag_clear_mask) | flag_set_mask;
    end
  end

  // TILE DONE
  assign tile_done = write_end;
  assign tile_done_bank = write_bank;

endmodule
