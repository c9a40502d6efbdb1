// MBIST control and status register on TCK, with its crossings to clk.
module hsr_mbist_tdr (
  input  logic       tck,
  input  logic       ijtag_reset_n,
  input  logic       sel,
  input  logic       ce,
  input  logic       se,
  input  logic       ue,
  input  logic       si,
  output logic       so,
  input  logic       clk,
  input  logic       rst_n,
  output logic       bist_start,    // clk domain, one cycle
  input  logic       busy,
  input  logic       done,
  input  logic       fail,
  input  logic [2:0] fail_macro,
  input  logic [6:0] fail_addr
);

  localparam int LENGTH = 14;

  logic              start_request;   // update stage of bit 0
  logic              start_synced;
  logic              start_seen;
  logic              active;
  logic              done_delayed;
  logic              acknowledge;
  logic              acknowledge_synced;
  logic              active_synced;
  logic              done_synced;
  logic              pending;
  logic              busy_view;
  logic              done_view;
  logic [10:0]       result;
  logic [LENGTH-1:0] captured;
  logic [LENGTH-1:0] shift;

  // START TOWARD CLK
  // The request crosses as a level and its rising edge starts a run. A TAP reset clears the level,
  // and a falling edge starts nothing.
  hsr_sync u_start_sync (
    .clk(clk),
    .d(start_request),
    .q(start_synced)
  );

  // start_seen follows the synchronized request in every cycle, also while rst_n is low. A core reset
  // therefore aborts a run, and a request made before or during the reset never starts one afterwards.
  always_ff @(posedge clk) begin
    start_seen <= start_synced;
    acknowledge <= start_seen;
  end

  assign bist_start = rst_n && start_synced && !start_seen;

  // STATUS TOWARD TCK
  // active and done_delayed change on the edge that takes a start and acknowledge one edge later,
  // because TCK must see the new status by the time it sees the acknowledge. At most one of active and
  // done_delayed changes on any edge, which keeps every synchronized pair a state the engine passed
  // through. At a core reset active falls first and done_delayed a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= busy || done || bist_start;
    end
    done_delayed <= done && !bist_start;
  end

  hsr_sync #(
    .WIDTH(2)
  ) u_status_sync (
    .clk(tck),
    .d({active, done_delayed}),
    .q({active_synced, done_synced})
  );

  hsr_sync u_acknowledge_sync (
    .clk(tck),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  // A new request reads as busy until the acknowledge has crossed
  assign pending = start_request && !acknowledge_synced;
  assign busy_view = pending || (active_synced && !done_synced);
  assign done_view = !pending && active_synced && done_synced;

  // Results change only while the engine is busy and are stable whenever done_view is set
  assign result = done_view ? {fail_addr, fail_macro, fail} : '0;
  assign captured = {result, done_view, busy_view, start_request};

  // SHIFT AND UPDATE
  always_ff @(posedge tck or negedge ijtag_reset_n) begin
    if (!ijtag_reset_n) begin
      shift <= '0;
      start_request <= 1'b0;
    end else begin
      if (sel && ce) begin
        shift <= captured;
      end else if (sel && se) begin
        shift <= {si, shift[LENGTH-1:1]};
      end
      if (sel && ue) begin
        start_request <= shift[0];
      end
    end
  end

  assign so = shift[0];

endmodule
