// March engine for the macros of one pipe, all tested in parallel.
module hsr_mbist #(
  parameter int MACROS = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,         // one cycle
  output logic              busy,
  output logic              done,
  output logic              fail,
  output logic [2:0]        fail_macro,
  output logic [6:0]        fail_addr,
  output logic              bist_sel,
  output logic              bist_ren,
  output logic [6:0]        bist_raddr,
  output logic              bist_wen,
  output logic [6:0]        bist_waddr,
  output logic [63:0]       bist_wdata,
  output logic [63:0]       bist_wmask,
  output logic              check,
  output logic [63:0]       expect_data,
  input  logic [MACROS-1:0] collar_fail
);

  localparam logic [2:0] LAST_ELEMENT = 3'd6;
  localparam logic [6:0] TOP_ADDRESS = 7'd127;
  localparam logic [63:0] ONES = '1;
  localparam logic [63:0] ZEROS = '0;

  logic        issuing;            // an operation is sent at the next edge
  logic [1:0]  drain;
  logic [2:0]  element;
  logic [6:0]  address;
  logic [1:0]  step;
  logic        op_write;
  logic [63:0] op_data;            // write data, or the expected read data
  logic [63:0] op_mask;
  logic        last_step;
  logic        descending;
  logic        next_descending;
  logic        last_address;
  logic [63:0] pattern;
  logic [63:0] read_expect;
  logic [6:0]  check_address;
  logic [6:0]  collar_address;
  logic [2:0]  first_macro;
  logic        first_failure;

  // ALGORITHM
  // Elements 0 to 5 are March C-, one operation a cycle, all-0 and all-1 words:
  //   up w0; up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up r0
  // Element 6 starts from all-0 words and writes with a mask, each write aimed so that a mask bit
  // stuck at 0, stuck at 1, or taken from the functional leg of the collar mux changes the read-back:
  //   up (w1 mask P, rP, w~P mask ~P, r1), with P alternating 01 and 10 by address
  assign pattern = address[0] ? {32{2'b10}} : {32{2'b01}};

  always_comb begin
    op_write = 1'b0;
    op_data = ZEROS;
    op_mask = ONES;
    last_step = 1'b1;
    descending = 1'b0;
    case (element)
      3'd0: begin
        op_write = 1'b1;
      end
      3'd1: begin
        op_write = step[0];
        op_data = step[0] ? ONES : ZEROS;
        last_step = step[0];
      end
      3'd2: begin
        op_write = step[0];
        op_data = step[0] ? ZEROS : ONES;
        last_step = step[0];
      end
      3'd3: begin
        op_write = step[0];
        op_data = step[0] ? ONES : ZEROS;
        last_step = step[0];
        descending = 1'b1;
      end
      3'd4: begin
        op_write = step[0];
        op_data = step[0] ? ZEROS : ONES;
        last_step = step[0];
        descending = 1'b1;
      end
      3'd5: begin
        op_write = 1'b0;
      end
      default: begin
        last_step = step == 2'd3;
        case (step)
          2'd0: begin
            op_write = 1'b1;
            op_data = ONES;
            op_mask = pattern;
          end
          2'd1: begin
            op_data = pattern;
          end
          2'd2: begin
            op_write = 1'b1;
            op_data = ~pattern;
            op_mask = ~pattern;
          end
          default: begin
            op_data = ONES;
          end
        endcase
      end
    endcase
  end

  assign last_address = descending ? address == 7'd0 : address == TOP_ADDRESS;
  assign next_descending = element == 3'd2 || element == 3'd3;

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      issuing <= 1'b0;
      drain <= 2'd0;
      element <= 3'd0;
      address <= 7'd0;
      step <= 2'd0;
      bist_sel <= 1'b0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      done <= 1'b0;
      issuing <= 1'b1;
      drain <= 2'd0;
      element <= 3'd0;
      address <= 7'd0;
      step <= 2'd0;
      bist_sel <= 1'b1;
    end else if (issuing) begin
      if (!last_step) begin
        step <= step + 2'd1;
      end else begin
        step <= 2'd0;
        if (!last_address) begin
          address <= descending ? address - 7'd1 : address + 7'd1;
        end else if (element == LAST_ELEMENT) begin
          issuing <= 1'b0;
        end else begin
          element <= element + 3'd1;
          address <= next_descending ? TOP_ADDRESS : 7'd0;
        end
      end
    end else if (busy) begin
      // Hold the macros until the last read has been compared and recorded
      if (drain == 2'd2) begin
        busy <= 1'b0;
        done <= 1'b1;
        bist_sel <= 1'b0;
      end else begin
        drain <= drain + 2'd1;
      end
    end
  end

  // OPERATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ren <= 1'b0;
      bist_wen <= 1'b0;
      check <= 1'b0;
    end else begin
      bist_ren <= issuing && !op_write;
      bist_wen <= issuing && op_write;
      check <= bist_ren;
    end
  end

  always_ff @(posedge clk) begin
    bist_raddr <= address;
    bist_waddr <= address;
    bist_wdata <= op_data;
    bist_wmask <= op_mask;
    read_expect <= op_data;
    expect_data <= read_expect;
    check_address <= bist_raddr;
    collar_address <= check_address;
  end

  // FIRST FAILURE
  always_comb begin
    first_macro = 3'd0;
    for (int m = MACROS - 1; m >= 0; m--) begin
      if (collar_fail[m]) begin
        first_macro = 3'(m);
      end
    end
  end

  // The failure registers have no reset, but a core reset clears busy and done, and the TDR then reads
  // the results as 0, so a finished run must be read out before rst_n is asserted. fail is written as an
  // expression rather than an if, to let an unknown compare in a four-state simulation show up as an
  // unknown fail bit.
  assign first_failure = busy && !fail && collar_fail != '0;

  always_ff @(posedge clk) begin
    if (start && !busy && rst_n) begin
      fail <= 1'b0;
      fail_macro <= 3'd0;
      fail_addr <= 7'd0;
    end else begin
      fail <= fail || (busy && collar_fail != '0);
      if (first_failure) begin
        fail_macro <= first_macro;
        fail_addr <= collar_address;
      end
    end
  end

endmodule
