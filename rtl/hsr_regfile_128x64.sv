// Wrapper of one 128x64 register file macro with its BIST collar mux.
module hsr_regfile_128x64 (
  input  logic        clk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,       // 1 = write this bit
  input  logic        bist_sel,    // 1 = BIST owns both ports
  input  logic        bist_ren,
  input  logic [6:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [6:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  input  logic [63:0] bist_wmask
);

  localparam int OBSERVE_BITS = 8;

  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;

  // COLLAR MUX
  assign macro_ren = bist_sel ? bist_ren : ren;
  assign macro_raddr = bist_sel ? bist_raddr : raddr;
  assign macro_wen = bist_sel ? bist_wen : wen;
  assign macro_waddr = bist_sel ? bist_waddr : waddr;
  assign macro_wdata = bist_sel ? bist_wdata : wdata;
  assign macro_wmask = bist_sel ? bist_wmask : wmask;

  // MACRO
  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .ren_in(macro_ren),
    .raddr_in(macro_raddr),
    .rdata_out(rdata),
    .wen_in(macro_wen),
    .waddr_in(macro_waddr),
    .wdata_in(macro_wdata),
    .wmask_in(macro_wmask)
  );

  // SCAN OBSERVATION
  // The mux outputs end at the macro, where scan capture cannot see them, and faults on the functional
  // legs and the write mask would go untested. These flops fold the 144 macro inputs into 8 parity bits
  // for scan capture. Nothing reads them in function, and keep holds them through synthesis.
  logic [143:0]            macro_inputs;
  logic [OBSERVE_BITS-1:0] observe_next;

  assign macro_inputs = {macro_ren, macro_raddr, macro_wen, macro_waddr, macro_wdata, macro_wmask};

  always_comb begin
    observe_next = '0;
    for (int i = 0; i < 144; i++) begin
      observe_next[i % OBSERVE_BITS] = observe_next[i % OBSERVE_BITS] ^ macro_inputs[i];
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [OBSERVE_BITS-1:0] observe;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    observe <= observe_next;
  end

endmodule
