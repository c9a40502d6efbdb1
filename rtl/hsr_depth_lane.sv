// One pixel lane: three edge tests, the saturated depth and the depth compare.
module hsr_depth_lane (
  input  logic             clk,

  // PIXEL
  input  logic [2:0][24:0] edge_start,
  input  logic [2:0][18:0] edge_offset,
  input  logic [33:0]      depth_start,
  input  logic [26:0]      depth_offset,

  // COMPARE
  input  logic [31:0]      buffer_depth,
  input  logic [2:0]       cmp_func,
  output logic [31:0]      depth,
  output logic             win
);

  // EDGE TESTS
  logic [2:0][24:0] edge_value;
  logic             within_edges;

  for (genvar i = 0; i < 3; i++) begin : g_edge
    assign edge_value[i] = edge_start[i] + 25'($signed(edge_offset[i]));
  end

  // DEPTH
  logic [33:0] depth_sum;
  logic [31:0] depth_saturated;

  assign depth_sum = depth_start + 34'($signed(depth_offset));
  assign depth_saturated = depth_sum[33] ? 32'h0000_0000 : depth_sum[32] ? 32'hFFFF_FFFF : depth_sum[31:0];

  always_ff @(posedge clk) begin
    depth <= depth_saturated;
    within_edges <= !edge_value[0][24] && !edge_value[1][24] && !edge_value[2][24];
  end

  // COMPARE
  // The GL function codes are a mask of less (bit 0), equal (bit 1) and
  // greater (bit 2), so the code selects the outcomes directly.
  logic less;
  logic equal;
  logic greater;

  assign less = depth < buffer_depth;
  assign equal = depth == buffer_depth;
  assign greater = !less && !equal;
  assign win = within_edges && ((less && cmp_func[0]) || (equal && cmp_func[1]) || (greater && cmp_func[2]));

endmodule
