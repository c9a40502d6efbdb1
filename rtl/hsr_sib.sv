// Segment insertion bit in front of one pipe's test data register.
module hsr_sib (
  input  logic tck,
  input  logic ijtag_reset_n,
  input  logic ijtag_sel,
  input  logic ijtag_ce,
  input  logic ijtag_se,
  input  logic ijtag_ue,
  input  logic ijtag_si,
  output logic ijtag_so,
  output logic host_sel,
  input  logic host_so
);

  logic shift_bit;
  logic open_bit;   // update stage, 1 = segment inserted

  // The segment sits between ijtag_si and the SIB bit, as in the segment insertion bit of
  // "Design of a secure test infrastructure", section I.1.4
  always_ff @(posedge tck or negedge ijtag_reset_n) begin
    if (!ijtag_reset_n) begin
      shift_bit <= 1'b0;
      open_bit <= 1'b0;
    end else if (ijtag_sel) begin
      if (ijtag_ce) begin
        shift_bit <= open_bit;
      end else if (ijtag_se) begin
        shift_bit <= open_bit ? host_so : ijtag_si;
      end
      if (ijtag_ue) begin
        open_bit <= shift_bit;
      end
    end
  end

  assign ijtag_so = shift_bit;
  assign host_sel = ijtag_sel && open_bit;

endmodule
