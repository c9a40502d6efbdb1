// Step unit: walks a primitive's bounding box one slice of LANES pixels a clock.
module hsr_step
  import hsr_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // NEXT COMMAND
  input  logic                        next_valid,
  output logic                        next_take,
  input  logic [1:0]                  next_kind,
  input  logic                        next_bank,
  input  logic [9:0]                  next_index,
  input  logic [2:0]                  next_cmp_func,
  input  logic [4:0]                  next_pass_type,
  input  logic [4:0]                  next_row_min,
  input  logic [4:0]                  next_row_max,
  input  logic [1:0]                  next_col_min,
  input  logic [1:0]                  next_col_max,
  input  logic [2:0][15:0]            next_edge_a,
  input  logic [2:0][15:0]            next_edge_b,
  input  logic [2:0][24:0]            next_edge_sum,
  input  logic [2:0][24:0]            next_edge_carry,
  input  logic [23:0]                 next_za,
  input  logic [23:0]                 next_zb,
  input  logic [33:0]                 next_depth_sum,
  input  logic [33:0]                 next_depth_carry,
  input  logic [31:0]                 next_clear_depth,

  // TILE START
  output logic                        clear_write,
  output logic                        clear_bank,
  output logic [31:0]                 clear_value,

  // SEGMENT
  output logic                        segment_valid,
  output logic                        segment_end,
  output logic [6:0]                  segment_addr,
  output logic                        segment_slice,
  output logic                        segment_bank,
  output logic [2:0]                  segment_cmp_func,
  output logic [14:0]                 segment_tag,
  output logic [2:0][24:0]            segment_edge,
  output logic [33:0]                 segment_depth,

  // LANE MULTIPLES
  output logic [2:0][LANES-1:0][18:0] lane_edge_offset,
  output logic [LANES-1:0][26:0]      lane_depth_offset
);

  localparam int SLICES = 8 / LANES;

  // WALK POSITION
  logic [4:0] row;
  logic [1:0] column;
  logic       slice;
  logic       tile_bank;
  logic       last_slice;
  logic       row_done;
  logic       more;

  // PRIMITIVE CONSTANTS
  logic [4:0]       row_max;
  logic [1:0]       col_min;
  logic [1:0]       col_max;
  logic [2:0][15:0] edge_a;
  logic [2:0][15:0] edge_b;
  logic [23:0]      za;
  logic [23:0]      zb;
  logic             prim_load;
  logic             prim_clk;

  // START VALUES
  // Edge values fit in 25 bits and depths in 34 bits at every pixel of the
  // tile. Values stepped past the box may wrap, which is harmless because
  // they are never used.
  logic [2:0][24:0] edge_value;
  logic [2:0][24:0] edge_row;
  logic [33:0]      depth_value;
  logic [33:0]      depth_row;

  assign last_slice = SLICES == 1 || slice;
  assign row_done = last_slice && column == col_max;
  assign more = segment_valid && !(row_done && row == row_max);
  assign next_take = next_valid && !more;
  assign prim_load = next_take && next_kind == CMD_PRIM;

  // TILE START
  assign clear_write = next_take && next_kind == CMD_TILE_BEGIN;
  assign clear_bank = next_bank;
  assign clear_value = next_clear_depth;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_valid <= 1'b0;
      segment_end <= 1'b0;
      tile_bank <= 1'b0;
    end else begin
      segment_end <= next_take && next_kind == CMD_TILE_END;
      if (next_take) begin
        segment_valid <= prim_load && next_row_min <= next_row_max && next_col_min <= next_col_max;
      end else if (!more) begin
        segment_valid <= 1'b0;
      end
      if (clear_write) begin
        tile_bank <= next_bank;
      end
    end
  end

  // WALK
  logic [2:0][24:0] edge_start;
  logic [2:0][24:0] edge_next_slice;
  logic [2:0][24:0] edge_next_row;
  logic [33:0]      depth_start;
  logic [33:0]      depth_next_slice;
  logic [33:0]      depth_next_row;

  for (genvar i = 0; i < 3; i++) begin : g_edge_step
    assign edge_start[i] = next_edge_sum[i] + next_edge_carry[i];
    assign edge_next_slice[i] = edge_value[i] + 25'($signed(edge_a[i])) * 25'(LANES);
    assign edge_next_row[i] = edge_row[i] + 25'($signed(edge_b[i]));
  end

  assign depth_start = next_depth_sum + next_depth_carry;
  assign depth_next_slice = depth_value + 34'($signed(za)) * 34'(LANES);
  assign depth_next_row = depth_row + 34'($signed(zb));

  always_ff @(posedge clk) begin
    if (next_take) begin
      row <= next_row_min;
      column <= next_col_min;
      slice <= 1'b0;
      edge_value <= edge_start;
      edge_row <= edge_start;
      depth_value <= depth_start;
      depth_row <= depth_start;
    end else if (more) begin
      if (row_done) begin
        row <= row + 5'd1;
        column <= col_min;
        slice <= 1'b0;
        edge_value <= edge_next_row;
        edge_row <= edge_next_row;
        depth_value <= depth_next_row;
        depth_row <= depth_next_row;
      end else begin
        if (last_slice) begin
          column <= column + 2'd1;
        end
        slice <= SLICES != 1 && !slice;
        edge_value <= edge_next_slice;
        depth_value <= depth_next_slice;
      end
    end
  end

  // PRIMITIVE LOAD
  // The lane multiples are formed from the next command and loaded with the
  // primitive's first slice, so the lanes never wait for them.
  logic [2:0][LANES-1:0][18:0] edge_offset_next;
  logic [LANES-1:0][26:0]      depth_offset_next;

  for (genvar k = 0; k < LANES; k++) begin : g_multiple
    for (genvar i = 0; i < 3; i++) begin : g_edge
      assign edge_offset_next[i][k] = 19'($signed(next_edge_a[i])) * 19'(k);
    end
    assign depth_offset_next[k] = 27'($signed(next_za)) * 27'(k);
  end

  hsr_clock_gate u_prim_gate (
    .clk     (clk),
    .enable  (prim_load),
    .scan_en (scan_en),
    .gclk    (prim_clk)
  );

  always_ff @(posedge prim_clk) begin
    row_max <= next_row_max;
    col_min <= next_col_min;
    col_max <= next_col_max;
    edge_a <= next_edge_a;
    edge_b <= next_edge_b;
    za <= next_za;
    zb <= next_zb;
    segment_cmp_func <= next_cmp_func;
    segment_tag <= {next_pass_type, next_index};
    lane_edge_offset <= edge_offset_next;
    lane_depth_offset <= depth_offset_next;
  end

  // SEGMENT OUTPUTS
  assign segment_addr = {row, column};
  assign segment_slice = slice;
  assign segment_bank = tile_bank;
  assign segment_edge = edge_value;
  assign segment_depth = depth_value;

endmodule
