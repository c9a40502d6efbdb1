`timescale 1ns/1ps

module hsr_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  real          period_ns,
  input  logic [3:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arlock,
  input  logic [3:0]   axi_arcache,
  input  logic [2:0]   axi_arprot,
  input  logic [3:0]   axi_arqos,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [3:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  input  logic         checks_on,
  input  int           arready_percent,
  input  int           rvalid_percent,
  input  int           latency,
  input  logic [39:0]  error_low,              // beats in [error_low, error_high) answer SLVERR
  input  logic [39:0]  error_high,
  output int           outstanding,
  output int           outstanding_peak
);
  import hsr_tb_pkg::*;

  localparam int MAX_OUTSTANDING = 16;

  typedef struct {
    bit [39:0] address;
    int        length;
    longint    due;
  } burst_t;

  burst_t bursts [$];
  int     beat = 0;
  longint cycle = 0;
  bit     ar_fire = 0;
  bit     r_fire = 0;

  random_source stall_random = new(64'h5157_A11);

  initial begin
    axi_arready = 0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 0;
    axi_rvalid = 0;
    outstanding = 0;
    outstanding_peak = 0;
  end

  function automatic bit beat_error(bit [39:0] address);
    return address >= error_low && address < error_high;
  endfunction

  // DRIVE ON THE FALLING EDGE, SAMPLE A QUARTER PERIOD LATER
  always begin
    @(negedge clk);
    cycle++;
    drive();
    #(period_ns * 0.25);
    sample();
  end

  task automatic drive();
    bit [39:0] address;
    if (!rst_n) begin
      axi_arready = 0;
      axi_rvalid = 0;
      return;
    end

    axi_arready = stall_random.chance(arready_percent);

    if (axi_rvalid && !r_fire)
      return;
    if (r_fire) begin
      if (beat == bursts[0].length) begin
        void'(bursts.pop_front());
        beat = 0;
      end else begin
        beat++;
      end
    end
    axi_rvalid = 0;
    if (bursts.size() > 0 && bursts[0].due <= cycle && stall_random.chance(rvalid_percent)) begin
      address = bursts[0].address + 40'(32 * beat);
      axi_rvalid = 1;
      axi_rid = '0;
      axi_rdata = beat_data(address);
      axi_rresp = beat_error(address) ? 2'b10 : 2'b00;
      axi_rlast = beat == bursts[0].length;
    end
  endtask

  task automatic sample();
    burst_t burst;
    ar_fire = 0;
    r_fire = 0;

    // The fabric is reset with the unit, so bursts in flight are lost.
    if (!rst_n) begin
      bursts.delete();
      beat = 0;
      outstanding = 0;
      return;
    end

    ar_fire = axi_arvalid && axi_arready;
    r_fire = axi_rvalid && axi_rready;

    if (checks_on) begin
      if (axi_arid != 4'h0 || axi_arsize != 3'd5 || axi_arburst != 2'b01 || axi_arlock != 1'b0
          || axi_arcache != 4'b0011 || axi_arprot != 3'b000 || axi_arqos != 4'h0)
        report_error($sformatf("AR constant fields: id %h size %h burst %h lock %b cache %h prot %h qos %h",
                               axi_arid, axi_arsize, axi_arburst, axi_arlock, axi_arcache, axi_arprot,
                               axi_arqos));
    end

    if (ar_fire) begin
      if (axi_araddr[4:0] != 0)
        report_error($sformatf("AR address %h not aligned to 32 bytes", axi_araddr));
      if (int'(axi_araddr[11:0]) + 32 * (int'(axi_arlen) + 1) > 4096)
        report_error($sformatf("AR burst at %h length %0d crosses a 4 KB boundary", axi_araddr,
                               int'(axi_arlen) + 1));
      burst.address = axi_araddr;
      burst.length = int'(axi_arlen);
      burst.due = cycle + latency;
      bursts.push_back(burst);
      outstanding++;
      if (outstanding > outstanding_peak)
        outstanding_peak = outstanding;
      if (outstanding > MAX_OUTSTANDING)
        report_error($sformatf("%0d AXI bursts outstanding, above %0d", outstanding, MAX_OUTSTANDING));
    end

    if (r_fire && axi_rlast)
      outstanding--;
  endtask

endmodule
