// Scanner: turns a finished tag bank into the tile's visible list.
module hsr_scanner
  import hsr_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // TILE DONE
  input  logic                          tile_done,
  input  logic                          tile_done_bank,

  // SEGMENT FLAGS
  input  logic [256*(8/LANES)-1:0]      segment_flags,
  output logic                          flag_clear,
  output logic                          flag_clear_bank,

  // TAG BANK RELEASE
  output logic                          bank_release,
  output logic                          bank_release_id,

  // TAG READ
  output logic                          scan_read,
  output logic                          scan_read_bank,
  output logic [6:0]                    scan_read_addr,
  input  logic [7:0]                    scan_covered,
  input  logic [7:0][9:0]               scan_index,

  // VISIBLE LIST PORT
  output logic                          vis_valid,
  output logic [VIS_W-1:0]              vis_data,
  input  logic                          vis_credit
);

  localparam int SLICES = 8 / LANES;

  typedef enum logic [2:0] {
    IDLE,
    FILL,
    DRAIN,
    EMIT,
    RELEASE
  } state_t;

  // Bits strictly below each position, a log-depth prefix OR.
  function automatic logic [63:0] below(input logic [63:0] word);
    logic [63:0] result;
    result = word << 1;
    for (int s = 1; s < 64; s = s * 2) begin
      result = result | (result << s);
    end
    return result;
  endfunction

  // Whether a word holds at least two and at least three set bits, as
  // {three, two}, by a tree of saturating counts.
  function automatic logic [1:0] count_class(input logic [63:0] word);
    logic [63:0] one;
    logic [63:0] two;
    logic [63:0] three;
    one = word;
    two = '0;
    three = '0;
    for (int width = 64; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        three[i] = three[2 * i] | three[2 * i + 1] | (two[2 * i] & one[2 * i + 1]) | (one[2 * i] & two[2 * i + 1]);
        two[i] = two[2 * i] | two[2 * i + 1] | (one[2 * i] & one[2 * i + 1]);
        one[i] = one[2 * i] | one[2 * i + 1];
      end
    end
    return {three[0], two[0]};
  endfunction

  function automatic logic [5:0] encode(input logic [63:0] onehot);
    logic [5:0] result;
    result = 6'd0;
    for (int i = 0; i < 64; i++) begin
      if (onehot[i]) begin
        result = result | 6'(i);
      end
    end
    return result;
  endfunction

  function automatic logic [15:0] lowest16(input logic [15:0] groups);
    return groups & ~16'(below({48'd0, groups}));
  endfunction

  state_t     state;
  logic       scan_bank;
  logic [1:0] bank_ready;
  logic [6:0] read_addr;
  logic [1:0] drain_count;
  logic       start;
  logic       send;
  logic       entry_last;

  assign start = state == IDLE && bank_ready[scan_bank];

  // BANK QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ready <= 2'b00;
    end else begin
      if (tile_done) begin
        bank_ready[tile_done_bank] <= 1'b1;
      end
      if (state == RELEASE) begin
        bank_ready[scan_bank] <= 1'b0;
      end
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      scan_bank <= 1'b0;
      read_addr <= 7'd0;
      drain_count <= 2'd0;
    end else begin
      read_addr <= state == FILL ? read_addr + 7'd1 : 7'd0;
      drain_count <= state == DRAIN ? drain_count + 2'd1 : 2'd0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= FILL;
          end
        end
        FILL: begin
          if (read_addr == 7'd127) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          // Three cycles: the last read's data, its tag register and the bitmap.
          if (drain_count == 2'd2) begin
            state <= EMIT;
          end
        end
        EMIT: begin
          if (send && entry_last) begin
            state <= RELEASE;
          end
        end
        RELEASE: begin
          state <= IDLE;
          scan_bank <= !scan_bank;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign flag_clear = state == RELEASE;
  assign flag_clear_bank = scan_bank;
  assign bank_release = state == RELEASE;
  assign bank_release_id = scan_bank;

  // TAG READ
  // A segment whose flags are clear is not read, and its tags count as empty
  // because the macro still holds an older tile there.
  logic [SLICES-1:0] read_flags;
  logic [7:0]        issue_mask;
  logic [7:0]        read_mask;
  logic [7:0]        tag_mask;

  assign read_flags = segment_flags[SLICES * {scan_bank, read_addr} +: SLICES];
  assign scan_read = state == FILL && |read_flags;
  assign scan_read_bank = scan_bank;
  assign scan_read_addr = read_addr;

  for (genvar j = 0; j < 8; j++) begin : g_issue
    assign issue_mask[j] = state == FILL && read_flags[j / LANES];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_mask <= 8'h00;
      tag_mask <= 8'h00;
    end else begin
      read_mask <= issue_mask;
      tag_mask <= read_mask;
    end
  end

  // BITMAP SET
  // Each index is split into a row (bits 9:5) and a column (bits 4:0) of a
  // 32 x 32 grid, so a bitmap bit is set by an AND-OR over the eight tags
  // instead of eight full 10-bit decoders.
  logic [31:0][7:0] row_hit;
  logic [31:0][7:0] column_hit;
  logic [1023:0]    bitmap_set;
  logic [1023:0]    bitmap;
  logic             bitmap_clk;

  for (genvar j = 0; j < 8; j++) begin : g_decode
    for (genvar n = 0; n < 32; n++) begin : g_line
      assign row_hit[n][j] = tag_mask[j] && scan_covered[j] && scan_index[j][9:5] == 5'(n);
      assign column_hit[n][j] = scan_index[j][4:0] == 5'(n);
    end
  end

  for (genvar n = 0; n < 32; n++) begin : g_row
    for (genvar c = 0; c < 32; c++) begin : g_column
      assign bitmap_set[32 * n + c] = |(row_hit[n] & column_hit[c]);
    end
  end

  hsr_clock_gate u_bitmap_gate (
    .clk     (clk),
    .enable  (start || state == FILL || state == DRAIN),
    .scan_en (scan_en),
    .gclk    (bitmap_clk)
  );

  always_ff @(posedge bitmap_clk) begin
    if (start) begin
      bitmap <= '0;
    end else begin
      bitmap <= bitmap | bitmap_set;
    end
  end

  // GROUP FETCH
  // The bitmap is read in 64-bit groups. The two lowest pending groups are
  // offered every cycle, so the window below can take in two groups a cycle
  // when each of them holds a single index. They are kept as registered
  // one-hot selects, and the third and fourth lowest are found a cycle ahead,
  // to keep the search through pending out of the path into the window.
  logic [15:0] group_nonempty;
  logic [15:0] first_nonempty;
  logic [15:0] pending;
  logic [15:0] remaining;
  logic [15:0] lowest_group;
  logic [15:0] second_group;
  logic [15:0] third_group;
  logic [15:0] fourth_group;
  logic [63:0] lowest_word;
  logic [63:0] second_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]  lowest_code;
  logic [5:0]  second_code;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        lowest_valid;
  logic        second_valid;
  logic        take_lowest;
  logic        take_second;

  for (genvar g = 0; g < 16; g++) begin : g_group
    assign group_nonempty[g] = |bitmap[64 * g +: 64];
  end

  for (genvar b = 0; b < 64; b++) begin : g_word_bit
    logic [15:0] group_column;

    for (genvar g = 0; g < 16; g++) begin : g_group
      assign group_column[g] = bitmap[64 * g + b];
    end

    assign lowest_word[b] = |(lowest_group & group_column);
    assign second_word[b] = |(second_group & group_column);
  end

  assign first_nonempty = lowest16(group_nonempty);
  assign remaining = pending & ~lowest_group & ~second_group;
  assign third_group = lowest16(remaining);
  assign fourth_group = lowest16(remaining & ~third_group);
  assign lowest_code = encode({48'd0, lowest_group});
  assign second_code = encode({48'd0, second_group});
  assign lowest_valid = |lowest_group;
  assign second_valid = |second_group;

  always_ff @(posedge clk) begin
    if (state == DRAIN) begin
      pending <= group_nonempty;
      lowest_group <= first_nonempty;
      second_group <= lowest16(group_nonempty & ~first_nonempty);
    end else if (state == EMIT) begin
      pending <= pending & ~({16{take_lowest}} & lowest_group) & ~({16{take_second}} & second_group);
      if (take_second) begin
        lowest_group <= third_group;
        second_group <= fourth_group;
      end else if (take_lowest) begin
        lowest_group <= second_group;
        second_group <= third_group;
      end
    end
  end

  // FIND FIRST TWO
  // The window holds the current group word and the next one. An entry takes
  // its two indices from the current word, or its last index and the next
  // word's first, so only a tile's last entry can carry one index.
  logic [63:0] work;
  logic [63:0] next_word;
  logic [3:0]  work_group;
  logic [3:0]  next_group;
  logic        work_valid;
  logic        next_valid;
  logic [63:0] work_below;
  logic [63:0] work_rest;
  logic [63:0] rest_below;
  logic [63:0] work_left;
  logic [63:0] next_below;
  logic [63:0] next_rest;
  logic [63:0] first;
  logic [63:0] second;
  logic [63:0] next_first;
  logic        work_two;
  logic        work_many;
  logic        work_single;
  logic        work_double;
  logic        next_two;
  logic        next_single;
  logic [2:0]  credits;
  logic        credit_in;
  logic        send_indices;
  logic        send_end;
  logic [1:0]  kept_count;
  logic [63:0] kept_word;
  logic [3:0]  kept_group;

  assign work_below = below(work);
  assign first = work & ~work_below;
  assign work_rest = work & work_below;
  assign rest_below = below(work_rest);
  assign second = work_rest & ~rest_below;
  assign work_left = work_rest & rest_below;

  // The choice of what the window keeps reads each word's class from a tree
  // of saturating counts, which settles sooner than the prefixes.
  assign {work_many, work_two} = count_class(work);
  assign next_two = count_class(next_word)[0];
  assign work_single = !work_two;
  assign work_double = work_two && !work_many;

  assign next_below = below(next_word);
  assign next_first = next_word & ~next_below;
  assign next_rest = next_word & next_below;
  assign next_single = !next_two;

  assign send_indices = state == EMIT && credits != 3'd0 && work_valid;
  assign send_end = state == EMIT && credits != 3'd0 && !work_valid && !lowest_valid;
  assign send = send_indices || send_end;
  assign entry_last = !lowest_valid && (send_end || (send_indices && kept_count == 2'd0));

  // WINDOW UPDATE
  // kept_word is what stays at the head of the window after this cycle's
  // entry. When two words stay, the second is always next_word.
  always_comb begin
    kept_word = work;
    kept_group = work_group;
    kept_count = 2'd0;
    if (!send_indices) begin
      kept_count = 2'(work_valid) + 2'(next_valid);
    end else if (!work_single && !work_double) begin
      kept_word = work_left;
      kept_count = 2'd1 + 2'(next_valid);
    end else if (work_double) begin
      kept_word = next_word;
      kept_group = next_group;
      kept_count = 2'(next_valid);
    end else if (next_valid && !next_single) begin
      kept_word = next_rest;
      kept_group = next_group;
      kept_count = 2'd1;
    end
  end

  assign take_lowest = kept_count != 2'd2;
  assign take_second = kept_count == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (state == DRAIN) begin
      work_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (state == EMIT) begin
      work_valid <= kept_count != 2'd0 || lowest_valid;
      next_valid <= kept_count == 2'd2 || (kept_count == 2'd1 && lowest_valid) || (kept_count == 2'd0 && second_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (state == EMIT) begin
      if (kept_count != 2'd0) begin
        work <= kept_word;
        work_group <= kept_group;
      end else begin
        work <= lowest_word;
        work_group <= lowest_code[3:0];
      end
      if (kept_count == 2'd1) begin
        next_word <= lowest_word;
        next_group <= lowest_code[3:0];
      end else if (kept_count == 2'd0) begin
        next_word <= second_word;
        next_group <= second_code[3:0];
      end
    end
  end

  // VISIBLE LIST PORT
  vis_entry_t entry;

  always_comb begin
    entry.last = entry_last;
    entry.count = send_indices ? (work_single && !next_valid ? 2'd1 : 2'd2) : 2'd0;
    entry.index0 = {work_group, encode(first)};
    entry.index1 = work_single ? {next_group, encode(next_first)} : {work_group, encode(second)};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vis_valid <= 1'b0;
      credit_in <= 1'b0;
      credits <= 3'd4;
    end else begin
      vis_valid <= send;
      credit_in <= vis_credit;
      credits <= credits - 3'(send) + 3'(credit_in);
    end
  end

  always_ff @(posedge clk) begin
    vis_data <= entry;
  end

endmodule
