`timescale 1ns/1ps

module bist_tap_tb;

  localparam real CLK_NS = 1.0;
  localparam real TCK_OFFSET_NS = 7.3;           // never lines up with clk
  localparam real DRIVE_NS = 1.0;                // after the falling edge of tck
  localparam int  RESET_CYCLES = 16;
  localparam int  SETTLE_CYCLES = 8;
  localparam int  REPORT_LIMIT = 20;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  always #(CLK_NS / 2) clk = ~clk;

  // The script passes the TCK period of the constraints
  initial begin
    real tck_ns;
    tck_ns = 20.0;
    void'($value$plusargs("tck_ns=%f", tck_ns));
    $display("bist_tap: clk %0.3f ns, tck %0.3f ns", CLK_NS, tck_ns);
    #(TCK_OFFSET_NS);
    forever begin
      #(tck_ns / 2);
      tck = ~tck;
    end
  end

  // UNIT
  // Every functional input is idle, as on a tester during MBIST.
  logic [31:0] scan_out;

  hsr dut (
    .clk(clk),
    .rst_n(rst_n),
    .prim_valid(1'b0),
    .prim_ready(),
    .prim_data('0),
    .axi_arid(),
    .axi_araddr(),
    .axi_arlen(),
    .axi_arsize(),
    .axi_arburst(),
    .axi_arlock(),
    .axi_arcache(),
    .axi_arprot(),
    .axi_arqos(),
    .axi_arvalid(),
    .axi_arready(1'b1),
    .axi_rid('0),
    .axi_rdata('0),
    .axi_rresp('0),
    .axi_rlast(1'b0),
    .axi_rvalid(1'b0),
    .axi_rready(),
    .disp_valid(),
    .disp_ready(1'b1),
    .disp_data(),
    .disp_last(),
    .disp_end(),
    .disp_empty(),
    .disp_tile(),
    .disp_index(),
    .disp_error(),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // WATCHDOG
  initial begin
    int limit_us;
    limit_us = 40;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    $display("bist_tap: FATAL watchdog, still running after %0d us", limit_us);
    $finish;
  end

  // VECTORS
  // Each line is applied after a falling edge of tck and its tdo is compared at the next rising edge.
  initial begin
    string  path;
    string  line;
    string  sequence_name;
    string  expected;
    string  bit_name;
    int     file;
    int     line_number;
    int     fields;
    int     trst_value;
    int     tms_value;
    int     tdi_value;
    int     sequence_cycles;
    int     total_cycles;
    int     compared;
    int     mismatches;
    logic   seen;
    bit     bad_file;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("bist_tap: FATAL no +vectors file given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("bist_tap: FATAL cannot open %s", path);
      $finish;
    end

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);

    sequence_name = "";
    sequence_cycles = 0;
    total_cycles = 0;
    compared = 0;
    mismatches = 0;
    line_number = 0;
    bad_file = 1'b0;
    while (!bad_file && $fgets(line, file) != 0) begin
      line_number++;
      bit_name = "";
      if (line.len() > 0 && line[line.len() - 1] == "\n") begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "sequence %s", bit_name) == 1) begin
        if (sequence_name != "") begin
          $display("bist_tap: sequence %s %0d tck", sequence_name, sequence_cycles);
        end
        sequence_name = bit_name;
        sequence_cycles = 0;
        continue;
      end
      // The bit name is read apart, because Verilator returns -1 rather than 4 for a line without one
      fields = $sscanf(line, "%d %d %d %s", trst_value, tms_value, tdi_value, expected);
      if ($sscanf(line, "%d %d %d %s %s", trst_value, tms_value, tdi_value, expected, bit_name) != 5) begin
        bit_name = "";
      end
      if (fields != 4 || sequence_name == "" || (trst_value != 0 && trst_value != 1) ||
          (tms_value != 0 && tms_value != 1) || (tdi_value != 0 && tdi_value != 1) ||
          (expected != "0" && expected != "1" && expected != "X")) begin
        $display("bist_tap: FATAL %s line %0d unread: %s", path, line_number, line);
        bad_file = 1'b1;
        continue;
      end

      @(negedge tck);
      #(DRIVE_NS);
      trst_n = trst_value[0];
      tms = tms_value[0];
      tdi = tdi_value[0];
      @(posedge tck);
      seen = tdo;
      sequence_cycles++;
      total_cycles++;

      if (expected != "X") begin
        compared++;
        if (seen !== (expected == "1")) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT) begin
            $display("bist_tap: mismatch %s cycle %0d %s: tdo %b, expected %s", sequence_name, sequence_cycles,
                     bit_name, seen, expected);
          end
        end
      end
      if (bit_name != "") begin
        $display("bist_tap: bit %s %s %s %b", sequence_name, bit_name, expected, seen);
      end
    end
    $fclose(file);

    if (bad_file) begin
      $finish;
    end
    if (sequence_name != "") begin
      $display("bist_tap: sequence %s %0d tck", sequence_name, sequence_cycles);
    end
    $display("bist_tap: %0d tck cycles applied, %0d tdo compares, %0d mismatches", total_cycles, compared,
             mismatches);
    $display("bist_tap: end of vectors at %0.1f ns", $realtime);
    $finish;
  end

endmodule
