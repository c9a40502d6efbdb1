// Tile distributor: pipe assignment, primitive numbering, command credits and tile contexts.
module hsr_distributor (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // PACKETS
  input  logic                        packet_valid,
  output logic                        packet_ready,
  input  logic [1:0]                  packet_kind,
  input  logic [15:0]                 packet_tile,
  input  hsr_pkg::geom_t              packet_geom,

  // CONFIGURATION
  input  logic [2:0]                  cmp_func,
  input  logic [31:0]                 param_base,       // bits 39:8
  input  logic [1:0]                  stride_code,
  input  logic [31:0]                 clear_depth,

  // COMMAND BUS
  output logic [7:0]                  cmd_valid,
  output logic [hsr_pkg::CMD_W-1:0]   cmd_data,
  input  logic [7:0]                  cmd_credit,

  // TILE CONTEXTS
  input  logic [31:0]                 context_select,   // one entry, p*4+s for slot s of pipe p
  output logic [15:0]                 context_tile,
  output logic [34:0]                 context_address,  // first record of the tile, in 32-byte units
  output logic [1:0]                  context_stride_code,
  input  logic                        retire_valid,     // the oldest tile of retire_pipe has left the fetcher
  input  logic [2:0]                  retire_pipe,

  output logic [2:0]                  error_sticky      // 0 count overflow, 1 unknown tile, 2 live tile
);

  import hsr_pkg::*;

  localparam int PIPES = 8;
  localparam int SLOTS = 4;
  localparam int ENTRIES = PIPES * SLOTS;
  localparam logic [2:0] CREDITS = 3'd4;

  // PIPE STATE
  logic [PIPES-1:0]              pipe_busy;          // tile begun, its TILE_END not yet sent
  logic [15:0]                   pipe_tile [PIPES];
  logic [10:0]                   pipe_count [PIPES]; // primitives sent in the current tile
  logic [2:0]                    pipe_credit [PIPES];
  logic [PIPES-1:0]              credit_available;
  logic [2:0]                    last_pick;

  // CONTEXT FIFOS (slot s of pipe p is entry p*SLOTS+s)
  logic [ENTRIES*16-1:0]         entry_tile;
  logic [ENTRIES*35-1:0]         entry_address;
  logic [ENTRIES*2-1:0]          entry_stride_code;
  logic [ENTRIES-1:0]            entry_allocated;    // from TILE_BEGIN until the tile retires
  logic [ENTRIES-1:0]            entry_write;
  logic [ENTRIES-1:0]            entry_retire;
  logic [1:0]                    write_pointer [PIPES];
  logic [1:0]                    retire_pointer [PIPES];
  logic [PIPES-1:0]              slot_free;

  // ISSUE STAGE
  logic                          issue_clock;
  logic                          issue_valid;
  logic [1:0]                    issue_kind;
  logic [15:0]                   issue_tile;
  geom_t                         issue_geom;
  logic [PIPES-1:0]              issue_live;         // pipe whose live tile has this id
  logic [ENTRIES-1:0]            issue_ended;        // context entries holding a tile with this id
  logic [34:0]                   issue_address;      // a TILE_BEGIN's first record, in 32-byte units

  // TILE ADDRESS
  /* verilator lint_off UNUSEDSIGNAL */
  pkt_tile_begin_t               packet_begin_view;  // only the first record is read
  /* verilator lint_on UNUSEDSIGNAL */
  logic [34:0]                   record_offset;
  logic [34:0]                   tile_address;

  // LOOKUP
  logic [PIPES-1:0]              live_match;
  logic                          same_tile;
  logic [PIPES-1:0]              live_next;
  logic [ENTRIES-1:0]            ended_next;

  // DECISION
  logic                          issue_begin;
  logic                          issue_prim;
  logic                          issue_end;
  logic                          live_any;
  logic                          ended_any;
  logic                          target_credit;
  logic                          target_full;
  logic [PIPES-1:0]              count_full;
  logic [PIPES-1:0]              eligible;
  logic [PIPES-1:0]              pick;
  logic [2:0]                    pick_index;
  logic                          begin_send;
  logic                          begin_drop;
  logic                          follow_send;
  logic                          unknown_drop;
  logic                          overflow_drop;
  logic                          issue_done;
  logic                          issue_load;
  logic [PIPES-1:0]              begin_to;
  logic [PIPES-1:0]              prim_to;
  logic [PIPES-1:0]              end_to;
  logic [PIPES-1:0]              send_to;
  logic [9:0]                    prim_index;
  cmd_prim_t                     prim_command;
  cmd_tile_begin_t               begin_command;

  // Lowest requester above the last pick, else the lowest requester
  function automatic logic [PIPES-1:0] round_robin(input logic [PIPES-1:0] request, input logic [2:0] last);
    logic [PIPES-1:0] upper;
    logic [PIPES-1:0] chosen;
    logic [PIPES-1:0] below;
    upper = request & (8'hFE << last);
    chosen = (upper != '0) ? upper : request;
    below = '0;
    for (int p = 1; p < PIPES; p++) begin
      below[p] = below[p-1] | chosen[p-1];
    end
    return chosen & ~below;
  endfunction

  function automatic logic [2:0] one_hot_index(input logic [PIPES-1:0] one_hot);
    logic [2:0] index;
    index = 3'd0;
    for (int p = 0; p < PIPES; p++) begin
      if (one_hot[p]) begin
        index = index | 3'(p);
      end
    end
    return index;
  endfunction

  // CONTEXT SLOTS
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      slot_free[p] = !(&entry_allocated[p*SLOTS +: SLOTS]);
      for (int s = 0; s < SLOTS; s++) begin
        entry_write[p*SLOTS+s] = begin_to[p] && write_pointer[p] == 2'(s);
        entry_retire[p*SLOTS+s] = retire_valid && retire_pipe == 3'(p) && retire_pointer[p] == 2'(s);
      end
    end
  end

  // DECISION
  assign issue_begin = issue_kind == PKT_TILE_BEGIN;
  assign issue_prim = issue_kind == PKT_PRIM;
  assign issue_end = issue_kind == PKT_TILE_END;
  assign live_any = |issue_live;
  assign ended_any = |issue_ended;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      count_full[p] = pipe_count[p][10];
    end
  end

  assign target_credit = |(issue_live & credit_available);
  assign target_full = |(issue_live & count_full);
  assign eligible = ~pipe_busy & slot_free & credit_available;
  assign pick = round_robin(eligible, last_pick);
  assign pick_index = one_hot_index(pick);

  // A TILE_BEGIN for a tile still draining waits; one for a live tile is dropped
  assign begin_send = issue_valid && issue_begin && !live_any && !ended_any && (eligible != '0);
  assign begin_drop = issue_valid && issue_begin && live_any;
  assign unknown_drop = issue_valid && !issue_begin && !live_any;
  assign overflow_drop = issue_valid && issue_prim && live_any && target_full;
  assign follow_send = issue_valid && !issue_begin && live_any && target_credit && !(issue_prim && target_full);

  assign begin_to = {PIPES{begin_send}} & pick;
  assign prim_to = {PIPES{follow_send && issue_prim}} & issue_live;
  assign end_to = {PIPES{follow_send && issue_end}} & issue_live;
  assign send_to = begin_to | prim_to | end_to;

  assign issue_done = begin_send || begin_drop || unknown_drop || overflow_drop || follow_send;
  assign issue_load = !issue_valid || issue_done;
  assign packet_ready = issue_load;

  // COMMAND
  always_comb begin
    prim_index = 10'd0;
    for (int p = 0; p < PIPES; p++) begin
      if (issue_live[p]) begin
        prim_index = prim_index | pipe_count[p][9:0];
      end
    end
  end

  always_comb begin
    prim_command.geom = issue_geom;
    prim_command.cmp_func = cmp_func;
    prim_command.index = prim_index;
    prim_command.kind = issue_kind;
    begin_command = cmd_tile_begin_t'(prim_command);
    begin_command.clear_depth = clear_depth;
  end

  assign cmd_valid = send_to;
  assign cmd_data = issue_begin ? begin_command : prim_command;

  // LOOKUP
  // The issue stage updates the tile map in the same cycle, so its result is forwarded here
  always_comb begin
    same_tile = packet_tile == issue_tile;
    for (int p = 0; p < PIPES; p++) begin
      live_match[p] = pipe_busy[p] && pipe_tile[p] == packet_tile;
      live_next[p] = (live_match[p] && !end_to[p]) || (begin_to[p] && same_tile);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      ended_next[e] = entry_allocated[e] && !entry_retire[e] && entry_tile[e*16 +: 16] == packet_tile;
    end
  end

  // ISSUE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (issue_load) begin
      issue_valid <= packet_valid;
    end
  end

  hsr_clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue_load),
    .scan_en(scan_en),
    .gclk(issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_kind <= packet_kind;
    issue_tile <= packet_tile;
    issue_geom <= packet_geom;
    issue_live <= live_next;
    issue_address <= tile_address;
  end

  // A waiting TILE_BEGIN watches its matching entries retire one by one
  always_ff @(posedge clk) begin
    if (issue_load) begin
      issue_ended <= ended_next;
    end else begin
      issue_ended <= issue_ended & ~entry_retire;
    end
  end

  // PIPE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_busy <= '0;
      credit_available <= '1;
      last_pick <= 3'd7;
      for (int p = 0; p < PIPES; p++) begin
        pipe_credit[p] <= CREDITS;
      end
    end else begin
      for (int p = 0; p < PIPES; p++) begin
        pipe_credit[p] <= pipe_credit[p] + 3'(cmd_credit[p]) - 3'(send_to[p]);
        // A returned credit always leaves one; a send without a return needs two beforehand
        credit_available[p] <= cmd_credit[p] || (send_to[p] ? pipe_credit[p] >= 3'd2 : pipe_credit[p] != 3'd0);
        if (begin_to[p]) begin
          pipe_busy[p] <= 1'b1;
        end else if (end_to[p]) begin
          pipe_busy[p] <= 1'b0;
        end
      end
      if (begin_send) begin
        last_pick <= pick_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      if (begin_to[p]) begin
        pipe_tile[p] <= issue_tile;
        pipe_count[p] <= 11'd0;
      end else if (prim_to[p]) begin
        pipe_count[p] <= pipe_count[p] + 11'd1;
      end
    end
  end

  // TILE ADDRESS
  // Base plus first record times stride, in 32-byte units. The configuration cannot change while a packet
  // waits here, because a CONFIG is taken only when the issue stage moves on.
  assign packet_begin_view = pkt_tile_begin_t'({{(PRIM_W - GEOM_W - 18){1'b0}}, packet_geom, packet_tile, packet_kind});
  assign record_offset = 35'({packet_begin_view.first_record, 3'd0} >> (2'd3 - stride_code));
  assign tile_address = {param_base, 3'd0} + record_offset;

  // CONTEXT FIFOS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_allocated <= '0;
      for (int p = 0; p < PIPES; p++) begin
        write_pointer[p] <= 2'd0;
        retire_pointer[p] <= 2'd0;
      end
    end else begin
      entry_allocated <= (entry_allocated | entry_write) & ~entry_retire;
      for (int p = 0; p < PIPES; p++) begin
        if (begin_to[p]) begin
          write_pointer[p] <= write_pointer[p] + 2'd1;
        end
        if (retire_valid && retire_pipe == 3'(p)) begin
          retire_pointer[p] <= retire_pointer[p] + 2'd1;
        end
      end
    end
  end

  generate
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic        entry_clock;
      logic [15:0] tile_q;
      logic [34:0] address_q;
      logic [1:0]  stride_q;

      hsr_clock_gate u_gate (
        .clk(clk),
        .enable(entry_write[e]),
        .scan_en(scan_en),
        .gclk(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        tile_q <= issue_tile;
        address_q <= issue_address;
        stride_q <= stride_code;
      end

      assign entry_tile[e*16 +: 16] = tile_q;
      assign entry_address[e*35 +: 35] = address_q;
      assign entry_stride_code[e*2 +: 2] = stride_q;
    end
  endgenerate

  // CONTEXT READ
  always_comb begin
    context_tile = 16'd0;
    context_address = 35'd0;
    context_stride_code = 2'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (context_select[e]) begin
        context_tile = context_tile | entry_tile[e*16 +: 16];
        context_address = context_address | entry_address[e*35 +: 35];
        context_stride_code = context_stride_code | entry_stride_code[e*2 +: 2];
      end
    end
  end

  // ERRORS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_sticky <= 3'd0;
    end else begin
      error_sticky <= error_sticky | {begin_drop, unknown_drop, overflow_drop};
    end
  end

endmodule
