// Core reset synchronizer, bypassed in test mode.
module hsr_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;

  // Both edges of the reset are taken on clk, because no ASAP7 scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    first_stage <= rst_n_async;
    second_stage <= first_stage;
  end

  // Scan drives the reset straight from the pin
  assign rst_n_sync = test_mode ? rst_n_async : second_stage;

endmodule
