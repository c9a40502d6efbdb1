// Parameter fetch: AXI4 reads for visible primitives and the dispatch stream.
module hsr_fetch (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // MERGED ENTRIES
  input  logic                  entry_valid,
  output logic                  entry_ready,
  input  logic [2:0]            entry_pipe,
  input  hsr_pkg::vis_entry_t   entry,

  // TILE CONTEXTS
  output logic [31:0]           context_select,       // one entry, p*4+s for slot s of pipe p
  input  logic [15:0]           context_tile,
  input  logic [34:0]           context_address,      // first record of the tile, in 32-byte units
  input  logic [1:0]            context_stride_code,
  output logic                  retire_valid,
  output logic [2:0]            retire_pipe,

  // AXI READ ADDRESS
  output logic                  axi_arvalid,
  input  logic                  axi_arready,
  output logic [39:0]           axi_araddr,
  output logic [7:0]            axi_arlen,

  // AXI READ DATA
  input  logic                  axi_rvalid,
  output logic                  axi_rready,
  input  logic [255:0]          axi_rdata,
  input  logic [1:0]            axi_rresp,
  input  logic                  axi_rlast,

  // DISPATCH
  output logic                  disp_valid,
  input  logic                  disp_ready,
  output logic [255:0]          disp_data,
  output logic                  disp_last,
  output logic                  disp_end,
  output logic                  disp_empty,
  output logic [15:0]           disp_tile,
  output logic [9:0]            disp_index,
  output logic                  disp_error,

  output logic                  error_sticky
);

  localparam int PIPES = 8;
  localparam int TRACKER_DEPTH = 16;
  localparam int SIDEBAND_W = 30;
  localparam int TRACKER_W = 31;

  // ENTRY EXPANSION
  logic [PIPES-1:0]       pending_valid;
  logic [9:0]             pending_index [PIPES];
  logic [2:0]             slot_valid;        // 0 pending index, 1 index0, 2 index1
  logic [2:0]             slot_newest;
  logic [9:0]             newest_index;
  logic [2:0]             expand_pipe;
  logic [9:0]             expand_index [3];
  logic [2:0]             expand_emit;       // slots still to be sent as jobs
  logic [2:0]             expand_end;        // slot that ends the tile
  logic                   expand_empty;
  logic                   expand_busy;
  logic [2:0]             emit_slot;
  logic [2:0]             emit_rest;
  logic                   emit_fire;
  logic                   emit_final;
  logic                   entry_take;
  logic [9:0]             emit_index;

  // JOB STAGE
  logic                   job_valid;
  logic                   job_load;
  logic [2:0]             job_pipe;
  logic [9:0]             job_index;
  logic                   job_end;
  logic                   job_empty;
  logic [1:0]             fetch_pointer [PIPES];   // context slot of each pipe's oldest unaddressed tile
  logic                   context_advance;
  logic [1:0]             expand_slot;

  // RECORD STAGE
  logic                   record_clock;
  logic                   record_valid;
  logic                   record_load;
  logic                   record_go;
  logic [2:0]             record_pipe;
  logic [15:0]            record_tile;
  logic [9:0]             record_index;
  logic                   record_end;
  logic                   record_empty;
  logic [34:0]            record_tile_address;
  logic [1:0]             record_stride_code;
  logic [34:0]            record_address;
  logic [34:0]            record_offset;
  logic [2:0]             length;
  logic                   address_ready;

  // TRACKER
  logic [TRACKER_DEPTH*TRACKER_W-1:0] tracker_entry;
  logic [TRACKER_DEPTH-1:0] tracker_load;
  logic [3:0]             tracker_write;
  logic [3:0]             tracker_read;
  logic [4:0]             tracker_fill;
  logic                   tracker_room;
  logic                   tracker_pop;
  logic [TRACKER_W-1:0]   tracker_push_data;
  logic [3:0]             tracker_next_read;
  logic [TRACKER_W-1:0]   tracker_following;
  logic [TRACKER_W-1:0]   head_q;

  // BEAT LABELLING
  logic                   read_valid;
  logic                   read_take;
  logic [255:0]           read_data;
  logic [1:0]             read_resp;
  logic                   read_last;
  logic                   head_valid;
  logic [15:0]            head_tile;
  logic [9:0]             head_index;
  logic [2:0]             head_pipe;
  logic                   head_end;
  logic                   head_empty;
  logic                   beat_ready;
  logic                   beat_fire;
  logic                   beat_last;
  logic                   beat_error;
  logic [255:0]           beat_data;

  // ENTRY EXPANSION
  // A non-last entry keeps its newest index back until the pipe's next entry shows whether that index ends the tile,
  // because a tile may close with an entry that carries no index.
  assign slot_valid = {entry.count[1], entry.count != 2'd0, pending_valid[entry_pipe]};
  assign slot_newest = slot_valid[2] ? 3'b100 : (slot_valid[1] ? 3'b010 : {2'b00, slot_valid[0]});
  assign newest_index = slot_valid[2] ? entry.index1 : (slot_valid[1] ? entry.index0 : pending_index[entry_pipe]);

  assign expand_busy = (expand_emit != 3'd0) || expand_empty;
  assign emit_slot = expand_emit & (~expand_emit + 3'd1);
  assign emit_rest = expand_emit & ~emit_slot;
  assign emit_fire = expand_busy && job_load;
  assign emit_final = expand_empty || emit_rest == 3'd0;
  assign entry_ready = !expand_busy || (emit_fire && emit_final);
  assign entry_take = entry_valid && entry_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expand_emit <= 3'd0;
      expand_empty <= 1'b0;
      pending_valid <= '0;
    end else begin
      if (entry_take) begin
        expand_emit <= entry.last ? slot_valid : (slot_valid & ~slot_newest);
        expand_empty <= entry.last && slot_valid == 3'd0;
        if (entry.last) begin
          pending_valid[entry_pipe] <= 1'b0;
        end else if (slot_valid != 3'd0) begin
          pending_valid[entry_pipe] <= 1'b1;
        end
      end else if (emit_fire) begin
        expand_emit <= emit_rest;
        expand_empty <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_take) begin
      expand_pipe <= entry_pipe;
      expand_end <= entry.last ? slot_newest : 3'd0;
      expand_index[0] <= pending_index[entry_pipe];
      expand_index[1] <= entry.index0;
      expand_index[2] <= entry.index1;
      if (!entry.last) begin
        pending_index[entry_pipe] <= newest_index;
      end
    end
  end

  always_comb begin
    emit_index = 10'd0;
    for (int s = 0; s < 3; s++) begin
      if (emit_slot[s]) begin
        emit_index = emit_index | expand_index[s];
      end
    end
  end

  // JOB STAGE
  // The job's context slot is found here, so the record stage reads the context through a registered select
  assign job_load = !job_valid || record_load;
  assign context_advance = job_valid && job_end && record_load;
  assign expand_slot = fetch_pointer[expand_pipe] + 2'(context_advance && job_pipe == expand_pipe);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PIPES; p++) begin
        fetch_pointer[p] <= 2'd0;
      end
    end else if (context_advance) begin
      fetch_pointer[job_pipe] <= fetch_pointer[job_pipe] + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else if (job_load) begin
      job_valid <= expand_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (job_load) begin
      job_pipe <= expand_pipe;
      job_index <= emit_index;
      job_end <= expand_empty || (emit_slot & expand_end) != 3'd0;
      job_empty <= expand_empty;
      context_select <= 32'd1 << {expand_pipe, expand_slot};
    end
  end

  // RECORD STAGE
  assign record_go = record_valid && tracker_room && (record_empty || address_ready);
  assign record_load = !record_valid || record_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (record_load) begin
      record_valid <= job_valid;
    end
  end

  hsr_clock_gate u_record_gate (
    .clk(clk),
    .enable(record_load),
    .scan_en(scan_en),
    .gclk(record_clock)
  );

  always_ff @(posedge record_clock) begin
    record_pipe <= job_pipe;
    record_tile <= context_tile;
    record_index <= job_index;
    record_end <= job_end;
    record_empty <= job_empty;
    record_tile_address <= context_address;
    record_stride_code <= context_stride_code;
  end

  // ADDRESS
  // Addresses count 32-byte units and wrap at 2^40 bytes. A record is aligned to its own size,
  // so no burst crosses a 4 KB boundary.
  assign record_offset = 35'({record_index, 3'd0} >> (2'd3 - record_stride_code));
  assign record_address = record_tile_address + record_offset;
  // A burst is 1, 2, 4 or 8 beats, so only ARLEN's three low bits vary; the five high bits enter
  // the address buffer as constants, as the address's five low bits do.
  assign length = 3'((4'd1 << record_stride_code) - 4'd1);

  hsr_skid_buffer #(
    .WIDTH(48),
    .CLEAR_WIDTH(48)
  ) u_address (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(record_valid && !record_empty && tracker_room),
    .in_ready(address_ready),
    .in_data({record_address, 5'd0, 5'd0, length}),
    .out_valid(axi_arvalid),
    .out_ready(axi_arready),
    .out_data({axi_araddr, axi_arlen})
  );

  // TRACKER
  // One entry for each burst in flight and for each empty-tile beat, in issue order
  assign tracker_room = tracker_fill != 5'(TRACKER_DEPTH);
  assign tracker_push_data = {record_tile, record_index, record_pipe, record_end, record_empty};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracker_write <= 4'd0;
      tracker_read <= 4'd0;
      tracker_fill <= 5'd0;
    end else begin
      if (record_go) begin
        tracker_write <= tracker_write + 4'd1;
      end
      if (tracker_pop) begin
        tracker_read <= tracker_read + 4'd1;
      end
      tracker_fill <= tracker_fill + 5'(record_go) - 5'(tracker_pop);
    end
  end

  always_comb begin
    for (int t = 0; t < TRACKER_DEPTH; t++) begin
      tracker_load[t] = record_go && tracker_write == 4'(t);
    end
  end

  generate
    for (genvar t = 0; t < TRACKER_DEPTH; t++) begin : g_tracker
      logic                 entry_clock;
      logic [TRACKER_W-1:0] entry_q;

      hsr_clock_gate u_gate (
        .clk(clk),
        .enable(tracker_load[t]),
        .scan_en(scan_en),
        .gclk(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_q <= tracker_push_data;
      end

      assign tracker_entry[t*TRACKER_W +: TRACKER_W] = entry_q;
    end
  endgenerate

  // READ DATA REGISTER
  hsr_skid_buffer #(
    .WIDTH(259)
  ) u_read (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(axi_rvalid),
    .in_ready(axi_rready),
    .in_data({axi_rdata, axi_rresp, axi_rlast}),
    .out_valid(read_valid),
    .out_ready(read_take),
    .out_data({read_data, read_resp, read_last})
  );

  // BEAT LABELLING
  assign head_valid = tracker_fill != 5'd0;
  // The head is kept in its own register, because its empty flag selects all 256 data bits
  assign tracker_next_read = tracker_read + 4'd1;
  assign tracker_following = tracker_entry[tracker_next_read*TRACKER_W +: TRACKER_W];

  always_ff @(posedge clk) begin
    if (record_go && (tracker_fill == 5'd0 || (tracker_fill == 5'd1 && tracker_pop))) begin
      head_q <= tracker_push_data;
    end else if (tracker_pop) begin
      head_q <= tracker_following;
    end
  end

  assign {head_tile, head_index, head_pipe, head_end, head_empty} = head_q;

  assign beat_fire = head_valid && beat_ready && (head_empty || read_valid);
  assign read_take = beat_fire && !head_empty;
  assign beat_last = head_empty || read_last;
  assign beat_error = !head_empty && read_resp != 2'd0;
  assign beat_data = head_empty ? 256'd0 : read_data;
  assign tracker_pop = beat_fire && beat_last;

  // Retiring one cycle late only delays a waiting TILE_BEGIN, because the end beat is already queued for dispatch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
      error_sticky <= 1'b0;
    end else begin
      retire_valid <= beat_fire && beat_last && head_end;
      error_sticky <= error_sticky || (beat_fire && beat_error);
    end
  end

  always_ff @(posedge clk) begin
    retire_pipe <= head_pipe;
  end

  // DISPATCH REGISTER
  hsr_skid_buffer #(
    .WIDTH(256 + SIDEBAND_W),
    .CLEAR_WIDTH(SIDEBAND_W)
  ) u_dispatch (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(beat_fire),
    .in_ready(beat_ready),
    .in_data({beat_data, head_tile, head_index, beat_last, head_end && beat_last, head_empty, beat_error}),
    .out_valid(disp_valid),
    .out_ready(disp_ready),
    .out_data({disp_data, disp_tile, disp_index, disp_last, disp_end, disp_empty, disp_error})
  );

endmodule
