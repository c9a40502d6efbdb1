// IEEE 1149.1 test access port of the unit, with the IJTAG network controls.
module hsr_tap (
  input  logic       tck,
  input  logic       tms,
  input  logic       tdi,
  input  logic       trst_n,
  output logic       tdo,
  output logic       ijtag_reset_n,
  output logic       ijtag_sel,
  output logic       ijtag_ce,
  output logic       ijtag_se,
  output logic       ijtag_ue,
  output logic       ijtag_si,
  input  logic       ijtag_so,
  input  logic       clk,
  input  logic [7:0] status_sticky   // clk domain
);

  import hsr_pkg::IR_W;
  import hsr_pkg::IR_IDCODE;
  import hsr_pkg::IR_IJTAG_ACCESS;
  import hsr_pkg::IR_STATUS;
  import hsr_pkg::IDCODE_VALUE;

  // STATE CODES
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR_SCAN = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR_SCAN = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  logic [3:0]       state;
  logic [3:0]       next_state;
  logic             logic_reset;
  logic [IR_W-1:0]  ir_shift;
  logic [IR_W-1:0]  instruction;
  logic [31:0]      idcode_shift;
  logic             bypass_bit;
  logic [7:0]       status_launch;
  logic [7:0]       status_synced;
  logic [7:0]       status_shift;
  logic             select_idcode;
  logic             select_status;
  logic             select_bypass;
  logic             dr_out;
  logic             tdo_next;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default: next_state = TEST_LOGIC_RESET;
    endcase
  end

  // logic_reset is a flop of its own because it resets the network asynchronously, and a decode
  // of the state register could glitch between other states
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
      logic_reset <= 1'b1;
    end else begin
      state <= next_state;
      logic_reset <= next_state == TEST_LOGIC_RESET;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= '0;
      instruction <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[IR_W-1:1]};
      end
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end
    end
  end

  assign select_idcode = instruction == IR_IDCODE;
  assign select_status = instruction == IR_STATUS;
  assign select_bypass = !select_idcode && !select_status && !ijtag_sel;

  // STATUS CROSSING
  // Register the sticky bits on clk first. The crossing then starts at a flop, whatever logic the top
  // puts in front of them.
  always_ff @(posedge clk) begin
    status_launch <= status_sticky;
  end

  hsr_sync #(
    .WIDTH(8)
  ) u_status_sync (
    .clk(tck),
    .d(status_launch),
    .q(status_synced)
  );

  // DATA REGISTERS
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      idcode_shift <= '0;
      bypass_bit <= 1'b0;
      status_shift <= '0;
    end else begin
      if (state == CAPTURE_DR && select_idcode) begin
        idcode_shift <= IDCODE_VALUE;
      end else if (state == SHIFT_DR && select_idcode) begin
        idcode_shift <= {tdi, idcode_shift[31:1]};
      end
      if (state == CAPTURE_DR && select_status) begin
        status_shift <= status_synced;
      end else if (state == SHIFT_DR && select_status) begin
        status_shift <= {tdi, status_shift[7:1]};
      end
      if (state == CAPTURE_DR && select_bypass) begin
        bypass_bit <= 1'b0;
      end else if (state == SHIFT_DR && select_bypass) begin
        bypass_bit <= tdi;
      end
    end
  end

  // IJTAG NETWORK
  assign ijtag_reset_n = !logic_reset;
  assign ijtag_sel = instruction == IR_IJTAG_ACCESS;
  assign ijtag_ce = ijtag_sel && state == CAPTURE_DR;
  assign ijtag_se = ijtag_sel && state == SHIFT_DR;
  assign ijtag_ue = ijtag_sel && state == UPDATE_DR;
  assign ijtag_si = tdi;

  // TDO
  always_comb begin
    if (select_idcode) begin
      dr_out = idcode_shift[0];
    end else if (select_status) begin
      dr_out = status_shift[0];
    end else if (ijtag_sel) begin
      dr_out = ijtag_so;
    end else begin
      dr_out = bypass_bit;
    end
  end

  always_comb begin
    if (state == SHIFT_IR) begin
      tdo_next = ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_next = dr_out;
    end else begin
      tdo_next = 1'b0;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= tdo_next;
    end
  end

endmodule
