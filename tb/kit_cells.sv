/* verilator lint_off DECLFILENAME */
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module DLLx1_ASAP7_75t_R (
  output logic Q,
  input  logic D,
  input  logic CLK
);

  logic data_latched;

  always_latch begin
    if (!CLK) begin
      data_latched = D;
    end
  end

  assign Q = data_latched;

endmodule
