// Round-robin merge of the eight pipes' visible lists.
module hsr_merge (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // VISIBLE LISTS
  input  logic [7:0]                    vis_valid,
  input  hsr_pkg::vis_entry_t [7:0]     vis_data,
  output logic [7:0]                    vis_credit,

  // MERGED ENTRIES
  output logic                          entry_valid,
  input  logic                          entry_ready,
  output logic [2:0]                    entry_pipe,
  output hsr_pkg::vis_entry_t           entry
);

  import hsr_pkg::*;

  localparam int PIPES = 8;
  localparam int SLOTS = 4;
  localparam int ENTRIES = PIPES * SLOTS;

  // FIFOS (slot s of pipe p is entry p*SLOTS+s)
  logic [ENTRIES*VIS_W-1:0]   fifo_entry;
  logic [ENTRIES-1:0]         entry_write;
  logic [1:0]                 write_pointer [PIPES];
  logic [1:0]                 read_pointer [PIPES];
  logic [2:0]                 waiting [PIPES];    // entries not yet granted

  // ARBITER
  logic [PIPES-1:0]           request;
  logic [PIPES-1:0]           pick;
  logic [2:0]                 pick_index;
  logic [1:0]                 pick_slot;
  logic [2:0]                 last_pick;
  logic                       grant;
  logic [PIPES-1:0]           pop;

  // READ STAGE
  logic                       read_valid;
  logic [4:0]                 read_entry;
  logic                       read_advance;
  logic                       output_ready;
  vis_entry_t                 read_data;

  // Lowest requester above the last pick, else the lowest requester
  function automatic logic [PIPES-1:0] round_robin(input logic [PIPES-1:0] requests, input logic [2:0] last);
    logic [PIPES-1:0] upper;
    logic [PIPES-1:0] chosen;
    logic [PIPES-1:0] below;
    upper = requests & (8'hFE << last);
    chosen = (upper != '0) ? upper : requests;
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

  // ARBITER
  // A grant only names the slot; the slot is read in the next cycle
  always_comb begin
    pick_slot = 2'd0;
    for (int p = 0; p < PIPES; p++) begin
      request[p] = waiting[p] != 3'd0;
      if (pick[p]) begin
        pick_slot = pick_slot | read_pointer[p];
      end
    end
  end

  assign pick = round_robin(request, last_pick);
  assign pick_index = one_hot_index(pick);
  assign read_advance = !read_valid || output_ready;
  assign grant = read_advance && (request != '0);
  assign pop = {PIPES{grant}} & pick;

  // FIFOS
  // The pipe holds one credit for each slot, and a credit returns only after the slot is read,
  // so a push never finds its slot occupied.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pick <= 3'd7;
      for (int p = 0; p < PIPES; p++) begin
        write_pointer[p] <= 2'd0;
        read_pointer[p] <= 2'd0;
        waiting[p] <= 3'd0;
      end
    end else begin
      if (grant) begin
        last_pick <= pick_index;
      end
      for (int p = 0; p < PIPES; p++) begin
        if (vis_valid[p]) begin
          write_pointer[p] <= write_pointer[p] + 2'd1;
        end
        if (pop[p]) begin
          read_pointer[p] <= read_pointer[p] + 2'd1;
        end
        waiting[p] <= waiting[p] + 3'(vis_valid[p]) - 3'(pop[p]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        entry_write[p*SLOTS+s] = vis_valid[p] && write_pointer[p] == 2'(s);
      end
    end
  end

  generate
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic       entry_clock;
      vis_entry_t entry_q;

      hsr_clock_gate u_gate (
        .clk(clk),
        .enable(entry_write[e]),
        .scan_en(scan_en),
        .gclk(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_q <= vis_data[e / SLOTS];
      end

      assign fifo_entry[e*VIS_W +: VIS_W] = entry_q;
    end
  endgenerate

  // READ STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (read_advance) begin
      read_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (read_advance) begin
      read_entry <= {pick_index, pick_slot};
    end
  end

  assign read_data = fifo_entry[read_entry*VIS_W +: VIS_W];

  // Each read returns one credit to its pipe
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      vis_credit[p] = read_valid && output_ready && read_entry[4:2] == 3'(p);
    end
  end

  // OUTPUT REGISTER
  hsr_skid_buffer #(
    .WIDTH(3 + VIS_W)
  ) u_output (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(read_valid),
    .in_ready(output_ready),
    .in_data({read_entry[4:2], read_data}),
    .out_valid(entry_valid),
    .out_ready(entry_ready),
    .out_data({entry_pipe, entry})
  );

endmodule
