`timescale 1ns/1ps

module hsr_tb;
  import hsr_model::*;
  import hsr_tb_pkg::*;

  // TEST ACCESS CODES
  localparam bit [3:0]  IR_IDCODE    = 4'h1;
  localparam bit [3:0]  IR_IJTAG     = 4'h2;
  localparam bit [3:0]  IR_STATUS    = 4'h3;
  localparam bit [3:0]  IR_BYPASS    = 4'hF;
  localparam bit [3:0]  IR_CAPTURE   = 4'b0001;
  localparam bit [31:0] IDCODE_VALUE = 32'h1A5E_0A6F;

  localparam int PIPES      = 8;
  localparam int TDR_BITS   = 14;
  localparam int TDR_START  = 0;
  localparam int TDR_BUSY   = 1;
  localparam int TDR_DONE   = 2;
  localparam int TDR_FAIL   = 3;
  localparam int TDR_MACRO  = 4;                 // 3 bits
  localparam int TDR_ADDR   = 7;                 // 7 bits
  localparam int DR_MAX     = 512;
  localparam int BIST_RUN   = 1795;              // clk cycles from start to done

  localparam int STICKY_COUNT   = 0;
  localparam int STICKY_UNKNOWN = 1;
  localparam int STICKY_LIVE    = 2;
  localparam int STICKY_BASE    = 3;
  localparam int STICKY_AXI     = 4;

  // CLOCKS, RESETS AND PORTS
  real    period_ns = 1.0;
  string  test_name = "smoke";
  longint cycle = 0;

  logic         clk = 1'b1;
  logic         rst_n = 1'b0;
  logic         tck = 1'b0;
  logic         trst_n = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  logic         prim_valid = 1'b0;
  logic         prim_ready;
  logic [319:0] prim_data = '0;

  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arlock;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic [3:0]   axi_arqos;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;

  logic         disp_valid;
  logic         disp_ready = 1'b1;
  logic [255:0] disp_data;
  logic         disp_last;
  logic         disp_end;
  logic         disp_empty;
  logic [15:0]  disp_tile;
  logic [9:0]   disp_index;
  logic         disp_error;

  // BENCH KNOBS
  logic         checks_on = 1'b0;
  int           prim_percent = 100;
  int           disp_percent = 100;
  int           arready_percent = 100;
  int           rvalid_percent = 100;
  int           memory_latency = 12;
  logic [39:0]  error_low = '0;
  logic [39:0]  error_high = '0;
  int           outstanding;
  int           outstanding_peak;

  hsr dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .prim_valid  (prim_valid),
    .prim_ready  (prim_ready),
    .prim_data   (prim_data),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arlock  (axi_arlock),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_arqos   (axi_arqos),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .disp_valid  (disp_valid),
    .disp_ready  (disp_ready),
    .disp_data   (disp_data),
    .disp_last   (disp_last),
    .disp_end    (disp_end),
    .disp_empty  (disp_empty),
    .disp_tile   (disp_tile),
    .disp_index  (disp_index),
    .disp_error  (disp_error),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .trst_n      (trst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  hsr_axi_memory memory (
    .clk              (clk),
    .rst_n            (rst_n),
    .period_ns        (period_ns),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arlock       (axi_arlock),
    .axi_arcache      (axi_arcache),
    .axi_arprot       (axi_arprot),
    .axi_arqos        (axi_arqos),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .checks_on        (checks_on),
    .arready_percent  (arready_percent),
    .rvalid_percent   (rvalid_percent),
    .latency          (memory_latency),
    .error_low        (error_low),
    .error_high       (error_high),
    .outstanding      (outstanding),
    .outstanding_peak (outstanding_peak)
  );

  // SINGLE PIPE
  // The merge returns a pipe's visible-list credits through registers, so a pipe of the unit can pause
  // for credits. This extra pipe gets each credit back in the cycle its entry shows, and its lists
  // must then go out at two indices a clock.
  localparam int CMD_BITS = 282;
  localparam int VIS_BITS = 23;

  logic                single_cmd_valid = 1'b0;
  logic [CMD_BITS-1:0] single_cmd_data = '0;
  logic                single_cmd_credit;
  logic                single_vis_valid;
  logic [VIS_BITS-1:0] single_vis_data;
  logic                single_vis_credit = 1'b0;
  logic [3:0]          single_scan_out;
  logic                single_ijtag_so;

  hsr_pipe single_pipe (
    .clk           (clk),
    .rst_n         (rst_n),
    .cmd_valid     (single_cmd_valid),
    .cmd_data      (single_cmd_data),
    .cmd_credit    (single_cmd_credit),
    .vis_valid     (single_vis_valid),
    .vis_data      (single_vis_data),
    .vis_credit    (single_vis_credit),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (4'b0000),
    .scan_out      (single_scan_out),
    .tck           (tck),
    .ijtag_reset_n (trst_n),
    .ijtag_sel     (1'b0),
    .ijtag_ce      (1'b0),
    .ijtag_se      (1'b0),
    .ijtag_ue      (1'b0),
    .ijtag_si      (1'b0),
    .ijtag_so      (single_ijtag_so)
  );

  // Clock edges fall on whole multiples of the period, so figures print in whole ns.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // TCK runs at 20 ns with an offset that never lines up with clk.
  initial begin
    #(7.3);
    forever begin
      #(10.0);
      tck = ~tck;
    end
  end

  // SCOREBOARD
  class tile_pass;
    int        tile;
    int        serial;
    config_t   settings;
    int        first_record;
    tile_model picture;
    int        prims = 0;
    int        visible [$];
    int        ar_next = 0;
    int        beat_next = 0;
    int        beats_total = 0;

    function new(int tile_id, int serial_number, config_t cfg, int record_number);
      tile = tile_id;
      serial = serial_number;
      settings = cfg;
      first_record = record_number;
      picture = new(cfg.clear_depth);
    endfunction

    function int beats_per_record();
      return record_beats(settings.stride_code);
    endfunction

    function bit finished();
      return ar_next == visible.size() && beat_next == beats_total;
    endfunction
  endclass

  typedef struct {
    packet_t data;
    int      mark;
  } stream_entry_t;

  stream_entry_t stream [$];
  int            stream_mark = 0;
  config_t       model_config;
  config_t       stim_config;
  tile_pass      live [int];
  tile_pass      draining [$];
  tile_pass      held_behind = null;             // earlier pass of a reused tile id, while the stream waits
  int            held_packets;
  localparam int HELD_PACKETS_MAX = 2;
  int            pass_serial = 0;
  int            record_serial = 0;
  bit [7:0]      sticky_expected = '0;
  bit            junk_fill = 0;
  bit            reuse_ids = 0;                  // random tiles may take the id of a tile still draining
  random_source  stimulus_random;
  random_source  stall_random;

  // Statistics
  int prims_accepted = 0;
  int prims_drawn = 0;
  int tiles_ended = 0;
  int visible_total = 0;
  int beats_checked = 0;
  int ars_checked = 0;
  int empty_beats = 0;
  longint mark_cycle [int];
  real    mark_time [int];

  bit       rready_low_seen = 0;
  tile_pass record_open = null;                  // pass whose record is partly dispatched

  // Port state between samples
  bit           prim_fire = 0;
  int           prim_mark = 0;
  bit           disp_hold = 0;
  bit           ar_hold = 0;
  logic [299:0] disp_held;
  logic [63:0]  ar_held;

  // Reset bookkeeping
  longint release_cycle = 0;
  int     first_ready_edge = -1;
  bit     first_ready_armed = 0;
  int     first_rready_edge = -1;
  bit     first_rready_armed = 0;

  // STREAM DRIVER AND PORT MONITOR
  always begin
    @(negedge clk);
    cycle++;
    drive_ports();
    #(period_ns * 0.25);
    sample_ports();
  end

  task automatic drive_ports();
    stream_entry_t entry;
    if (prim_fire) begin
      prim_valid = 0;
      prim_fire = 0;
    end
    if (!prim_valid && stream.size() > 0 && stall_random.chance(prim_percent)) begin
      entry = stream.pop_front();
      prim_valid = 1;
      prim_data = entry.data;
      if (junk_fill)
        prim_data = entry.data | (stimulus_random.wide() & unused_bits(packet_kind(entry.data)));
      prim_mark = entry.mark;
    end
    disp_ready = stall_random.chance(disp_percent);
  endtask

  // Bits that no field of the packet kind names
  function automatic packet_t unused_bits(int kind);
    /* verilator no_inline_task */
    packet_t mask;
    mask = '1;
    case (kind)
      KIND_CONFIG:     mask[78:0] = '0;
      KIND_TILE_BEGIN: mask[41:0] = '0;
      KIND_PRIM:       mask[284:0] = '0;
      default:         mask[17:0] = '0;
    endcase
    return mask;
  endfunction

  function automatic logic [299:0] disp_payload();
    return {disp_data, disp_last, disp_end, disp_empty, disp_tile, disp_index, disp_error};
  endfunction

  function automatic logic [63:0] ar_payload();
    return {axi_araddr, axi_arlen, axi_arid, axi_arsize, axi_arburst, axi_arlock, axi_arcache};
  endfunction

  task automatic sample_ports();
    if (!rst_n) begin
      if (checks_on && (prim_ready !== 1'b0 || axi_arvalid !== 1'b0 || axi_rready !== 1'b0
                        || disp_valid !== 1'b0))
        report_error($sformatf("during reset: prim_ready %b axi_arvalid %b axi_rready %b disp_valid %b",
                               prim_ready, axi_arvalid, axi_rready, disp_valid));
      disp_hold = 0;
      ar_hold = 0;
      prim_fire = 0;
      return;
    end

    if (first_ready_armed && prim_ready === 1'b1) begin
      first_ready_edge = int'(cycle - release_cycle) + 1;
      first_ready_armed = 0;
    end
    if (first_rready_armed && axi_rready === 1'b1) begin
      first_rready_edge = int'(cycle - release_cycle) + 1;
      first_rready_armed = 0;
    end

    if (!checks_on)
      return;

    // Stall rules
    if (disp_hold && (disp_valid !== 1'b1 || disp_payload() !== disp_held))
      report_error($sformatf("dispatch beat changed or withdrawn while stalled (valid %b tile %h index %0d)",
                             disp_valid, disp_tile, disp_index));
    disp_hold = disp_valid && !disp_ready;
    disp_held = disp_payload();
    if (ar_hold && (axi_arvalid !== 1'b1 || ar_payload() !== ar_held))
      report_error($sformatf("AR changed or withdrawn while stalled (valid %b address %h)", axi_arvalid,
                             axi_araddr));
    ar_hold = axi_arvalid && !axi_arready;
    ar_held = ar_payload();

    if (axi_rready !== 1'b1)
      rready_low_seen = 1;
    if (axi_arvalid === 1'b1 && axi_arready)
      check_read_address();
    if (axi_rvalid && axi_rready === 1'b1 && axi_rresp != 2'b00)
      sticky_expected[STICKY_AXI] = 1;
    if (disp_valid === 1'b1 && disp_ready)
      check_dispatch();
    if (prim_valid && prim_ready === 1'b1) begin
      prim_fire = 1;
      if (prim_mark != 0) begin
        mark_cycle[prim_mark] = cycle;
        mark_time[prim_mark] = $realtime + period_ns * 0.25;
      end
      accept_packet(prim_data);
    end
  endtask

  // INPUT MODEL
  function automatic void accept_packet(packet_t data);
    config_t  cfg;
    prim_t    p;
    int       tile;
    int       first_record;
    tile_pass pass;
    prims_accepted += packet_kind(data) == KIND_PRIM;
    tile = packet_tile(data);
    // A TILE_BEGIN that reuses the id of a tile still being fetched waits inside the unit, and the
    // stream stops behind it once the input and issue registers are full.
    if (held_behind != null) begin
      if (still_fetching(held_behind)) begin
        held_packets++;
        if (held_packets > HELD_PACKETS_MAX)
          report_error($sformatf("packet %0d accepted behind a TILE_BEGIN for tile %h, whose earlier pass has issued %0d of %0d reads and dispatched %0d of %0d beats",
                                 held_packets, held_behind.tile, held_behind.ar_next, held_behind.visible.size(),
                                 held_behind.beat_next, held_behind.beats_total));
      end else begin
        held_behind = null;
      end
    end
    case (packet_kind(data))
      KIND_CONFIG: begin
        cfg = decode_config(data);
        if (cfg.param_base[7:0] != 0)
          sticky_expected[STICKY_BASE] = 1;
        else
          model_config = cfg;
      end
      KIND_TILE_BEGIN: begin
        if (live.exists(tile)) begin
          sticky_expected[STICKY_LIVE] = 1;
        end else begin
          foreach (draining[i])
            if (draining[i].tile == tile && still_fetching(draining[i])) begin
              held_behind = draining[i];
              held_packets = 0;
            end
          pass_serial++;
          // A function call inside the arguments of new is lost by the simulator, so it goes first.
          first_record = packet_first_record(data);
          pass = new(tile, pass_serial, model_config, first_record);
          live[tile] = pass;
        end
      end
      KIND_PRIM: begin
        if (!live.exists(tile)) begin
          sticky_expected[STICKY_UNKNOWN] = 1;
        end else if (live[tile].prims == MAX_PRIMS) begin
          sticky_expected[STICKY_COUNT] = 1;
        end else begin
          p = decode_prim(data);
          void'(live[tile].picture.draw(p, live[tile].prims, model_config.cmp_func));
          live[tile].prims++;
          prims_drawn++;
        end
      end
      default: begin
        if (!live.exists(tile)) begin
          sticky_expected[STICKY_UNKNOWN] = 1;
        end else begin
          pass = live[tile];
          live.delete(tile);
          pass.picture.visible(pass.visible);
          pass.beats_total = pass.visible.size() == 0 ? 1 : pass.visible.size() * pass.beats_per_record();
          visible_total += pass.visible.size();
          tiles_ended++;
          draining.push_back(pass);
        end
      end
    endcase
  endfunction

  function automatic bit still_fetching(tile_pass pass);
    return pass.ar_next < pass.visible.size() || pass.beat_next + 2 < pass.beats_total;
  endfunction

  // READ ADDRESS CHECK
  function automatic void check_read_address();
    bit [39:0] expected;
    tile_pass  pass;
    ars_checked++;
    foreach (draining[i]) begin
      pass = draining[i];
      if (pass.ar_next < pass.visible.size()) begin
        expected = record_address(pass.settings.param_base, pass.first_record, pass.visible[pass.ar_next],
                                  pass.settings.stride_code);
        if (expected == axi_araddr) begin
          if (int'(axi_arlen) != pass.beats_per_record() - 1)
            report_error($sformatf("AR %h for tile %h index %0d: arlen %0d, expected %0d", axi_araddr,
                                   pass.tile, pass.visible[pass.ar_next], axi_arlen,
                                   pass.beats_per_record() - 1));
          pass.ar_next++;
          retire(i);
          return;
        end
      end
    end
    report_error($sformatf("AR %h length %0d matches no expected record", axi_araddr, int'(axi_arlen) + 1));
    foreach (draining[i])
      if (draining[i].ar_next < draining[i].visible.size())
        $display("  tile %h expects %h next (index %0d)", draining[i].tile,
                 record_address(draining[i].settings.param_base, draining[i].first_record,
                                draining[i].visible[draining[i].ar_next], draining[i].settings.stride_code),
                 draining[i].visible[draining[i].ar_next]);
  endfunction

  // DISPATCH CHECK
  function automatic void check_dispatch();
    tile_pass    pass;
    int          beats;
    int          record;
    int          beat;
    int          index;
    bit [39:0]   address;
    logic [255:0] data;
    logic         last;
    logic         tile_end;
    logic         empty;
    logic         beat_error;
    beats_checked++;
    foreach (draining[i]) begin
      pass = draining[i];
      if (pass.tile != int'(disp_tile) || pass.beat_next == pass.beats_total)
        continue;
      if (pass.visible.size() == 0) begin
        index = 0;
        data = '0;
        last = 1;
        tile_end = 1;
        empty = 1;
        beat_error = 0;
        empty_beats++;
      end else begin
        beats = pass.beats_per_record();
        record = pass.beat_next / beats;
        beat = pass.beat_next % beats;
        index = pass.visible[record];
        address = record_address(pass.settings.param_base, pass.first_record, index,
                                 pass.settings.stride_code) + 40'(32 * beat);
        data = beat_data(address);
        last = beat == beats - 1;
        tile_end = last && record == pass.visible.size() - 1;
        empty = 0;
        beat_error = address >= error_low && address < error_high;
        if (record >= pass.ar_next)
          report_error($sformatf("tile %h index %0d dispatched before its read was issued", pass.tile, index));
      end
      if (disp_data !== data || int'(disp_index) != index || disp_last !== last || disp_end !== tile_end
          || disp_empty !== empty || disp_error !== beat_error)
        report_error($sformatf("dispatch tile %h beat %0d of %0d: seen index %0d last %b end %b empty %b error %b data %h, expected index %0d last %b end %b empty %b error %b data %h",
                               pass.tile, pass.beat_next, pass.beats_total, disp_index, disp_last, disp_end,
                               disp_empty, disp_error, disp_data[63:0], index, last, tile_end, empty,
                               beat_error, data[63:0]));
      if (record_open != null && record_open != pass)
        report_error($sformatf("tile %h beat dispatched inside a record of tile %h", pass.tile, record_open.tile));
      record_open = last ? null : pass;
      pass.beat_next++;
      retire(i);
      return;
    end
    report_error($sformatf("unexpected dispatch beat: tile %h index %0d last %b end %b empty %b", disp_tile,
                           disp_index, disp_last, disp_end, disp_empty));
  endfunction

  function automatic void retire(int position);
    if (draining[position].finished())
      draining.delete(position);
  endfunction

  // SINGLE PIPE DRIVER AND LIST CHECK
  class pair_tile;
    string  name;
    int     visible [$];
    int     entries_seen = 0;
    longint first_cycle = 0;
    longint last_cycle = 0;
    bit     mismatch_reported = 0;

    function new(string tile_name);
      name = tile_name;
    endfunction

    function int entries_expected();
      return visible.size() == 0 ? 1 : (visible.size() + 1) / 2;
    endfunction
  endclass

  logic [CMD_BITS-1:0] single_commands [$];
  pair_tile            single_tiles [$];
  int                  single_cmd_credits = 4;
  longint              single_cycle = 0;
  int                  single_entries_checked = 0;

  // Command credits and entry check
  always begin
    @(negedge clk);
    single_cycle++;
    single_cmd_valid = 0;
    single_vis_credit = 0;
    if (!rst_n) begin
      single_cmd_credits = 4;
    end else begin
      if (single_cmd_credit === 1'b1)
        single_cmd_credits++;
      if (single_vis_valid === 1'b1) begin
        single_vis_credit = 1;
        check_single_entry();
      end
      if (single_commands.size() > 0 && single_cmd_credits > 0) begin
        single_cmd_valid = 1;
        single_cmd_data = single_commands.pop_front();
        single_cmd_credits--;
      end
    end
  end

  function automatic void check_single_entry();
    pair_tile tile;
    int       entry;
    int       index0;
    int       index1;
    int       count;
    bit       last;
    int       expected_index0;
    int       expected_index1;
    int       expected_count;
    bit       expected_last;
    longint   span;
    index0 = int'(single_vis_data[9:0]);
    index1 = int'(single_vis_data[19:10]);
    count = int'(single_vis_data[21:20]);
    last = single_vis_data[22];
    single_entries_checked++;
    if (single_tiles.size() == 0) begin
      report_error($sformatf("single pipe: entry with no tile expected (index0 %0d index1 %0d count %0d last %b)",
                             index0, index1, count, last));
      return;
    end
    tile = single_tiles[0];
    entry = tile.entries_seen;
    tile.entries_seen++;
    if (entry == 0)
      tile.first_cycle = single_cycle;
    tile.last_cycle = single_cycle;

    // Entry against the model's list
    if (entry < tile.entries_expected()) begin
      expected_count = tile.visible.size() - 2 * entry > 2 ? 2 : tile.visible.size() - 2 * entry;
      expected_index0 = expected_count > 0 ? tile.visible[2 * entry] : 0;
      expected_index1 = expected_count > 1 ? tile.visible[2 * entry + 1] : 0;
      expected_last = entry == tile.entries_expected() - 1;
      if (!tile.mismatch_reported && (count != expected_count || last != expected_last
                                      || (count > 0 && index0 != expected_index0)
                                      || (count > 1 && index1 != expected_index1))) begin
        report_error($sformatf("scan pairs %s: entry %0d is index0 %0d index1 %0d count %0d last %b, expected index0 %0d index1 %0d count %0d last %b",
                               tile.name, entry, index0, index1, count, last, expected_index0, expected_index1,
                               expected_count, expected_last));
        tile.mismatch_reported = 1;
      end
    end else if (!tile.mismatch_reported) begin
      report_error($sformatf("scan pairs %s: entry %0d (index0 %0d count %0d last %b) beyond the %0d expected",
                             tile.name, entry, index0, count, last, tile.entries_expected()));
      tile.mismatch_reported = 1;
    end

    // Tile end
    if (last) begin
      void'(single_tiles.pop_front());
      span = tile.last_cycle - tile.first_cycle + 1;
      if (tile.entries_seen != tile.entries_expected() || span != tile.entries_expected())
        report_error($sformatf("scan pairs %s: sent %0d entries in %0d cycles, expected %0d in %0d", tile.name,
                               tile.entries_seen, span, tile.entries_expected(), tile.entries_expected()));
      else if (!tile.mismatch_reported)
        $display("scan pairs %s: %0d in %0d cycles", tile.name, tile.entries_seen, span);
    end
  endfunction

  function automatic logic [CMD_BITS-1:0] prim_command(prim_t p, int index, int cmp_func);
    /* verilator no_inline_task */
    packet_t packet;
    packet = pack_prim('0, 0, p);
    return {packet[284:18], 3'(cmp_func), 10'(index), 2'(KIND_PRIM)};
  endfunction

  function automatic string index_list(int indices [$]);
    /* verilator no_inline_task */
    string text;
    text = "";
    foreach (indices[i])
      text = {text, i == 0 ? "" : ", ", $sformatf("%0d", indices[i])};
    return {"{", text, "}"};
  endfunction

  // PRIM i of the tile covers pixel i alone (x = i mod 32, y = i / 32) if i is listed, else it has an
  // empty box. Depth 5 under LESS beats the clear depth of 1000.
  task automatic single_tile(string name, int visible [$], int prims);
    pair_tile            tile;
    tile_model           picture;
    bit                  listed [MAX_PRIMS];
    prim_t               p;
    logic [CMD_BITS-1:0] command;
    tile = new(name);
    picture = new(32'd1000);
    foreach (listed[i])
      listed[i] = 0;
    foreach (visible[i])
      listed[visible[i]] = 1;

    command = '0;
    command[33:2] = 32'd1000;
    command[1:0] = 2'(KIND_TILE_BEGIN);
    single_commands.push_back(command);
    for (int i = 0; i < prims; i++) begin
      if (listed[i])
        p = prim_pixel(i % 32, i / 32, 64'd5, 1);
      else
        p = prim_box(1, 0, 0, 3, 64'd5, 0, 0, 1);
      void'(picture.draw(p, i, CMP_LESS));
      single_commands.push_back(prim_command(p, i, CMP_LESS));
    end
    command = '0;
    command[1:0] = 2'(KIND_TILE_END);
    single_commands.push_back(command);

    picture.visible(tile.visible);
    if (tile.visible.size() != visible.size())
      report_error($sformatf("scan pairs %s stimulus: the model sees %0d visible indices, %0d were meant", name,
                             tile.visible.size(), visible.size()));
    single_tiles.push_back(tile);
  endtask

  task automatic wait_single_drained(string where, int limit = 20000);
    int waited;
    waited = 0;
    while (single_commands.size() > 0 || single_tiles.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("%s: single pipe not drained after %0d cycles: %0d commands queued, %0d tiles expected",
                               where, limit, single_commands.size(), single_tiles.size()));
        return;
      end
    end
  endtask

  // STIMULUS
  task automatic push(packet_t data);
    stream_entry_t entry;
    entry.data = data;
    entry.mark = stream_mark;
    stream_mark = 0;
    stream.push_back(entry);
  endtask

  task automatic send_config();
    push(pack_config('0, stim_config));
  endtask

  task automatic send_compare(int cmp_func);
    stim_config.cmp_func = cmp_func;
    send_config();
  endtask

  task automatic send_begin(int tile, int first_record);
    push(pack_tile_begin('0, tile, first_record));
  endtask

  task automatic send_prim(int tile, prim_t p);
    push(pack_prim('0, tile, p));
  endtask

  task automatic send_end(int tile);
    push(pack_tile_end('0, tile));
  endtask

  function automatic prim_t prim_box(int row_min, int row_max, int col_min, int col_max, longint zc, int za,
                                     int zb, int pass_type);
    /* verilator no_inline_task */
    prim_t p;
    for (int e = 0; e < 3; e++) begin
      p.a[e] = 0;
      p.b[e] = 0;
      p.c[e] = 0;
    end
    p.zc = zc;
    p.za = za;
    p.zb = zb;
    p.row_min = row_min;
    p.row_max = row_max;
    p.col_min = col_min;
    p.col_max = col_max;
    p.pass_type = pass_type;
    return p;
  endfunction

  // Full tile with three real edges that keep every pixel inside.
  function automatic prim_t prim_full(longint zc, int za, int zb, int pass_type);
    /* verilator no_inline_task */
    prim_t p;
    p = prim_box(0, 31, 0, 3, zc, za, zb, pass_type);
    p.a[0] = 1;
    p.a[1] = 0;
    p.b[1] = 1;
    p.a[2] = -1;
    p.b[2] = -1;
    p.c[2] = 62;
    return p;
  endfunction

  function automatic prim_t prim_segment(int segment, longint zc, int za, int pass_type);
    /* verilator no_inline_task */
    return prim_box(segment / 4, segment / 4, segment % 4, segment % 4, zc, za, 0, pass_type);
  endfunction

  function automatic prim_t prim_pixel(int x, int y, longint zc, int pass_type);
    /* verilator no_inline_task */
    prim_t p;
    p = prim_box(y, y, x / 8, x / 8, zc, 0, 0, pass_type);
    p.a[0] = 1;
    p.c[0] = -x;
    p.a[1] = -1;
    p.c[1] = x;
    return p;
  endfunction

  function automatic int clamp(longint value, int width);
    /* verilator no_inline_task */
    longint low;
    longint high;
    low = -(longint'(1) << (width - 1));
    high = (longint'(1) << (width - 1)) - 1;
    if (value < low)
      return int'(low);
    if (value > high)
      return int'(high);
    return int'(value);
  endfunction

  function automatic prim_t prim_random(random_source r, int max_span);
    prim_t  p;
    int     x0;
    int     y0;
    int     span;
    span = r.range(0, max_span);
    p.row_min = r.range(0, 31);
    p.row_max = p.row_min + r.range(0, span);
    if (p.row_max > 31)
      p.row_max = 31;
    p.col_min = r.range(0, 3);
    p.col_max = r.range(p.col_min, 3);
    if (r.chance(4))
      p.row_min = p.row_max + 1 > 31 ? 31 : p.row_max + 1;
    if (r.chance(3))
      p.col_min = 3;
    for (int e = 0; e < 3; e++) begin
      if (r.chance(50)) begin
        p.a[e] = 0;
        p.b[e] = 0;
        p.c[e] = r.range(0, 3);
      end else begin
        if (r.chance(10)) begin
          p.a[e] = r.range(-32768, 32767);
          p.b[e] = r.range(-32768, 32767);
        end else begin
          p.a[e] = r.range(-64, 64);
          p.b[e] = r.range(-64, 64);
        end
        x0 = r.range(-4, 35);
        y0 = r.range(-4, 35);
        p.c[e] = clamp(-(longint'(p.a[e]) * x0 + longint'(p.b[e]) * y0) + r.range(-3, 3), 24);
      end
    end
    case (r.range(0, 3))
      0: p.zc = 64'h0000_1000;
      1: p.zc = 64'h4000_0000;
      2: p.zc = 64'h8000_0000;
      default: p.zc = 64'hFFFF_F000;
    endcase
    p.zc += r.chance(50) ? r.range(-64, 64) : r.range(-262144, 262144);
    if (r.chance(20))
      p.zc = r.next();
    if (p.zc < 0)
      p.zc = 0;
    case (r.range(0, 4))
      0: begin
        p.za = 0;
        p.zb = 0;
      end
      1: begin
        p.za = r.range(-2, 2);
        p.zb = r.range(-2, 2);
      end
      2: begin
        p.za = r.range(-4096, 4096);
        p.zb = r.range(-4096, 4096);
      end
      default: begin
        p.za = r.range(-8388608, 8388607);
        p.zb = r.range(-8388608, 8388607);
      end
    endcase
    p.pass_type = r.chance(25) ? 0 : r.range(1, 31);
    return p;
  endfunction

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_drained(string where, int limit = 50000);
    int waited;
    waited = 0;
    while (stream.size() > 0 || prim_valid || draining.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("%s: not drained after %0d cycles: %0d packets queued, %0d tiles draining",
                               where, limit, stream.size(), draining.size()));
        foreach (draining[i])
          $display("  tile %h pass %0d: %0d of %0d reads, %0d of %0d beats", draining[i].tile,
                   draining[i].serial, draining[i].ar_next, draining[i].visible.size(), draining[i].beat_next,
                   draining[i].beats_total);
        finish_run();
      end
    end
    wait_cycles(60);
  endtask

  // RESET
  task automatic apply_reset(int cycles_low);
    @(negedge clk);
    #(period_ns * 0.1);
    rst_n = 0;
    stream.delete();
    prim_valid = 0;
    #(period_ns * 0.05);
    if (prim_ready !== 1'b0 || axi_arvalid !== 1'b0 || axi_rready !== 1'b0 || disp_valid !== 1'b0)
      report_error($sformatf("rst_n fell: prim_ready %b axi_arvalid %b axi_rready %b disp_valid %b",
                             prim_ready, axi_arvalid, axi_rready, disp_valid));
    live.delete();
    draining.delete();
    held_behind = null;
    record_open = null;
    model_config = reset_config();
    sticky_expected = '0;
    wait_cycles(cycles_low);
  endtask

  task automatic release_reset();
    @(negedge clk);
    #(period_ns * 0.1);
    rst_n = 1;
    release_cycle = cycle;
    first_ready_edge = -1;
    first_ready_armed = 1;
    first_rready_edge = -1;
    first_rready_armed = 1;
  endtask

  // TAP DRIVER
  localparam int TAP_RESET      = 0;
  localparam int TAP_IDLE       = 1;
  localparam int TAP_SELECT_DR  = 2;
  localparam int TAP_CAPTURE_DR = 3;
  localparam int TAP_SHIFT_DR   = 4;
  localparam int TAP_EXIT1_DR   = 5;
  localparam int TAP_PAUSE_DR   = 6;
  localparam int TAP_EXIT2_DR   = 7;
  localparam int TAP_UPDATE_DR  = 8;
  localparam int TAP_SELECT_IR  = 9;
  localparam int TAP_CAPTURE_IR = 10;
  localparam int TAP_SHIFT_IR   = 11;
  localparam int TAP_EXIT1_IR   = 12;
  localparam int TAP_PAUSE_IR   = 13;
  localparam int TAP_EXIT2_IR   = 14;
  localparam int TAP_UPDATE_IR  = 15;

  bit [3:0]        ir_current = IR_IDCODE;
  bit [7:0]        sib_open = '0;
  bit              start_written = 0;                 // every TDR start bit, as last updated
  int              tap_state = TAP_RESET;
  bit              scan_request = 0;
  bit              scan_is_ir = 0;
  int              scan_length = 0;
  bit [DR_MAX-1:0] scan_vector_in = '0;
  bit [DR_MAX-1:0] scan_vector_out = '0;

  function automatic int tap_next(int state, bit mode);
    /* verilator no_inline_task */
    case (state)
      TAP_RESET:      return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // tdo must read 0 in every state but the two shift states.
  task automatic tap_step(input bit mode, input bit data, output bit captured);
    @(negedge tck);
    #(1.0);
    tms = mode;
    tdi = data;
    @(posedge tck);
    captured = tdo;
    if (tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0)
      report_error($sformatf("tdo %b outside the shift states (state %0d)", tdo, tap_state));
    tap_state = tap_next(tap_state, mode);
  endtask

  task automatic tap_steps(int count, bit mode);
    bit ignored;
    repeat (count)
      tap_step(mode, 0, ignored);
  endtask

  // Every scan runs in this one process, so the shift loop is built once.
  initial begin
    bit bit_out;
    forever begin
      wait (scan_request);
      scan_vector_out = '0;
      tap_steps(1, 1);
      if (scan_is_ir)
        tap_steps(1, 1);
      tap_steps(2, 0);
      for (int i = 0; i < scan_length; i++) begin
        tap_step(i == scan_length - 1, scan_vector_in[i], bit_out);
        scan_vector_out[i] = bit_out;
      end
      tap_steps(1, 1);
      tap_steps(1, 0);
      scan_request = 0;
    end
  end

  task automatic tap_reset_by_trst();
    @(negedge tck);
    tms = 1;
    trst_n = 0;
    #(33.0);
    tap_state = TAP_RESET;
    trst_n = 1;
    tap_steps(1, 0);
    ir_current = IR_IDCODE;
    sib_open = '0;
    start_written = 0;
  endtask

  task automatic tap_reset_by_tms();
    tap_steps(5, 1);
    tap_steps(1, 0);
    ir_current = IR_IDCODE;
    sib_open = '0;
    start_written = 0;
  endtask

  // Scans shift scan_vector_in and leave what came out in scan_vector_out.
  task automatic run_scan(bit is_ir, int length);
    scan_is_ir = is_ir;
    scan_length = length;
    scan_request = 1;
    wait (!scan_request);
  endtask

  task automatic shift_ir(input bit [3:0] code, output bit [3:0] captured);
    scan_vector_in = '0;
    scan_vector_in[3:0] = code;
    run_scan(1, 4);
    captured = scan_vector_out[3:0];
    ir_current = code;
  endtask

  task automatic shift_dr(int length);
    run_scan(0, length);
  endtask

  task automatic load_ir(bit [3:0] code);
    bit [3:0] captured;
    shift_ir(code, captured);
    if (captured != IR_CAPTURE)
      report_error($sformatf("IR capture %b, expected %b", captured, IR_CAPTURE));
  endtask

  task automatic check_idcode(string where);
    scan_vector_in = '0;
    shift_dr(32);
    if (scan_vector_out[31:0] != IDCODE_VALUE)
      report_error($sformatf("%s: IDCODE %h, expected %h", where, scan_vector_out[31:0], IDCODE_VALUE));
  endtask

  task automatic check_bypass(bit [3:0] code);
    load_ir(code);
    scan_vector_in = '0;
    scan_vector_in[23:0] = 24'hB5_3C_E1;
    shift_dr(25);
    if (scan_vector_out[24:0] != {24'hB5_3C_E1, 1'b0})
      report_error($sformatf("BYPASS with IR %h: shifted out %h, expected %h", code, scan_vector_out[24:0],
                             {24'hB5_3C_E1, 1'b0}));
  endtask

  // Eight bits through the IR: the capture value, then the first four bits in, one scan late.
  task automatic check_ir_flush(bit [3:0] pattern, bit [3:0] next_code);
    scan_vector_in = '0;
    scan_vector_in[7:0] = {next_code, pattern};
    run_scan(1, 8);
    if (scan_vector_out[7:0] != {pattern, IR_CAPTURE})
      report_error($sformatf("IR flush: %b, expected %b", scan_vector_out[7:0], {pattern, IR_CAPTURE}));
    ir_current = next_code;
  endtask

  task automatic check_status(string where);
    wait_cycles(40);
    if (ir_current != IR_STATUS)
      load_ir(IR_STATUS);
    scan_vector_in = '0;
    shift_dr(8);
    if (scan_vector_out[7:0] != sticky_expected)
      report_error($sformatf("%s: STATUS %b, expected %b", where, scan_vector_out[7:0], sticky_expected));
  endtask

  // IJTAG NETWORK
  typedef bit [TDR_BITS-1:0] tdr_word_t;

  function automatic int chain_length(bit [7:0] open);
    /* verilator no_inline_task */
    int length;
    length = 0;
    for (int p = 0; p < PIPES; p++)
      length += open[p] ? TDR_BITS + 1 : 1;
    return length;
  endfunction

  // Scan position 0 is the cell next to TDO: pipe 7's SIB bit, then its TDR from bit 0.
  function automatic bit [DR_MAX-1:0] network_vector(bit [7:0] open, bit [7:0] sib_next,
                                                     tdr_word_t tdr_write [PIPES], output int length);
    /* verilator no_inline_task */
    bit [DR_MAX-1:0] vector;
    vector = '0;
    length = 0;
    for (int p = PIPES - 1; p >= 0; p--) begin
      vector[length] = sib_next[p];
      length++;
      if (open[p])
        for (int b = 0; b < TDR_BITS; b++) begin
          vector[length] = tdr_write[p][b];
          length++;
        end
    end
    return vector;
  endfunction

  function automatic bit [7:0] network_parse(bit [7:0] open, bit [DR_MAX-1:0] captured,
                                             output tdr_word_t tdr_seen [PIPES]);
    /* verilator no_inline_task */
    bit [7:0] sib_seen;
    int       position;
    position = 0;
    for (int p = PIPES - 1; p >= 0; p--) begin
      sib_seen[p] = captured[position];
      position++;
      tdr_seen[p] = '0;
      if (open[p])
        for (int b = 0; b < TDR_BITS; b++) begin
          tdr_seen[p][b] = captured[position];
          position++;
        end
    end
    return sib_seen;
  endfunction

  task automatic ijtag_scan(input bit [7:0] sib_next, input tdr_word_t tdr_write [PIPES],
                            output bit [7:0] sib_seen, output tdr_word_t tdr_seen [PIPES]);
    int length;
    if (ir_current != IR_IJTAG)
      load_ir(IR_IJTAG);
    scan_vector_in = network_vector(sib_open, sib_next, tdr_write, length);
    shift_dr(length);
    sib_seen = network_parse(sib_open, scan_vector_out, tdr_seen);
    sib_open = sib_next;
  endtask

  function automatic tdr_word_t tdr_start(bit start);
    /* verilator no_inline_task */
    tdr_word_t word;
    word = '0;
    word[TDR_START] = start;
    return word;
  endfunction

  // MBIST status through every open TDR
  typedef struct {
    bit start;
    bit busy;
    bit done;
    bit fail;
    int macro;
    int address;
  } bist_status_t;

  function automatic bist_status_t decode_tdr(tdr_word_t word);
    /* verilator no_inline_task */
    bist_status_t status;
    status.start = word[TDR_START];
    status.busy = word[TDR_BUSY];
    status.done = word[TDR_DONE];
    status.fail = word[TDR_FAIL];
    status.macro = int'(word[TDR_MACRO +: 3]);
    status.address = int'(word[TDR_ADDR +: 7]);
    return status;
  endfunction

  task automatic bist_write_all(bit start, output bist_status_t status [PIPES]);
    tdr_word_t write [PIPES];
    tdr_word_t seen [PIPES];
    bit [7:0]  sib_seen;
    for (int p = 0; p < PIPES; p++)
      write[p] = tdr_start(start);
    if (sib_open != 8'hFF)
      ijtag_scan(8'hFF, write, sib_seen, seen);
    ijtag_scan(8'hFF, write, sib_seen, seen);
    if (sib_seen != 8'hFF)
      report_error($sformatf("SIB capture %b with every SIB open", sib_seen));
    for (int p = 0; p < PIPES; p++) begin
      status[p] = decode_tdr(seen[p]);
      if (status[p].start != start_written)
        report_error($sformatf("pipe %0d TDR start reads %b, last written %b", p, status[p].start, start_written));
    end
    start_written = start;
  endtask

  // Polls until every pipe reports done, and returns whether busy was seen on all of them.
  task automatic bist_wait_done(bit start, int limit_polls, output bist_status_t status [PIPES],
                                output bit [7:0] busy_seen);
    bit all_done;
    busy_seen = '0;
    for (int poll = 0; poll < limit_polls; poll++) begin
      bist_write_all(start, status);
      all_done = 1;
      for (int p = 0; p < PIPES; p++) begin
        busy_seen[p] |= status[p].busy;
        all_done &= status[p].done && !status[p].busy;
      end
      if (all_done)
        return;
    end
    report_error($sformatf("MBIST not done after %0d polls", limit_polls));
  endtask

  // RUN END
  task automatic finish_run();
    $display("stream: %0d prims accepted, %0d drawn, %0d tiles, %0d visible, %0d reads, %0d beats (%0d empty)",
             prims_accepted, prims_drawn, tiles_ended, visible_total, ars_checked, beats_checked, empty_beats);
    $display("AXI: peak %0d bursts outstanding", outstanding_peak);
    $display("single pipe: %0d visible-list entries checked", single_entries_checked);
    if (error_count == 0 && ars_checked + beats_checked + single_entries_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      if (error_count == 0)
        $display("error: no traffic was checked");
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  task automatic end_of_test();
    wait_drained("end of test");
    check_status("end of test");
    finish_run();
  endtask

  // WATCHDOG
  initial begin
    int limit_us;
    limit_us = 150;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    report_error($sformatf("watchdog: run still going after %0d us", limit_us));
    finish_run();
  end

  // TESTS

  // Opens a tile on each of seven pipes and leaves it open, so the next tiles all land on the eighth.
  task automatic hold_seven_pipes(int first_tile);
    for (int i = 0; i < 7; i++) begin
      send_begin(first_tile + i, 900000 + i * 2048);
      send_prim(first_tile + i, prim_segment(i, 64'h1000 + i, 0, 1));
    end
  endtask

  task automatic release_seven_pipes(int first_tile);
    for (int i = 0; i < 7; i++)
      send_end(first_tile + i);
  endtask

  task automatic test_smoke();
    prim_t p;
    stim_config.stride_code = 1;
    stim_config.param_base = 40'h12_3400_0000;
    send_config();
    for (int t = 0; t < 8; t++) begin
      send_begin(16'h0100 + t, t * 2048);
      send_prim(16'h0100 + t, prim_full(64'h8000_0000 + t, 16, -16, t));
    end
    for (int j = 0; j < 3; j++)
      for (int t = 0; t < 8; t++) begin
        p = prim_random(stimulus_random, 12);
        send_prim(16'h0100 + t, p);
      end
    for (int t = 0; t < 8; t++)
      send_end(16'h0100 + t);
    send_begin(16'h0200, 100);
    send_end(16'h0200);
    end_of_test();
  endtask

  // Full-overdraw workload. Each tile holds eight full-tile primitives whose depth planes are tangents
  // of one downward parabola in x, so each primitive is nearest in its own band of columns and every one
  // survives.
  // Tiles go in batches of eight, one per pipe, with their primitives interleaved. The window runs from
  // the first primitive of batch 2 to the first primitive of batch 5 as the input port accepts them:
  // batches 0 and 1 fill the pipes and the fetch queue, and batch 5 drains, so the window covers three
  // identical batches (192 primitives) in steady state.
  task automatic test_workload();
    localparam int BATCHES = 6;
    localparam int TILE_PRIMS = 8;
    localparam longint SCALE = 16384;
    int        tile;
    int        order;
    int        band;
    longint    zc;
    int        za;
    real       cycles_per_prim;
    longint    window_cycles;
    int        window_prims;
    stim_config.stride_code = 3;
    stim_config.param_base = 40'h40_0000_0000;
    stim_config.cmp_func = CMP_LESS;
    send_config();
    for (int batch = 0; batch < BATCHES; batch++) begin
      for (int t = 0; t < PIPES; t++)
        send_begin(batch * PIPES + t, (batch * PIPES + t) * 2048);
      for (int j = 0; j < TILE_PRIMS; j++)
        for (int t = 0; t < PIPES; t++) begin
          tile = batch * PIPES + t;
          order = (j * 3 + t + batch) % TILE_PRIMS;
          band = 2 + 4 * order - 16;
          zc = 64'h4000_0000 - SCALE * band * band + 2 * SCALE * band * (2 + 4 * order);
          za = int'(-2 * SCALE * band);
          if (j == 0 && t == 0 && batch == 2)
            stream_mark = 1;
          if (j == 0 && t == 0 && batch == 5)
            stream_mark = 2;
          send_prim(tile, prim_full(zc, za, 3 * (t + 1), (order + batch) % 32));
        end
      for (int t = 0; t < PIPES; t++)
        send_end(batch * PIPES + t);
    end
    wait_drained("workload");

    if (visible_total != BATCHES * PIPES * TILE_PRIMS)
      report_error($sformatf("workload stimulus: %0d visible, every primitive should survive", visible_total));
    if (!mark_cycle.exists(1) || !mark_cycle.exists(2)) begin
      report_error("workload window marks not seen");
    end else begin
      window_cycles = mark_cycle[2] - mark_cycle[1];
      window_prims = 3 * PIPES * TILE_PRIMS;
      cycles_per_prim = real'(window_cycles) * PIPES / window_prims;
      $display("FIGURE workload_cycles %0d", window_cycles);
      $display("FIGURE workload_prims %0d", window_prims);
      $display("FIGURE workload_start_ns %0d", longint'(mark_time[1]));
      $display("FIGURE workload_end_ns %0d", longint'(mark_time[2]));
      $display("workload: %0.2f cycles per full-tile primitive and pipe (goal 128.5)", cycles_per_prim);
      if (cycles_per_prim > 128.5)
        report_error($sformatf("workload throughput %0.2f cycles per primitive, above 128.5", cycles_per_prim));
    end
    check_status("workload");
    finish_run();
  endtask

  function automatic bit is_open(int open_tiles [$], int tile);
    /* verilator no_inline_task */
    foreach (open_tiles[i])
      if (open_tiles[i] == tile)
        return 1;
    return 0;
  endfunction

  // Random tiles, interleaved, with compare and configuration changes in between.
  task automatic random_traffic(int tiles, int prims_per_tile, int max_span);
    int open_tiles [$];
    int remaining [int];
    int started;
    int pick;
    int tile;
    int recent [$];
    started = 0;
    while (started < tiles || open_tiles.size() > 0) begin
      if (started < tiles && open_tiles.size() < 6 && (open_tiles.size() == 0 || stimulus_random.chance(25))) begin
        if (stimulus_random.chance(30)) begin
          stim_config.stride_code = stimulus_random.range(0, 3);
          stim_config.param_base = {8'(stimulus_random.range(0, 255)), stimulus_random.next() & 32'hFFFF_FF00};
          stim_config.clear_depth = stimulus_random.chance(50) ? 32'hFFFF_FFFF : stimulus_random.next();
          stim_config.cmp_func = stimulus_random.range(0, 7);
          send_config();
        end
        do begin
          if (reuse_ids && recent.size() > 0 && stimulus_random.chance(15))
            tile = recent[stimulus_random.range(0, recent.size() - 1)];
          else
            tile = stimulus_random.range(0, 65535);
        end while (is_open(open_tiles, tile));
        record_serial++;
        send_begin(tile, record_serial * 2048 + stimulus_random.range(0, 1000));
        open_tiles.push_back(tile);
        remaining[tile] = stimulus_random.range(0, prims_per_tile);
        started++;
      end else if (open_tiles.size() > 0) begin
        pick = stimulus_random.range(0, open_tiles.size() - 1);
        tile = open_tiles[pick];
        if (remaining[tile] == 0) begin
          send_end(tile);
          open_tiles.delete(pick);
          recent.push_back(tile);
          if (recent.size() > 4)
            void'(recent.pop_front());
        end else begin
          if (stimulus_random.chance(30))
            send_compare(stimulus_random.chance(50) ? stimulus_random.range(0, 7) : 1 + 2 * stimulus_random.range(0, 3));
          send_prim(tile, prim_random(stimulus_random, max_span));
          remaining[tile]--;
        end
      end
    end
  endtask

  task automatic test_random();
    junk_fill = 1;
    reuse_ids = 1;
    random_traffic(40, 24, 10);
    end_of_test();
  endtask

  task automatic test_backpressure();
    reuse_ids = 1;
    disp_percent = 55;
    arready_percent = 40;
    rvalid_percent = 65;
    prim_percent = 80;
    memory_latency = 5;
    random_traffic(24, 12, 6);
    wait_drained("backpressure");
    disp_percent = 20;
    arready_percent = 85;
    rvalid_percent = 90;
    random_traffic(12, 10, 4);
    wait_drained("backpressure, second phase");

    // Dispatch stopped: reads go on up to 16 outstanding, then R stalls, and nothing is lost
    disp_percent = 0;
    arready_percent = 100;
    rvalid_percent = 100;
    memory_latency = 20;
    stim_config.stride_code = 3;
    stim_config.param_base = 40'h00_8800_0000;
    stim_config.cmp_func = CMP_ALWAYS;
    send_config();
    send_begin(16'h4400, 300);
    for (int i = 0; i < 40; i++)
      send_prim(16'h4400, prim_segment(i * 3, 64'h100 + i, 0, i % 32));
    send_end(16'h4400);
    rready_low_seen = 0;
    wait_cycles(1500);
    if (outstanding != 16 || !rready_low_seen)
      report_error($sformatf("dispatch stalled: %0d bursts outstanding, axi_rready low seen %b", outstanding,
                             rready_low_seen));
    full_list_then_empty(16'h4500);
    disp_percent = 100;
    wait_drained("visible-list FIFOs full at a tile end");

    // Again with the long list on the next pipe in turn, which the first round left out
    disp_percent = 0;
    send_begin(16'h4600, 700);
    for (int i = 0; i < 60; i++)
      send_prim(16'h4600, prim_segment(i * 2, 64'h100 + i, 0, i % 32));
    send_end(16'h4600);
    wait_cycles(1500);
    full_list_then_empty(16'h4700);
    disp_percent = 100;
    end_of_test();
  endtask

  // With dispatch stopped and the fetch full, each pipe gets a tile of eight visible indices, which
  // is exactly four entries and uses up its visible-list credits, then an empty tile. The empty
  // tile's end entry must wait for a credit. The pipe that holds the long list is left out.
  task automatic full_list_then_empty(int first_tile);
    for (int t = 0; t < PIPES; t++)
      send_begin(first_tile + t, 2000 + t * 64);
    for (int i = 0; i < 8; i++)
      for (int t = 0; t < PIPES; t++)
        send_prim(first_tile + t, prim_segment(i * 9 + t, 64'h200 + i, 0, i));
    for (int t = 0; t < PIPES; t++)
      send_end(first_tile + t);
    for (int t = 0; t < PIPES; t++)
      send_begin(first_tile + PIPES + t, 3000 + t * 64);
    for (int t = 0; t < PIPES; t++)
      send_end(first_tile + PIPES + t);
    wait_cycles(1500);
  endtask

  // Back-to-back segments behind a long primitive, so the command FIFO holds them and they issue
  // on consecutive cycles.
  task automatic retest_group(int tile, int first_record, int pattern [4], int cmp [4], longint depth [4]);
    send_begin(tile, first_record);
    send_compare(CMP_ALWAYS);
    send_prim(tile, prim_box(0, 15, 0, 3, 64'h9000_0000, 0, 0, 2));
    for (int i = 0; i < 4; i++) begin
      send_compare(cmp[i]);
      send_prim(tile, prim_segment(pattern[i], depth[i], i - 2, i));
    end
    send_end(tile);
  endtask

  // Segment pair for one depth bit: 2^b then one below it under LESS, and the complement of 2^b then one
  // above it under GREATER. A stored depth that loses the bit, or gains it, hides the second primitive.
  // Phase 0 sends the first primitives, phase 1 the second, phase 2 both back to back.
  task automatic depth_bit_pair(int tile, int bit_number, int column, int phase);
    bit [31:0] low;
    bit [31:0] high;
    low = 32'h1 << bit_number;
    high = ~low;
    if (phase != 1) begin
      send_compare(CMP_ALWAYS);
      send_prim(tile, prim_segment(4 * bit_number + column, 64'(low), 0, 1));
      send_prim(tile, prim_segment(4 * bit_number + 2 + column, 64'(high), 0, 2));
    end
    if (phase != 0) begin
      send_compare(CMP_LESS);
      send_prim(tile, prim_segment(4 * bit_number + column, 64'(low - 1), 0, 3));
      send_compare(CMP_GREATER);
      send_prim(tile, prim_segment(4 * bit_number + 2 + column, 64'(high) + 1, 0, 4));
    end
  endtask

  task automatic test_retest();
    int       segment;
    int       tile;
    int       pattern [4];
    int       cmp [4];
    longint   depth [4];
    prim_t    p;
    stim_config.stride_code = 0;
    stim_config.param_base = 40'h00_2000_0000;
    send_config();

    // Same segment at distances 1, 2 and 3, first touch and retouch
    tile = 16'h3000;
    for (int round = 0; round < 6; round++) begin
      segment = 64 + round * 9;
      for (int shape = 0; shape < 3; shape++) begin
        case (shape)
          0: pattern = '{segment, segment, segment, segment};
          1: pattern = '{segment, segment + 1, segment, segment + 1};
          default: pattern = '{segment, segment + 1, segment + 2, segment};
        endcase
        cmp = '{CMP_ALWAYS, round % 2 ? CMP_LESS : CMP_GREATER, CMP_EQUAL, round % 3 ? CMP_LEQUAL : CMP_NOTEQUAL};
        depth = '{64'h5000 + round, 64'h5000 + round + (round % 2 ? 2 : -2), 64'h5000 + round,
                  64'h5000 + round + round - 3};
        retest_group(tile, tile * 2, pattern, cmp, depth);
        tile++;
      end
    end
    wait_drained("retest within a tile");

    // Same segment across a tile change on one pipe
    hold_seven_pipes(16'h3800);
    for (int round = 0; round < 4; round++) begin
      tile = 16'h3900 + 2 * round;
      stim_config.clear_depth = 32'hFFFF_FFFF;
      send_config();
      send_begin(tile, 4000 + 8 * round);
      send_compare(CMP_ALWAYS);
      send_prim(tile, prim_box(0, 15, 0, 3, 64'h9000_0000, 0, 0, 2));
      send_prim(tile, prim_segment(100 + round, 64'h500, 1, 3));
      send_end(tile);
      stim_config.clear_depth = round % 2 ? 32'h0000_0400 : 32'h0000_0100;
      stim_config.cmp_func = round % 2 ? CMP_GREATER : CMP_LESS;
      send_config();
      send_begin(tile + 1, 4004 + 8 * round);
      send_prim(tile + 1, prim_segment(100 + round, round % 2 ? 64'h450 : 64'h300, round % 2 ? 0 : 1, 4));
      send_prim(tile + 1, prim_segment(101 + round, 64'h600, -1, 5));
      send_end(tile + 1);
      wait_drained("retest tile change");
    end
    release_seven_pipes(16'h3800);
    wait_drained("retest across tiles");

    // Back-to-back short primitives to one pipe
    stim_config.clear_depth = 32'hFFFF_FFFF;
    stim_config.cmp_func = CMP_LESS;
    send_config();
    send_begin(16'h3A00, 6000);
    for (int i = 0; i < 300; i++) begin
      p = prim_segment((i * 37) % 128, 64'h7000_0000 - i * 16 + (i % 5) * 100, (i % 7) - 3, i % 32);
      send_prim(16'h3A00, p);
    end
    send_end(16'h3A00);

    // Long visible lists, one pipe at a time, so that each pipe in turn sends alone. At a stride of
    // 256 bytes the fetch is slower than the scanner, and the list waits on credits.
    wait_drained("back-to-back primitives");
    for (int round = 0; round < 2 * PIPES; round++) begin
      stim_config.stride_code = round < PIPES ? 0 : 3;
      send_config();
      send_begin(16'h3B00 + round, 9000 + round * 1024);
      for (int i = 0; i < (round < PIPES ? 300 : 90); i++)
        send_prim(16'h3B00 + round, prim_pixel(stimulus_random.range(0, 31), stimulus_random.range(0, 31),
                                               64'h100 + i, i % 32));
      send_end(16'h3B00 + round);
      wait_drained("visible list from one pipe");
    end

    // Every depth bit on every pipe: each pair of primitives is visible only if the stored depth
    // keeps that bit. One tile per pipe retests at distance 1, the other reads back from the macros.
    stim_config.stride_code = 0;
    stim_config.clear_depth = 32'hFFFF_FFFF;
    send_config();
    for (int pass = 0; pass < 2; pass++) begin
      for (int t = 0; t < PIPES; t++)
        send_begin(16'h3C00 + pass * PIPES + t, 20000 + (pass * PIPES + t) * 256);
      for (int phase = pass == 0 ? 2 : 0; phase <= (pass == 0 ? 2 : 1); phase++)
        for (int bit_number = 0; bit_number < 32; bit_number++)
          for (int t = 0; t < PIPES; t++)
            depth_bit_pair(16'h3C00 + pass * PIPES + t, bit_number, t % 2, phase);
      for (int t = 0; t < PIPES; t++)
        send_end(16'h3C00 + pass * PIPES + t);
      wait_drained("depth bits");
    end
    end_of_test();
  endtask

  // The first transfer after release is due at edge B + 3, the fourth rising edge with rst_n high.
  task automatic check_first_accept();
    $display("reset: prim_ready first high at rising edge %0d and axi_rready at %0d after rst_n release",
             first_ready_edge, first_rready_edge);
    if (first_ready_edge != 4 || first_rready_edge != 4)
      report_error($sformatf("first accepting edge after rst_n release: prim_ready %0d, axi_rready %0d, expected 4",
                             first_ready_edge, first_rready_edge));
  endtask

  task automatic test_reset();
    prim_t p;
    stim_config.stride_code = 2;
    stim_config.param_base = 40'h00_3000_0000;
    send_config();
    send_prim(16'h7777, prim_segment(5, 64'h10, 0, 1));
    check_status("before reset");
    random_traffic(10, 24, 12);

    // Reset in mid-traffic while a TAP scan is running
    fork
      begin
        tap_steps(3, 0);
        load_ir(IR_IDCODE);
        check_idcode("across rst_n");
      end
      begin
        wait_cycles(400);
        if (ars_checked == 0 || beats_checked == 0)
          report_error("reset test: no traffic before the first reset");
        if (draining.size() == 0 && live.size() == 0)
          report_error("reset test: no tile in flight at the first reset");
        apply_reset(6);
        stim_config = reset_config();
        send_begin(16'h0042, 12);
        send_prim(16'h0042, prim_full(64'h1234, 0, 0, 3));
        send_end(16'h0042);
        release_reset();
        wait_cycles(20);
      end
    join
    check_first_accept();
    wait_drained("after first reset");
    check_status("after reset");

    // Second reset with reads in flight and a long memory latency
    memory_latency = 40;
    random_traffic(8, 10, 10);
    for (int i = 0; i < 2000 && outstanding < 3; i++)
      wait_cycles(1);
    if (outstanding == 0)
      report_error("reset test: no read in flight at the second reset");
    apply_reset(4);
    stim_config = reset_config();
    stim_config.stride_code = 3;
    stim_config.param_base = 40'h00_5000_0000;
    send_config();
    release_reset();
    random_traffic(8, 8, 10);
    wait_cycles(8);
    check_first_accept();
    wait_drained("after second reset");

    // Reset with the synchronizer bypassed, then traffic in function again
    test_mode = 1;
    apply_reset(5);
    release_reset();
    wait_cycles(6);
    test_mode = 0;
    stim_config = reset_config();
    stim_config.stride_code = 1;
    stim_config.param_base = 40'h00_5100_0000;
    send_config();
    random_traffic(6, 8, 10);
    end_of_test();
  endtask

  // IR and IDCODE scans that stop in Pause-IR and Pause-DR halfway and resume through Exit2
  task automatic check_paused_scans();
    bit       captured;
    bit [3:0] ir_out;
    bit [31:0] idcode_out;
    tap_steps(2, 1);
    tap_steps(2, 0);
    tap_step(0, 1, ir_out[0]);
    tap_step(1, 0, ir_out[1]);
    tap_steps(3, 0);
    tap_steps(1, 1);
    tap_steps(1, 0);
    tap_step(0, 0, ir_out[2]);
    tap_step(1, 0, ir_out[3]);
    tap_steps(1, 1);
    tap_steps(1, 0);
    if (ir_out != IR_CAPTURE)
      report_error($sformatf("paused IR scan captured %b", ir_out));
    ir_current = IR_IDCODE;
    tap_steps(1, 1);
    tap_steps(2, 0);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 11 || i == 31, 0, captured);
      idcode_out[i] = captured;
      if (i == 11) begin
        tap_steps(2, 0);
        tap_steps(1, 1);
        tap_steps(1, 0);
      end
    end
    tap_steps(1, 1);
    tap_steps(1, 0);
    if (idcode_out != IDCODE_VALUE)
      report_error($sformatf("paused IDCODE scan: %h", idcode_out));

    // Scans with no shift: the IR updates to its capture value, which is IDCODE
    load_ir(IR_BYPASS);
    tap_steps(2, 1);
    tap_steps(1, 0);
    tap_steps(2, 1);
    tap_steps(1, 0);
    tap_steps(1, 1);
    tap_steps(1, 0);
    tap_steps(2, 1);
    tap_steps(1, 0);
    ir_current = IR_IDCODE;
    check_idcode("after an IR scan with no shift");
  endtask

  task automatic test_tap();
    bit [DR_MAX-1:0] pattern;
    bit [DR_MAX-1:0] captured;
    tdr_word_t       write [PIPES];
    tdr_word_t       seen [PIPES];
    bit [7:0]        sib_seen;
    int              length;

    // IDCODE, IR capture, BYPASS
    check_idcode("after trst_n");
    check_bypass(IR_BYPASS);
    check_bypass(4'h0);
    check_bypass(4'h7);
    check_bypass(4'hC);
    check_ir_flush(4'b1010, IR_BYPASS);
    check_ir_flush(4'b0101, IR_IDCODE);
    check_paused_scans();
    load_ir(IR_IDCODE);
    check_idcode("IDCODE instruction");
    load_ir(IR_BYPASS);
    tap_reset_by_tms();
    check_idcode("after Test-Logic-Reset by TMS");
    check_status("after reset");

    // STATUS bits
    send_prim(16'h0BAD, prim_segment(0, 0, 0, 0));
    wait_cycles(20);
    check_status("PRIM to an unknown tile");

    // IJTAG network with every SIB closed
    for (int p = 0; p < PIPES; p++)
      write[p] = '0;
    ijtag_scan(8'h00, write, sib_seen, seen);
    if (sib_seen != 8'h00)
      report_error($sformatf("SIBs after reset capture %b", sib_seen));
    scan_vector_in = '0;
    scan_vector_in[15:0] = 16'hA5C3;
    shift_dr(8 + 16);
    if (scan_vector_out[23:8] != 16'hA5C3)
      report_error($sformatf("closed network flush: %h, expected a5c3 after 8 bits", scan_vector_out[23:8]));

    // Each SIB alone, then all of them
    for (int p = 0; p < PIPES; p++) begin
      ijtag_scan(8'(1 << p), write, sib_seen, seen);
      length = chain_length(8'(1 << p));
      pattern = '0;
      pattern[19:0] = 20'h9_6A5F ^ 20'(p * 4099);
      for (int i = 0; i < length; i++)
        pattern[20 + i] = (i == PIPES - 1 - p) ? 1'b1 : 1'b0;
      scan_vector_in = pattern;
      shift_dr(20 + length);
      captured = scan_vector_out;
      if (captured[PIPES - 1 - p] != 1'b1)
        report_error($sformatf("SIB %0d reads closed after opening", p));
      for (int i = 0; i < 20; i++)
        if (captured[length + i] != pattern[i])
          report_error($sformatf("SIB %0d alone: flush bit %0d wrong (length %0d)", p, i, length));
      ijtag_scan(8'h00, write, sib_seen, seen);
    end
    ijtag_scan(8'hFF, write, sib_seen, seen);
    length = chain_length(8'hFF);
    pattern = '0;
    for (int i = 0; i < 160; i++)
      pattern[i] = i % 3 == 0 || i % 7 == 1;
    for (int p = 0; p < PIPES; p++)
      pattern[160 + p * (TDR_BITS + 1)] = 1'b1;
    scan_vector_in = pattern;
    shift_dr(160 + length);
    captured = scan_vector_out;
    for (int i = 0; i < 160; i++)
      if (captured[length + i] != pattern[i]) begin
        report_error($sformatf("open network flush: bit %0d wrong (length %0d)", i, length));
        break;
      end
    ijtag_scan(8'hFF, write, sib_seen, seen);
    for (int p = 0; p < PIPES; p++)
      if (seen[p][TDR_BITS-1:TDR_START+1] != 0)
        report_error($sformatf("pipe %0d TDR reads %b with no MBIST run", p, seen[p]));
    ijtag_scan(8'h00, write, sib_seen, seen);

    // trst_n alone in mid-traffic
    stim_config.stride_code = 1;
    stim_config.param_base = 40'h00_6000_0000;
    send_config();
    random_traffic(14, 14, 10);
    wait_cycles(500);
    tap_reset_by_trst();
    check_idcode("after trst_n in traffic");
    load_ir(IR_IJTAG);
    ijtag_scan(8'h00, write, sib_seen, seen);
    if (sib_seen != 8'h00)
      report_error($sformatf("SIBs after trst_n capture %b", sib_seen));
    wait_drained("traffic across trst_n");
    tap_reset_by_trst();
    end_of_test();
  endtask

  task automatic check_bist_pass(string where, bist_status_t status [PIPES]);
    for (int p = 0; p < PIPES; p++)
      if (!status[p].done || status[p].busy || status[p].fail)
        report_error($sformatf("%s: pipe %0d MBIST busy %b done %b fail %b macro %0d address %0d", where, p,
                               status[p].busy, status[p].done, status[p].fail, status[p].macro,
                               status[p].address));
  endtask

  // A run ends 1,795 clk cycles after its start reaches the engine, so a capture at nine tenths of
  // that after Update-DR must still read busy. A march element cut short would show done here.
  task automatic check_bist_length(input realtime updated, output bit [7:0] busy_seen);
    bist_status_t status [PIPES];
    realtime      capture;
    capture = updated + 0.9 * BIST_RUN * period_ns;

    // Capture-DR is the third rising TCK edge of a scan, at most 3.5 periods after it is begun
    #(capture - 3.5 * 20.0 - $realtime);
    bist_write_all(1, status);
    for (int p = 0; p < PIPES; p++)
      busy_seen[p] = status[p].busy;
    for (int p = 0; p < PIPES; p++)
      if (!status[p].busy || status[p].done)
        report_error($sformatf("pipe %0d MBIST busy %b done %b %0.0f ns after the start, before the run can end",
                               p, status[p].busy, status[p].done, capture - updated));
  endtask

  task automatic short_traffic(int tiles);
    random_traffic(tiles, 8, 8);
    wait_drained("traffic");
  endtask

  task automatic test_mbist();
    bist_status_t status [PIPES];
    bit [7:0]     busy_seen;
    bit [7:0]     busy_early;
    stim_config.stride_code = 1;
    stim_config.param_base = 40'h00_7000_0000;
    send_config();
    short_traffic(10);

    // Full run on all 64 macros
    bist_write_all(0, status);
    for (int p = 0; p < PIPES; p++)
      if (status[p].busy || status[p].done)
        report_error($sformatf("pipe %0d MBIST busy %b done %b before any start", p, status[p].busy,
                               status[p].done));
    bist_write_all(1, status);
    check_bist_length($realtime, busy_early);
    bist_wait_done(1, 40, status, busy_seen);
    busy_seen |= busy_early;
    if (busy_seen != 8'hFF)
      report_error($sformatf("MBIST busy seen only on pipes %b", busy_seen));
    check_bist_pass("first run", status);
    bist_write_all(0, status);
    short_traffic(10);

    // rst_n alone during a run, while the next scan captures busy
    bist_write_all(1, status);
    fork
      bist_write_all(1, status);
      begin
        wait_cycles(300);
        apply_reset(8);
        release_reset();
      end
    join
    for (int p = 0; p < PIPES; p++)
      if (!status[p].busy)
        report_error($sformatf("pipe %0d MBIST not busy before the reset", p));
    for (int poll = 0; poll < 4; poll++) begin
      bist_write_all(1, status);
      for (int p = 0; p < PIPES; p++)
        if (status[p].busy || status[p].done)
          report_error($sformatf("pipe %0d MBIST busy %b done %b after rst_n aborted the run", p,
                                 status[p].busy, status[p].done));
    end
    stim_config.param_base = 40'h00_7100_0000;
    stim_config.stride_code = 2;
    send_config();
    short_traffic(10);

    // trst_n alone during a run
    bist_write_all(0, status);
    bist_write_all(1, status);
    wait_cycles(300);
    tap_reset_by_trst();
    check_idcode("after trst_n during MBIST");
    bist_wait_done(0, 40, status, busy_seen);
    check_bist_pass("run across trst_n", status);
    for (int poll = 0; poll < 3; poll++) begin
      bist_write_all(0, status);
      check_bist_pass("after the run across trst_n", status);
    end
    short_traffic(8);
    end_of_test();
  endtask

  // Pipe and BIST macro number from an instance path such as u_pipe5.u_tag_ram2.u_macro.
  task automatic macro_from_path(input string name, output int pipe, output int macro);
    pipe = -1;
    macro = -1;
    for (int i = 0; i + 7 <= name.len(); i++) begin
      if (name.substr(i, i + 5) == "u_pipe")
        pipe = name.getc(i + 6) - 8'h30;
      if (i + 11 < name.len() && name.substr(i, i + 10) == "u_depth_ram")
        macro = name.getc(i + 11) - 8'h30;
      if (i + 9 < name.len() && name.substr(i, i + 8) == "u_tag_ram")
        macro = 4 + name.getc(i + 9) - 8'h30;
    end
    if (pipe < 0 || pipe >= PIPES || macro < 0 || macro > 7)
      report_error($sformatf("cannot read pipe and macro from %s", name));
  endtask

  task automatic test_mbist_fail();
    bist_status_t status [PIPES];
    bit [7:0]     busy_seen;
    string        name;
    int           fail_pipe;
    int           fail_macro;
    int           fail_address;
    int           mask_pipe;
    int           mask_macro;
    int           expected_macro;
    int           expected_address;
    fail_address = 0;
    mask_pipe = -1;
    mask_macro = -1;
    if (!$value$plusargs("bist_fail_macro=%s", name))
      report_error("mbist_fail needs +bist_fail_macro");
    void'($value$plusargs("bist_fail_addr=%d", fail_address));
    macro_from_path(name, fail_pipe, fail_macro);
    // A write-mask bit stuck at 1 shows in the masked element at its first address, 0, because the
    // element's first write leaves a bit outside the mask either way.
    if ($value$plusargs("bist_mask_macro=%s", name)) begin
      macro_from_path(name, mask_pipe, mask_macro);
      if (mask_pipe == fail_pipe)
        report_error("the stuck bit and the write-mask fault must be in different pipes");
    end

    stim_config.stride_code = 0;
    send_config();
    send_begin(16'h0F00, 0);
    send_prim(16'h0F00, prim_segment(3, 64'h100, 0, 1));
    send_end(16'h0F00);
    wait_drained("before MBIST");
    bist_write_all(1, status);
    bist_wait_done(1, 40, status, busy_seen);
    for (int p = 0; p < PIPES; p++) begin
      if (p == fail_pipe || p == mask_pipe) begin
        expected_macro = p == fail_pipe ? fail_macro : mask_macro;
        expected_address = p == fail_pipe ? fail_address : 0;
        if (!status[p].done || !status[p].fail || status[p].macro != expected_macro
            || status[p].address != expected_address)
          report_error($sformatf("pipe %0d MBIST done %b fail %b macro %0d address %0d, expected fail at macro %0d address %0d",
                                 p, status[p].done, status[p].fail, status[p].macro, status[p].address, expected_macro,
                                 expected_address));
        else
          $display("MBIST names pipe %0d macro %0d address %0d", p, status[p].macro, status[p].address);
      end else if (!status[p].done || status[p].fail) begin
        report_error($sformatf("pipe %0d MBIST done %b fail %b macro %0d address %0d, expected a pass", p,
                               status[p].done, status[p].fail, status[p].macro, status[p].address));
      end
    end
    bist_write_all(0, status);
    end_of_test();
  endtask

  task automatic test_limits();
    prim_t p;
    stim_config.stride_code = 0;
    stim_config.param_base = 40'h00_0800_0000;
    stim_config.cmp_func = CMP_ALWAYS;
    send_config();
    check_status("start");

    // 1,024 primitives and a 1,025th, in a tile on every pipe. Most primitives cover one pixel, so the
    // visible lists scatter over the whole index range.
    for (int t = 0; t < PIPES; t++)
      send_begin(16'h1000 + t, t == 0 ? 24'hFF_FC00 : t * 2048);
    for (int i = 0; i < MAX_PRIMS; i++)
      for (int t = 0; t < PIPES; t++)
        if ((i + t) % 4 == 0)
          send_prim(16'h1000 + t, prim_segment(stimulus_random.range(0, 127), 64'h2000 + i, (i % 3) - 1,
                                               i % 32));
        else
          send_prim(16'h1000 + t, prim_pixel(stimulus_random.range(0, 31), stimulus_random.range(0, 31),
                                             64'h2000 + i, (i + t) % 32));
    send_prim(16'h1000, prim_full(64'h10, 0, 0, 7));
    for (int t = 0; t < PIPES; t++)
      send_end(16'h1000 + t);
    wait_drained("1,025 primitives");
    check_status("primitive-count overflow");

    // Empty tiles
    send_begin(16'h1001, 5);
    send_end(16'h1001);
    send_begin(16'h1002, 6);
    send_compare(CMP_NEVER);
    send_prim(16'h1002, prim_full(64'h0, 0, 0, 1));
    send_compare(CMP_ALWAYS);
    send_prim(16'h1002, prim_box(9, 8, 0, 3, 64'h0, 0, 0, 1));
    send_prim(16'h1002, prim_box(4, 4, 3, 2, 64'h0, 0, 0, 1));
    send_end(16'h1002);

    // Depth saturation at both ends and edge values at their limits
    stim_config.clear_depth = 32'hFFFF_FFFF;
    stim_config.cmp_func = CMP_LESS;
    send_config();
    send_begin(16'h1003, 7000);
    send_compare(CMP_GEQUAL);
    send_prim(16'h1003, prim_segment(1, 64'hFFFF_FFFF, 8388607, 1));
    send_compare(CMP_LEQUAL);
    p = prim_box(0, 31, 1, 1, 64'hFFFF_FFF0, 8388607, 8388607, 2);
    send_prim(16'h1003, p);
    send_compare(CMP_LESS);
    send_prim(16'h1003, prim_box(2, 2, 0, 3, 64'h0, -8388608, -8388608, 3));
    send_compare(CMP_EQUAL);
    send_prim(16'h1003, prim_box(2, 3, 0, 3, 64'h0000_0000, -8388608, 0, 4));
    send_compare(CMP_GREATER);
    send_prim(16'h1003, prim_box(5, 5, 0, 3, 64'h0000_0000, 0, 8388607, 5));
    for (int i = 0; i < 24; i++) begin
      p = prim_segment(16 + i * 4, i % 2 ? 64'hFFFF_FFFF : 64'h0, i % 4 < 2 ? 8388607 : -8388608, 6 + i % 20);
      p.zb = i % 3 == 0 ? -8388608 : 8388607;
      p.a[0] = i % 2 ? -32768 : 32767;
      p.b[0] = i % 4 < 2 ? 32767 : -32768;
      p.c[0] = clamp(-(longint'(p.a[0]) * (i % 32) + longint'(p.b[0]) * ((16 + i * 4) / 4)), 24);
      p.a[1] = 0;
      p.b[1] = 0;
      p.c[1] = i % 5 == 0 ? -8388608 : 8388607;
      p.a[2] = -32768;
      p.b[2] = -32768;
      p.c[2] = 8388607;
      send_compare(i % 8);
      send_prim(16'h1003, p);
    end
    send_end(16'h1003);
    wait_drained("extreme coefficients");

    // AXI error response, whole records and single beats
    stim_config.stride_code = 2;
    stim_config.param_base = 40'h00_0900_0000;
    stim_config.cmp_func = CMP_ALWAYS;
    send_config();
    error_low = 40'h00_0900_0000 + 40'(128 * 10);
    error_high = 40'h00_0900_0000 + 40'(128 * 13) + 40'd64;
    send_begin(16'h1004, 0);
    for (int i = 0; i < 20; i++)
      send_prim(16'h1004, prim_segment(i, 64'h100 + i, 0, 1));
    send_end(16'h1004);
    wait_drained("AXI error");
    check_status("AXI error response");
    error_low = '0;
    error_high = '0;

    // Parameter base near 4 KB boundaries and at the top of the address space
    stim_config.stride_code = 3;
    stim_config.param_base = 40'h00_0000_0F00;
    send_config();
    send_begin(16'h1005, 0);
    for (int i = 0; i < 6; i++)
      send_prim(16'h1005, prim_segment(10 * i, 64'h100, 0, 1));
    send_end(16'h1005);
    stim_config.stride_code = 1;
    stim_config.param_base = 40'hFF_FFFF_FF00;
    send_config();
    send_begin(16'h1006, 24'hFF_FFFF);
    for (int i = 0; i < 9; i++)
      send_prim(16'h1006, prim_segment(3 * i, 64'h100, 0, 1));
    send_end(16'h1006);
    wait_drained("4 KB boundaries");

    // Unaligned base drops the whole CONFIG
    stim_config.stride_code = 1;
    stim_config.param_base = 40'h00_0A00_0000;
    stim_config.cmp_func = CMP_ALWAYS;
    stim_config.clear_depth = 32'hFFFF_FFFF;
    send_config();
    stim_config.stride_code = 3;
    stim_config.param_base = 40'h00_0B00_0040;
    stim_config.cmp_func = CMP_NEVER;
    stim_config.clear_depth = 32'h0;
    send_config();
    send_begin(16'h1007, 10);
    send_prim(16'h1007, prim_segment(7, 64'h100, 0, 1));
    send_end(16'h1007);
    wait_drained("unaligned base");
    check_status("unaligned base");

    // PRIM and TILE_END for an unknown tile
    send_prim(16'h1999, prim_full(64'h0, 0, 0, 1));
    send_end(16'h1998);
    wait_cycles(30);
    check_status("unknown tile id");

    // Second TILE_BEGIN for a live tile
    stim_config.param_base = 40'h00_0A00_0000;
    stim_config.stride_code = 1;
    stim_config.cmp_func = CMP_ALWAYS;
    send_config();
    send_begin(16'h1008, 20);
    send_prim(16'h1008, prim_segment(1, 64'h100, 0, 1));
    send_begin(16'h1008, 400);
    send_prim(16'h1008, prim_segment(2, 64'h100, 0, 1));
    send_end(16'h1008);
    wait_drained("second TILE_BEGIN");
    check_status("TILE_BEGIN for a live tile");

    // Bitmap lanes, second half of the rotations
    for (int rotation = 4; rotation < 8; rotation++)
      every_index_code(rotation);
    end_of_test();
  endtask

  task automatic test_tiles();
    int lengths [6] = '{1, 3, 40, 0, 17, 90};

    // Scanner pairs on the single pipe, alongside
    fork
      scan_pairs();
    join_none

    // Unequal tile lengths
    stim_config.stride_code = 2;
    stim_config.param_base = 40'h00_C000_0000;
    stim_config.cmp_func = CMP_LESS;
    send_config();
    for (int t = 0; t < 6; t++)
      send_begin(16'h2000 + t, t * 4096);
    for (int t = 0; t < 6; t++)
      for (int i = 0; i < lengths[t]; i++)
        send_prim(16'h2000 + t, prim_random(stimulus_random, 6));
    for (int t = 5; t >= 0; t--)
      send_end(16'h2000 + t);

    // Reused tile id while the first pass drains
    send_begin(16'h0000, 40000);
    for (int i = 0; i < 30; i++)
      send_prim(16'h0000, prim_segment(i * 4, 64'h1000 + i, 0, 2));
    send_end(16'h0000);
    send_begin(16'h0000, 50000);
    send_prim(16'h0000, prim_segment(3, 64'h1000, 0, 3));
    send_end(16'h0000);
    send_begin(16'h0000, 60000);
    send_end(16'h0000);
    wait_drained("reused tile id");

    // Short tile after a long one on the same pipe, slow memory
    memory_latency = 100;
    hold_seven_pipes(16'h2100);
    stim_config.stride_code = 3;
    stim_config.param_base = 40'h00_D000_0000;
    stim_config.cmp_func = CMP_ALWAYS;
    send_config();
    send_begin(16'h2200, 1000);
    for (int i = 0; i < 60; i++)
      send_prim(16'h2200, prim_segment(i * 2, 64'h1000 + i, 0, 2));
    send_end(16'h2200);
    stim_config.stride_code = 1;
    stim_config.param_base = 40'h00_E000_0000;
    send_config();
    send_begin(16'h2201, 77);
    send_prim(16'h2201, prim_segment(9, 64'h1000, 0, 2));
    send_prim(16'h2201, prim_segment(10, 64'h1000, 0, 2));
    send_end(16'h2201);
    send_begin(16'h2202, 5);
    send_end(16'h2202);
    release_seven_pipes(16'h2100);
    wait_drained("short tile after a long one");
    if (outstanding_peak != 16)
      report_error($sformatf("slow memory: peak of %0d bursts outstanding, expected 16", outstanding_peak));
    memory_latency = 12;
    for (int rotation = 0; rotation < 4; rotation++)
      every_index_code(rotation);
    wait_drained("every index code");
    last_flag_gaps();
    scan_groups();
    wait_single_drained("tiles");
    end_of_test();
  endtask

  // One full tile per pipe of one-pixel primitives, each index alone in pixel lane
  // (i + i / 32 + rotation) % 8. Rotations 0 to 7 together set every bitmap bit from every lane.
  task automatic every_index_code(int rotation);
    int segment_next [8];
    int lane;
    int segment;
    stim_config.stride_code = 0;
    stim_config.param_base = 40'h00_F000_0000;
    stim_config.cmp_func = CMP_LESS;
    stim_config.clear_depth = 32'hFFFF_FFFF;
    send_config();
    for (int t = 0; t < PIPES; t++)
      send_begin(16'h2400 + rotation * PIPES + t, 100000 + (rotation * PIPES + t) * 1024);
    for (int l = 0; l < 8; l++)
      segment_next[l] = 0;
    for (int i = 0; i < MAX_PRIMS; i++) begin
      lane = (i + i / 32 + rotation) % 8;
      segment = segment_next[lane];
      segment_next[lane]++;
      for (int t = 0; t < PIPES; t++)
        send_prim(16'h2400 + rotation * PIPES + t, prim_pixel(8 * (segment % 4) + lane, segment / 4,
                                                              64'h1000 + i, i % 32));
    end
    for (int t = 0; t < PIPES; t++)
      send_end(16'h2400 + rotation * PIPES + t);
  endtask

  // Tiles whose visible set is exactly 0, 1 and k. After the first entry only bit k is left in the
  // group, and the entry must not carry the last flag. Index 10 goes to every pipe first.
  task automatic last_flag_gaps();
    int gap;
    int tile;
    stim_config.stride_code = 0;
    stim_config.param_base = 40'h00_F100_0000;
    stim_config.cmp_func = CMP_ALWAYS;
    send_config();
    for (int round = 0; round < 9; round++) begin
      for (int t = 0; t < PIPES; t++)
        send_begin(16'h2300 + round * PIPES + t, 110000 + (round * PIPES + t) * 64);
      for (int t = 0; t < PIPES; t++) begin
        tile = 16'h2300 + round * PIPES + t;
        gap = round == 0 ? 10 : 2 + ((round - 1) * PIPES + t) % 62;
        send_prim(tile, prim_segment(t, 64'h100, 0, 1));
        send_prim(tile, prim_segment(t + 8, 64'h100, 0, 2));
        for (int i = 2; i < gap; i++)
          send_prim(tile, prim_box(1, 0, 0, 3, 64'h100, 0, 0, 3));
        send_prim(tile, prim_segment(t + 16, 64'h100, 0, 4));
      end
      for (int t = 0; t < PIPES; t++)
        send_end(16'h2300 + round * PIPES + t);
    end
    wait_drained("last flag after a gap");
  endtask

  // Sparse and clustered visible sets across the scanner's 64-index groups, on every pipe of the unit.
  // The eight tiles of a round are live together and take one pipe each. Because every round starts
  // drained, the distributor deals them out in the same rotation, and the sets rotate over the slots.
  task automatic scan_groups();
    localparam int SETS = 9;
    int visible [SETS][$];
    int length [PIPES];
    int listed [PIPES][$];
    int longest;
    int meant;
    int seen;
    int tile;

    // Clustered sets
    visible[0] = {63, 64, 65};
    visible[1] = {1, 64, 65, 66};
    visible[2] = {63, 100, 101};
    visible[3] = {0, 1, 2, 64, 65};
    visible[4] = {127, 128, 191, 192};

    // One index a group
    for (int g = 0; g < 16; g++) begin
      visible[5].push_back(64 * g + 1);
      visible[6].push_back(64 * g + 63);
    end
    for (int g = 0; g < 6; g++)
      visible[7].push_back(64 * g + (13 * g) % 64);
    for (int g = 0; g < 8; g += 2)
      visible[8].push_back(64 * g + 32);

    stim_config.stride_code = 0;
    stim_config.param_base = 40'h00_F200_0000;
    stim_config.cmp_func = CMP_LESS;
    stim_config.clear_depth = 32'hFFFF_FFFF;
    send_config();
    for (int round = 0; round < SETS; round++) begin
      meant = 0;
      longest = 0;
      for (int t = 0; t < PIPES; t++) begin
        listed[t] = visible[(round + t) % SETS];
        length[t] = listed[t][listed[t].size() - 1] + 1;
        meant += listed[t].size();
        if (length[t] > longest)
          longest = length[t];
        send_begin(16'h2500 + round * PIPES + t, 200000 + (round * PIPES + t) * 1024);
      end

      // Listed indices cover one pixel each, the rest have an empty box
      for (int i = 0; i < longest; i++)
        for (int t = 0; t < PIPES; t++) begin
          if (i >= length[t])
            continue;
          tile = 16'h2500 + round * PIPES + t;
          if (i inside {listed[t]})
            send_prim(tile, prim_pixel(i % 32, i / 32, 64'h1000 + i, i % 32));
          else
            send_prim(tile, prim_box(1, 0, 0, 3, 64'h1000, 0, 0, 1));
          if (i == length[t] - 1)
            send_end(tile);
        end

      seen = visible_total;
      wait_drained($sformatf("scan groups, round %0d", round));
      if (visible_total - seen != meant)
        report_error($sformatf("scan groups stimulus, round %0d: the model sees %0d visible indices, %0d were meant",
                               round, visible_total - seen, meant));
    end
  endtask

  // Visible sets across the 64-index groups of the scanner's bitmap. Every entry but a tile's last
  // carries two indices, and the entries of a tile go out on consecutive cycles.
  task automatic scan_pairs();
    int visible [$];
    visible = {63, 64};
    single_tile(index_list(visible), visible, 65);
    visible.delete();
    for (int g = 0; g < 16; g++)
      visible.push_back(64 * g + 1);
    single_tile("one index a group", visible, 962);
    visible = {127, 128, 191, 192};
    single_tile(index_list(visible), visible, 193);
    visible = {1, 63, 64, 65, 127, 128};
    single_tile(index_list(visible), visible, 129);
    visible = {5, 70, 135, 200, 265, 330};
    single_tile(index_list(visible), visible, 331);

    // Lone index, then close neighbours
    // The current group's last index pairs with the next group's first. The next group's other
    // indices lie in the same half or quarter as that first one, so only the lower levels of the
    // scanner's count show that the group holds more than one index.
    visible = {63, 64, 65};
    single_tile(index_list(visible), visible, 66);
    visible = {1, 64, 65, 66};
    single_tile(index_list(visible), visible, 67);
    visible = {127, 128, 129, 130, 131};
    single_tile(index_list(visible), visible, 132);
    visible = {0, 1, 2, 64, 65};
    single_tile(index_list(visible), visible, 66);
    visible = {63, 100, 101};
    single_tile(index_list(visible), visible, 102);
    visible = {0, 126, 127};
    single_tile(index_list(visible), visible, 128);
    visible = {63, 64, 65, 200};
    single_tile(index_list(visible), visible, 201);

    visible.delete();
    for (int i = 0; i < MAX_PRIMS; i += 3)
      visible.push_back(i);
    single_tile("every third index", visible, MAX_PRIMS);
    visible.delete();
    for (int i = 0; i < MAX_PRIMS; i++)
      visible.push_back(i);
    single_tile("every index", visible, MAX_PRIMS);
    visible.delete();
    single_tile("empty", visible, 0);
    wait_single_drained("scan pairs");
  endtask

  task automatic test_scan_pairs();
    scan_pairs();
    finish_run();
  endtask

  task automatic test_scan_groups();
    scan_groups();
    end_of_test();
  endtask

  // MAIN
  bit bench_ready = 0;

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    stimulus_random = new(64'(seed) * 64'd7919 + 64'(test_name.len()));
    stall_random = new(64'(seed) * 64'd104729 + 64'd17);
    model_config = reset_config();
    stim_config = reset_config();
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // Power-up reset of both domains. trst_n starts high and falls, so that flops with an
    // asynchronous reset see an edge.
    rst_n = 0;
    #(0.2);
    trst_n = 0;
    wait_cycles(10);
    checks_on = 1;
    tap_state = TAP_RESET;
    trst_n = 1;
    release_reset();
    wait_cycles(10);
    check_first_accept();
    tap_steps(1, 0);

    bench_ready = 1;
    if (!(test_name inside {"smoke", "workload", "random", "retest", "backpressure", "reset", "tap", "mbist",
                            "mbist_fail", "limits", "tiles", "scan_pairs", "scan_groups"})) begin
      report_error($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  // Each test starts from its own process, which keeps every generated function a manageable size.
  initial begin
    wait (bench_ready);
    if (test_name == "smoke")
      test_smoke();
  end

  initial begin
    wait (bench_ready);
    if (test_name == "workload")
      test_workload();
  end

  initial begin
    wait (bench_ready);
    if (test_name == "random")
      test_random();
  end

  initial begin
    wait (bench_ready);
    if (test_name == "retest")
      test_retest();
  end

  initial begin
    wait (bench_ready);
    if (test_name == "backpressure")
      test_backpressure();
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset")
      test_reset();
  end

  initial begin
    wait (bench_ready);
    if (test_name == "tap")
      test_tap();
  end

  initial begin
    wait (bench_ready);
    if (test_name == "mbist")
      test_mbist();
  end

  initial begin
    wait (bench_ready);
    if (test_name == "mbist_fail")
      test_mbist_fail();
  end

  initial begin
    wait (bench_ready);
    if (test_name == "limits")
      test_limits();
  end

  initial begin
    wait (bench_ready);
    if (test_name == "tiles")
      test_tiles();
  end

  initial begin
    wait (bench_ready);
    if (test_name == "scan_pairs")
      test_scan_pairs();
  end

  initial begin
    wait (bench_ready);
    if (test_name == "scan_groups")
      test_scan_groups();
  end

endmodule
