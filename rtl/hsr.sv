// Top of the hidden-surface-removal unit: shared logic around eight pipe partitions.
module hsr (
  input  logic                        clk,
  input  logic                        rst_n,

  // PRIMITIVE STREAM
  input  logic                        prim_valid,
  output logic                        prim_ready,
  input  logic [hsr_pkg::PRIM_W-1:0]  prim_data,

  // AXI4 READ ADDRESS
  output logic [3:0]                  axi_arid,
  output logic [39:0]                 axi_araddr,
  output logic [7:0]                  axi_arlen,
  output logic [2:0]                  axi_arsize,
  output logic [1:0]                  axi_arburst,
  output logic                        axi_arlock,
  output logic [3:0]                  axi_arcache,
  output logic [2:0]                  axi_arprot,
  output logic [3:0]                  axi_arqos,
  output logic                        axi_arvalid,
  input  logic                        axi_arready,

  // AXI4 READ DATA
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                  axi_rid,      // one ID, so data returns in order
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0]                axi_rdata,
  input  logic [1:0]                  axi_rresp,
  input  logic                        axi_rlast,
  input  logic                        axi_rvalid,
  output logic                        axi_rready,

  // DISPATCH
  output logic                        disp_valid,
  input  logic                        disp_ready,
  output logic [255:0]                disp_data,
  output logic                        disp_last,
  output logic                        disp_end,
  output logic                        disp_empty,
  output logic [15:0]                 disp_tile,
  output logic [9:0]                  disp_index,
  output logic                        disp_error,

  // TAP
  input  logic                        tck,
  input  logic                        tms,
  input  logic                        tdi,
  output logic                        tdo,
  input  logic                        trst_n,

  // SCAN
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [31:0]                 scan_in,
  output logic [31:0]                 scan_out
);

  import hsr_pkg::*;

  localparam int PIPES = 8;

  // RESETS
  logic                       sync_rst_n;
  logic [PIPES-1:0]           pipe_rst_n;

  // INTERNAL STREAMS
  logic                       input_prim_ready;
  logic                       packet_valid;
  logic                       packet_ready;
  logic [1:0]                 packet_kind;
  logic [15:0]                packet_tile;
  geom_t                      packet_geom;
  logic [2:0]                 cmp_func;
  logic [31:0]                param_base;
  logic [1:0]                 stride_code;
  logic [31:0]                clear_depth;
  logic                       entry_valid;
  logic                       entry_ready;
  logic [2:0]                 entry_pipe;
  vis_entry_t                 entry;
  logic [31:0]                context_select;
  logic [15:0]                context_tile;
  logic [34:0]                context_address;
  logic [1:0]                 context_stride_code;
  logic                       retire_valid;
  logic [2:0]                 retire_pipe;
  logic                       fetch_arvalid;
  logic                       fetch_rready;
  logic                       fetch_disp_valid;

  // PIPE BOUNDARY
  logic [PIPES-1:0]           cmd_valid_next;
  logic [CMD_W-1:0]           cmd_data_next;
  logic [PIPES-1:0]           cmd_valid_q;
  logic [CMD_W-1:0]           cmd_data_q;
  logic [PIPES-1:0]           pipe_cmd_credit;
  logic [PIPES-1:0]           cmd_credit_q;
  logic [PIPES-1:0]           pipe_vis_valid;
  vis_entry_t [PIPES-1:0]     pipe_vis_data;
  logic [PIPES-1:0]           vis_valid_q;
  vis_entry_t [PIPES-1:0]     vis_data_q;
  logic [PIPES-1:0]           vis_credit_next;
  logic [PIPES-1:0]           vis_credit_q;

  // TEST
  logic [7:0]                 status_sticky;
  logic                       unaligned_error;
  logic [2:0]                 distributor_error;
  logic                       fetch_error;
  logic                       ijtag_reset_n;
  logic                       ijtag_sel;
  logic                       ijtag_ce;
  logic                       ijtag_se;
  logic                       ijtag_ue;
  logic [PIPES:0]             ijtag_chain;
  logic [31:0]                pipe_scan_in;

  // RESET
  hsr_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_async(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(sync_rst_n)
  );

  // One more register stage carries the reset to the pipes across the strip,
  // one register a pipe, each placed on its way to its own pipe. The
  // processes are kept: synthesis otherwise merges the eight equal registers
  // into one, whose buffer tree then spans the die to the farthest pipe.
  for (genvar p = 0; p < PIPES; p++) begin : g_pipe_reset
    (* keep *) always_ff @(posedge clk) begin
      pipe_rst_n[p] <= sync_rst_n;
    end
  end

  // Valid and ready outputs are gated with the raw reset so that they drop in the cycle rst_n falls,
  // two edges before the synchronized reset reaches the flops behind them.
  assign prim_ready = input_prim_ready && rst_n;
  assign axi_arvalid = fetch_arvalid && rst_n;
  assign axi_rready = fetch_rready && rst_n;
  assign disp_valid = fetch_disp_valid && rst_n;

  // INPUT
  hsr_input u_input (
    .clk(clk),
    .rst_n(sync_rst_n),
    .scan_en(scan_en),
    .prim_valid(prim_valid),
    .prim_ready(input_prim_ready),
    .prim_data(prim_data),
    .packet_valid(packet_valid),
    .packet_ready(packet_ready),
    .packet_kind(packet_kind),
    .packet_tile(packet_tile),
    .packet_geom(packet_geom),
    .cmp_func(cmp_func),
    .param_base(param_base),
    .stride_code(stride_code),
    .clear_depth(clear_depth),
    .unaligned_error(unaligned_error)
  );

  // DISTRIBUTOR
  hsr_distributor u_distributor (
    .clk(clk),
    .rst_n(sync_rst_n),
    .scan_en(scan_en),
    .packet_valid(packet_valid),
    .packet_ready(packet_ready),
    .packet_kind(packet_kind),
    .packet_tile(packet_tile),
    .packet_geom(packet_geom),
    .cmp_func(cmp_func),
    .param_base(param_base),
    .stride_code(stride_code),
    .clear_depth(clear_depth),
    .cmd_valid(cmd_valid_next),
    .cmd_data(cmd_data_next),
    .cmd_credit(cmd_credit_q),
    .context_select(context_select),
    .context_tile(context_tile),
    .context_address(context_address),
    .context_stride_code(context_stride_code),
    .retire_valid(retire_valid),
    .retire_pipe(retire_pipe),
    .error_sticky(distributor_error)
  );

  // MERGE
  hsr_merge u_merge (
    .clk(clk),
    .rst_n(sync_rst_n),
    .scan_en(scan_en),
    .vis_valid(vis_valid_q),
    .vis_data(vis_data_q),
    .vis_credit(vis_credit_next),
    .entry_valid(entry_valid),
    .entry_ready(entry_ready),
    .entry_pipe(entry_pipe),
    .entry(entry)
  );

  // FETCH
  hsr_fetch u_fetch (
    .clk(clk),
    .rst_n(sync_rst_n),
    .scan_en(scan_en),
    .entry_valid(entry_valid),
    .entry_ready(entry_ready),
    .entry_pipe(entry_pipe),
    .entry(entry),
    .context_select(context_select),
    .context_tile(context_tile),
    .context_address(context_address),
    .context_stride_code(context_stride_code),
    .retire_valid(retire_valid),
    .retire_pipe(retire_pipe),
    .axi_arvalid(fetch_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_rvalid(axi_rvalid),
    .axi_rready(fetch_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .disp_valid(fetch_disp_valid),
    .disp_ready(disp_ready),
    .disp_data(disp_data),
    .disp_last(disp_last),
    .disp_end(disp_end),
    .disp_empty(disp_empty),
    .disp_tile(disp_tile),
    .disp_index(disp_index),
    .disp_error(disp_error),
    .error_sticky(fetch_error)
  );

  // AXI CONSTANTS
  assign axi_arid = 4'd0;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_arlock = 1'b0;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'b000;
  assign axi_arqos = 4'd0;

  // PIPE BOUNDARY REGISTERS
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      cmd_valid_q <= '0;
      cmd_credit_q <= '0;
      vis_valid_q <= '0;
      vis_credit_q <= '0;
    end else begin
      cmd_valid_q <= cmd_valid_next;
      cmd_credit_q <= pipe_cmd_credit;
      vis_valid_q <= pipe_vis_valid;
      vis_credit_q <= vis_credit_next;
    end
  end

  always_ff @(posedge clk) begin
    cmd_data_q <= cmd_data_next;
    vis_data_q <= pipe_vis_data;
  end

  // PIPES
  hsr_pipe u_pipe0 (
    .clk(clk),
    .rst_n(pipe_rst_n[0]),
    .cmd_valid(cmd_valid_q[0]),
    .cmd_data(cmd_data_q),
    .cmd_credit(pipe_cmd_credit[0]),
    .vis_valid(pipe_vis_valid[0]),
    .vis_data(pipe_vis_data[0]),
    .vis_credit(vis_credit_q[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(pipe_scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .tck(tck),
    .ijtag_reset_n(ijtag_reset_n),
    .ijtag_sel(ijtag_sel),
    .ijtag_ce(ijtag_ce),
    .ijtag_se(ijtag_se),
    .ijtag_ue(ijtag_ue),
    .ijtag_si(ijtag_chain[0]),
    .ijtag_so(ijtag_chain[1])
  );

  hsr_pipe u_pipe1 (
    .clk(clk),
    .rst_n(pipe_rst_n[1]),
    .cmd_valid(cmd_valid_q[1]),
    .cmd_data(cmd_data_q),
    .cmd_credit(pipe_cmd_credit[1]),
    .vis_valid(pipe_vis_valid[1]),
    .vis_data(pipe_vis_data[1]),
    .vis_credit(vis_credit_q[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(pipe_scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .tck(tck),
    .ijtag_reset_n(ijtag_reset_n),
    .ijtag_sel(ijtag_sel),
    .ijtag_ce(ijtag_ce),
    .ijtag_se(ijtag_se),
    .ijtag_ue(ijtag_ue),
    .ijtag_si(ijtag_chain[1]),
    .ijtag_so(ijtag_chain[2])
  );

  hsr_pipe u_pipe2 (
    .clk(clk),
    .rst_n(pipe_rst_n[2]),
    .cmd_valid(cmd_valid_q[2]),
    .cmd_data(cmd_data_q),
    .cmd_credit(pipe_cmd_credit[2]),
    .vis_valid(pipe_vis_valid[2]),
    .vis_data(pipe_vis_data[2]),
    .vis_credit(vis_credit_q[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(pipe_scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .tck(tck),
    .ijtag_reset_n(ijtag_reset_n),
    .ijtag_sel(ijtag_sel),
    .ijtag_ce(ijtag_ce),
    .ijtag_se(ijtag_se),
    .ijtag_ue(ijtag_ue),
    .ijtag_si(ijtag_chain[2]),
    .ijtag_so(ijtag_chain[3])
  );

  hsr_pipe u_pipe3 (
    .clk(clk),
    .rst_n(pipe_rst_n[3]),
    .cmd_valid(cmd_valid_q[3]),
    .cmd_data(cmd_data_q),
    .cmd_credit(pipe_cmd_credit[3]),
    .vis_valid(pipe_vis_valid[3]),
    .vis_data(pipe_vis_data[3]),
    .vis_credit(vis_credit_q[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(pipe_scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .tck(tck),
    .ijtag_reset_n(ijtag_reset_n),
    .ijtag_sel(ijtag_sel),
    .ijtag_ce(ijtag_ce),
    .ijtag_se(ijtag_se),
    .ijtag_ue(ijtag_ue),
    .ijtag_si(ijtag_chain[3]),
    .ijtag_so(ijtag_chain[4])
  );

  hsr_pipe u_pipe4 (
    .clk(clk),
    .rst_n(pipe_rst_n[4]),
    .cmd_valid(cmd_valid_q[4]),
    .cmd_data(cmd_data_q),
    .cmd_credit(pipe_cmd_credit[4]),
    .vis_valid(pipe_vis_valid[4]),
    .vis_data(pipe_vis_data[4]),
    .vis_credit(vis_credit_q[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(pipe_scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .tck(tck),
    .ijtag_reset_n(ijtag_reset_n),
    .ijtag_sel(ijtag_sel),
    .ijtag_ce(ijtag_ce),
    .ijtag_se(ijtag_se),
    .ijtag_ue(ijtag_ue),
    .ijtag_si(ijtag_chain[4]),
    .ijtag_so(ijtag_chain[5])
  );

  hsr_pipe u_pipe5 (
    .clk(clk),
    .rst_n(pipe_rst_n[5]),
    .cmd_valid(cmd_valid_q[5]),
    .cmd_data(cmd_data_q),
    .cmd_credit(pipe_cmd_credit[5]),
    .vis_valid(pipe_vis_valid[5]),
    .vis_data(pipe_vis_data[5]),
    .vis_credit(vis_credit_q[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(pipe_scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .tck(tck),
    .ijtag_reset_n(ijtag_reset_n),
    .ijtag_sel(ijtag_sel),
    .ijtag_ce(ijtag_ce),
    .ijtag_se(ijtag_se),
    .ijtag_ue(ijtag_ue),
    .ijtag_si(ijtag_chain[5]),
    .ijtag_so(ijtag_chain[6])
  );

  hsr_pipe u_pipe6 (
    .clk(clk),
    .rst_n(pipe_rst_n[6]),
    .cmd_valid(cmd_valid_q[6]),
    .cmd_data(cmd_data_q),
    .cmd_credit(pipe_cmd_credit[6]),
    .vis_valid(pipe_vis_valid[6]),
    .vis_data(pipe_vis_data[6]),
    .vis_credit(vis_credit_q[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(pipe_scan_in[27:24]),
    .scan_out(scan_out[27:24]),
    .tck(tck),
    .ijtag_reset_n(ijtag_reset_n),
    .ijtag_sel(ijtag_sel),
    .ijtag_ce(ijtag_ce),
    .ijtag_se(ijtag_se),
    .ijtag_ue(ijtag_ue),
    .ijtag_si(ijtag_chain[6]),
    .ijtag_so(ijtag_chain[7])
  );

  hsr_pipe u_pipe7 (
    .clk(clk),
    .rst_n(pipe_rst_n[7]),
    .cmd_valid(cmd_valid_q[7]),
    .cmd_data(cmd_data_q),
    .cmd_credit(pipe_cmd_credit[7]),
    .vis_valid(pipe_vis_valid[7]),
    .vis_data(pipe_vis_data[7]),
    .vis_credit(vis_credit_q[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(pipe_scan_in[31:28]),
    .scan_out(scan_out[31:28]),
    .tck(tck),
    .ijtag_reset_n(ijtag_reset_n),
    .ijtag_sel(ijtag_sel),
    .ijtag_ce(ijtag_ce),
    .ijtag_se(ijtag_se),
    .ijtag_ue(ijtag_ue),
    .ijtag_si(ijtag_chain[7]),
    .ijtag_so(ijtag_chain[8])
  );

  // TEST ACCESS
  assign status_sticky = {3'b000, fetch_error, unaligned_error, distributor_error};

  hsr_tap u_tap (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .ijtag_reset_n(ijtag_reset_n),
    .ijtag_sel(ijtag_sel),
    .ijtag_ce(ijtag_ce),
    .ijtag_se(ijtag_se),
    .ijtag_ue(ijtag_ue),
    .ijtag_si(ijtag_chain[0]),
    .ijtag_so(ijtag_chain[PIPES]),
    .clk(clk),
    .status_sticky(status_sticky)
  );

  // SCAN LOCKUP LATCHES
  // Chain i enters pipe i/4 at its chain i mod 4; the flow inserts the top segment ahead of each latch
  hsr_lockup u_lockup0 (.clk(clk), .d(scan_in[0]), .q(pipe_scan_in[0]));
  hsr_lockup u_lockup1 (.clk(clk), .d(scan_in[1]), .q(pipe_scan_in[1]));
  hsr_lockup u_lockup2 (.clk(clk), .d(scan_in[2]), .q(pipe_scan_in[2]));
  hsr_lockup u_lockup3 (.clk(clk), .d(scan_in[3]), .q(pipe_scan_in[3]));
  hsr_lockup u_lockup4 (.clk(clk), .d(scan_in[4]), .q(pipe_scan_in[4]));
  hsr_lockup u_lockup5 (.clk(clk), .d(scan_in[5]), .q(pipe_scan_in[5]));
  hsr_lockup u_lockup6 (.clk(clk), .d(scan_in[6]), .q(pipe_scan_in[6]));
  hsr_lockup u_lockup7 (.clk(clk), .d(scan_in[7]), .q(pipe_scan_in[7]));
  hsr_lockup u_lockup8 (.clk(clk), .d(scan_in[8]), .q(pipe_scan_in[8]));
  hsr_lockup u_lockup9 (.clk(clk), .d(scan_in[9]), .q(pipe_scan_in[9]));
  hsr_lockup u_lockup10 (.clk(clk), .d(scan_in[10]), .q(pipe_scan_in[10]));
  hsr_lockup u_lockup11 (.clk(clk), .d(scan_in[11]), .q(pipe_scan_in[11]));
  hsr_lockup u_lockup12 (.clk(clk), .d(scan_in[12]), .q(pipe_scan_in[12]));
  hsr_lockup u_lockup13 (.clk(clk), .d(scan_in[13]), .q(pipe_scan_in[13]));
  hsr_lockup u_lockup14 (.clk(clk), .d(scan_in[14]), .q(pipe_scan_in[14]));
  hsr_lockup u_lockup15 (.clk(clk), .d(scan_in[15]), .q(pipe_scan_in[15]));
  hsr_lockup u_lockup16 (.clk(clk), .d(scan_in[16]), .q(pipe_scan_in[16]));
  hsr_lockup u_lockup17 (.clk(clk), .d(scan_in[17]), .q(pipe_scan_in[17]));
  hsr_lockup u_lockup18 (.clk(clk), .d(scan_in[18]), .q(pipe_scan_in[18]));
  hsr_lockup u_lockup19 (.clk(clk), .d(scan_in[19]), .q(pipe_scan_in[19]));
  hsr_lockup u_lockup20 (.clk(clk), .d(scan_in[20]), .q(pipe_scan_in[20]));
  hsr_lockup u_lockup21 (.clk(clk), .d(scan_in[21]), .q(pipe_scan_in[21]));
  hsr_lockup u_lockup22 (.clk(clk), .d(scan_in[22]), .q(pipe_scan_in[22]));
  hsr_lockup u_lockup23 (.clk(clk), .d(scan_in[23]), .q(pipe_scan_in[23]));
  hsr_lockup u_lockup24 (.clk(clk), .d(scan_in[24]), .q(pipe_scan_in[24]));
  hsr_lockup u_lockup25 (.clk(clk), .d(scan_in[25]), .q(pipe_scan_in[25]));
  hsr_lockup u_lockup26 (.clk(clk), .d(scan_in[26]), .q(pipe_scan_in[26]));
  hsr_lockup u_lockup27 (.clk(clk), .d(scan_in[27]), .q(pipe_scan_in[27]));
  hsr_lockup u_lockup28 (.clk(clk), .d(scan_in[28]), .q(pipe_scan_in[28]));
  hsr_lockup u_lockup29 (.clk(clk), .d(scan_in[29]), .q(pipe_scan_in[29]));
  hsr_lockup u_lockup30 (.clk(clk), .d(scan_in[30]), .q(pipe_scan_in[30]));
  hsr_lockup u_lockup31 (.clk(clk), .d(scan_in[31]), .q(pipe_scan_in[31]));

endmodule
