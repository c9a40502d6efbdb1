// Read-data compare for one macro under BIST.
module hsr_mbist_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        check,
  input  logic [63:0] expect_data,
  input  logic [63:0] rdata,
  output logic        fail
);

  // Read data leaves the macro 0.24 ns into the cycle at the slow corner. The 64-bit compare fits in the
  // rest of the cycle, and only its result is registered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else begin
      fail <= check && (rdata != expect_data);
    end
  end

endmodule
