// Command port, command FIFO and the next-command register of the step unit.
module hsr_cmd_input
  import hsr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // COMMAND PORT
  input  logic             cmd_valid,
  input  logic [CMD_W-1:0] cmd_data,
  output logic             cmd_credit,

  // TAG BANK RELEASE
  input  logic             bank_release,
  input  logic             bank_release_id,

  // NEXT COMMAND
  output logic             next_valid,
  input  logic             next_take,
  output logic [1:0]       next_kind,
  output logic             next_bank,
  output logic [9:0]       next_index,
  output logic [2:0]       next_cmp_func,
  output logic [4:0]       next_pass_type,
  output logic [4:0]       next_row_min,
  output logic [4:0]       next_row_max,
  output logic [1:0]       next_col_min,
  output logic [1:0]       next_col_max,
  output logic [2:0][15:0] next_edge_a,
  output logic [2:0][15:0] next_edge_b,
  output logic [2:0][24:0] next_edge_sum,     // start value = sum + carry
  output logic [2:0][24:0] next_edge_carry,
  output logic [23:0]      next_za,
  output logic [23:0]      next_zb,
  output logic [33:0]      next_depth_sum,
  output logic [33:0]      next_depth_carry,
  output logic [31:0]      next_clear_depth
);

  // PORT REGISTERS
  logic      port_valid;
  cmd_prim_t port_command;
  logic      port_clk;

  hsr_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (cmd_valid),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= cmd_valid;
    end
  end

  always_ff @(posedge port_clk) begin
    port_command <= cmd_data;
  end

  // COMMAND FIFO
  logic [4*CMD_W-1:0] fifo_word;
  logic [3:0]         entry_clk;
  logic [1:0]         write_pointer;
  logic [1:0]         read_pointer;
  logic [2:0]         fifo_count;
  cmd_prim_t          head;
  logic               head_begin;
  logic               pop;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic [CMD_W-1:0] stored;

    hsr_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (port_valid && write_pointer == 2'(e)),
      .scan_en (scan_en),
      .gclk    (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      stored <= port_command;
    end

    assign fifo_word[CMD_W * e +: CMD_W] = stored;
  end

  assign head = fifo_word[CMD_W * read_pointer +: CMD_W];
  assign head_begin = head.kind == CMD_TILE_BEGIN;

  // TAG BANK CLAIM
  // A TILE_BEGIN stays at the head of the FIFO until the bank it will own is
  // free, so its credit returns only once the tile can start.
  logic [1:0] bank_busy;
  logic       claim_bank;

  assign pop = fifo_count != 3'd0
            && (!next_valid || next_take)
            && (!head_begin || !bank_busy[claim_bank]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      fifo_count <= 3'd0;
      cmd_credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(port_valid);
      read_pointer <= read_pointer + 2'(pop);
      fifo_count <= fifo_count + 3'(port_valid) - 3'(pop);
      cmd_credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_busy <= 2'b00;
      claim_bank <= 1'b0;
    end else begin
      if (bank_release) begin
        bank_busy[bank_release_id] <= 1'b0;
      end
      if (pop && head_begin) begin
        bank_busy[claim_bank] <= 1'b1;
        claim_bank <= !claim_bank;
      end
    end
  end

  // START VALUES
  // The value at the first pixel of the box is C + B * row_min + 8 * A * col_min,
  // and likewise for the depth. The eight terms are only compressed to a sum
  // and a carry here, and the step unit adds the two when it loads the
  // primitive, so no cycle carries a multiply and a full add.
  function automatic logic [33:0] compress_sum(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [33:0] compress_carry(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Reduces eight terms to {carry, sum} in four levels of 3:2 compressors.
  function automatic logic [67:0] compress8(input logic [7:0][33:0] term);
    logic [33:0] sum1;
    logic [33:0] carry1;
    logic [33:0] sum2;
    logic [33:0] carry2;
    logic [33:0] sum3;
    logic [33:0] carry3;
    logic [33:0] sum4;
    logic [33:0] carry4;
    logic [33:0] sum5;
    logic [33:0] carry5;
    logic [33:0] sum6;
    logic [33:0] carry6;
    sum1 = compress_sum(term[0], term[1], term[2]);
    carry1 = compress_carry(term[0], term[1], term[2]);
    sum2 = compress_sum(term[3], term[4], term[5]);
    carry2 = compress_carry(term[3], term[4], term[5]);
    sum3 = compress_sum(sum1, carry1, sum2);
    carry3 = compress_carry(sum1, carry1, sum2);
    sum4 = compress_sum(carry2, term[6], term[7]);
    carry4 = compress_carry(carry2, term[6], term[7]);
    sum5 = compress_sum(sum3, carry3, sum4);
    carry5 = compress_carry(sum3, carry3, sum4);
    sum6 = compress_sum(sum5, carry5, carry4);
    carry6 = compress_carry(sum5, carry5, carry4);
    return {carry6, sum6};
  endfunction

  geom_t              head_geom;
  /* verilator lint_off UNUSEDSIGNAL */
  cmd_tile_begin_t    head_tile_begin;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0][15:0]   head_edge_a;
  logic [2:0][15:0]   head_edge_b;
  logic [2:0][23:0]   head_edge_c;
  logic [2:0][24:0]   edge_sum_next;
  logic [2:0][24:0]   edge_carry_next;
  logic [7:0][33:0]   depth_term;
  logic [67:0]        depth_compressed;
  logic [33:0]        depth_sum_next;
  logic [33:0]        depth_carry_next;

  assign head_geom = head.geom;
  assign head_tile_begin = cmd_tile_begin_t'(head);
  assign head_edge_a = {head_geom.a2, head_geom.a1, head_geom.a0};
  assign head_edge_b = {head_geom.b2, head_geom.b1, head_geom.b0};
  assign head_edge_c = {head_geom.c2, head_geom.c1, head_geom.c0};

  for (genvar i = 0; i < 3; i++) begin : g_edge_start
    logic [7:0][33:0] edge_term;
    logic [33:0]      edge_a_wide;
    logic [33:0]      edge_b_wide;
    // Edge values need only 25 bits, so the upper bits of the shared compressor are dropped.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [67:0]      edge_compressed;
    /* verilator lint_on UNUSEDSIGNAL */

    assign edge_a_wide = 34'($signed(head_edge_a[i]));
    assign edge_b_wide = 34'($signed(head_edge_b[i]));
    assign edge_term[0] = 34'($signed(head_edge_c[i]));
    for (genvar j = 0; j < 5; j++) begin : g_row_term
      assign edge_term[j + 1] = {34{head_geom.row_min[j]}} & (edge_b_wide << j);
    end
    assign edge_term[6] = {34{head_geom.col_min[0]}} & (edge_a_wide << 3);
    assign edge_term[7] = {34{head_geom.col_min[1]}} & (edge_a_wide << 4);
    assign edge_compressed = compress8(edge_term);
    assign edge_sum_next[i] = edge_compressed[24:0];
    assign edge_carry_next[i] = edge_compressed[58:34];
  end

  logic [33:0] za_wide;
  logic [33:0] zb_wide;

  assign za_wide = 34'($signed(head_geom.za));
  assign zb_wide = 34'($signed(head_geom.zb));
  assign depth_term[0] = {2'b00, head_geom.zc};

  for (genvar j = 0; j < 5; j++) begin : g_depth_row_term
    assign depth_term[j + 1] = {34{head_geom.row_min[j]}} & (zb_wide << j);
  end

  assign depth_term[6] = {34{head_geom.col_min[0]}} & (za_wide << 3);
  assign depth_term[7] = {34{head_geom.col_min[1]}} & (za_wide << 4);
  assign depth_compressed = compress8(depth_term);

  // A TILE_BEGIN carries its clear depth in the sum with a zero carry.
  assign depth_sum_next = head.kind == CMD_PRIM ? depth_compressed[33:0] : {2'b00, head_tile_begin.clear_depth};
  assign depth_carry_next = head.kind == CMD_PRIM ? depth_compressed[67:34] : 34'd0;

  // NEXT COMMAND
  logic next_clk;

  hsr_clock_gate u_next_gate (
    .clk     (clk),
    .enable  (pop),
    .scan_en (scan_en),
    .gclk    (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_kind <= head.kind;
    next_bank <= claim_bank;
    next_index <= head.index;
    next_cmp_func <= head.cmp_func;
    next_pass_type <= head_geom.pass_type;
    next_row_min <= head_geom.row_min;
    next_row_max <= head_geom.row_max;
    next_col_min <= head_geom.col_min;
    next_col_max <= head_geom.col_max;
    next_edge_a <= head_edge_a;
    next_edge_b <= head_edge_b;
    next_edge_sum <= edge_sum_next;
    next_edge_carry <= edge_carry_next;
    next_za <= head_geom.za;
    next_zb <= head_geom.zb;
    next_depth_sum <= depth_sum_next;
    next_depth_carry <= depth_carry_next;
  end

  assign next_clear_depth = next_depth_sum[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (pop) begin
      next_valid <= 1'b1;
    end else if (next_take) begin
      next_valid <= 1'b0;
    end
  end

endmodule
