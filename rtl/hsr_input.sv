// Primitive stream input register and configuration decoder.
module hsr_input (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // PRIMITIVE STREAM
  input  logic                        prim_valid,
  output logic                        prim_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [hsr_pkg::PRIM_W-1:0]  prim_data,      // bits above the geometry are ignored
  /* verilator lint_on UNUSEDSIGNAL */

  // PACKETS TO THE DISTRIBUTOR
  output logic                        packet_valid,
  input  logic                        packet_ready,
  output logic [1:0]                  packet_kind,
  output logic [15:0]                 packet_tile,
  output hsr_pkg::geom_t              packet_geom,     // or the first record in its low 24 bits

  // CONFIGURATION
  output logic [2:0]                  cmp_func,
  output logic [31:0]                 param_base,      // bits 39:8
  output logic [1:0]                  stride_code,
  output logic [31:0]                 clear_depth,

  output logic                        unaligned_error  // sticky
);

  import hsr_pkg::*;

  localparam int HELD_W = GEOM_W + 18;

  logic              held_valid;
  logic              held_ready;
  logic [HELD_W-1:0] held_data;
  logic              held_config;
  logic              config_take;
  logic              base_aligned;
  logic              config_clock;

  // Views of one held packet; each type leaves some fields unread
  /* verilator lint_off UNUSEDSIGNAL */
  pkt_prim_t         prim_view;
  pkt_config_t       config_view;
  /* verilator lint_on UNUSEDSIGNAL */

  // INPUT REGISTER
  hsr_skid_buffer #(
    .WIDTH(HELD_W)
  ) u_register (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(prim_valid),
    .in_ready(prim_ready),
    .in_data(prim_data[HELD_W-1:0]),
    .out_valid(held_valid),
    .out_ready(held_ready),
    .out_data(held_data)
  );

  assign prim_view = pkt_prim_t'({{(PRIM_W - HELD_W){1'b0}}, held_data});
  assign config_view = pkt_config_t'({{(PRIM_W - HELD_W){1'b0}}, held_data});

  // CONFIGURATION
  // A CONFIG waits until the distributor's issue stage moves on, because that stage reads these registers
  assign held_config = prim_view.kind == PKT_CONFIG;
  assign config_take = held_valid && held_config && packet_ready;
  assign base_aligned = config_view.param_base[7:0] == 8'd0;

  hsr_clock_gate u_config_gate (
    .clk(clk),
    .enable(!rst_n || (config_take && base_aligned)),
    .scan_en(scan_en),
    .gclk(config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (!rst_n) begin
      cmp_func <= CMP_LESS;
      param_base <= 32'd0;
      stride_code <= 2'd0;
      clear_depth <= 32'hFFFF_FFFF;
    end else begin
      cmp_func <= config_view.cmp_func;
      param_base <= config_view.param_base[39:8];
      stride_code <= config_view.stride_code;
      clear_depth <= config_view.clear_depth;
    end
  end

  // An unaligned base drops the whole CONFIG
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unaligned_error <= 1'b0;
    end else if (config_take && !base_aligned) begin
      unaligned_error <= 1'b1;
    end
  end

  // PACKET OUT
  assign held_ready = packet_ready;
  assign packet_valid = held_valid && !held_config;
  assign packet_kind = prim_view.kind;
  assign packet_tile = prim_view.tile_id;
  assign packet_geom = prim_view.geom;

endmodule
