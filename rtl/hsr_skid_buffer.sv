// Two-entry skid buffer with a registered ready and a registered output.
module hsr_skid_buffer #(
  parameter int WIDTH = 8,
  parameter int CLEAR_WIDTH = 0   // low output bits that reset to zero and change only with a valid entry
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int PLAIN_W = WIDTH - CLEAR_WIDTH;

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             skid_clock;
  logic             in_accept;
  logic             out_advance;
  logic             out_valid_next;
  logic             skid_valid_next;
  logic [WIDTH-1:0] out_data_next;

  assign in_accept = in_valid && in_ready;
  assign out_advance = !out_valid || out_ready;

  // CONTROL
  always_comb begin
    out_valid_next = out_valid;
    skid_valid_next = skid_valid;
    if (out_advance) begin
      out_valid_next = skid_valid || in_accept;
      skid_valid_next = 1'b0;
    end else if (in_accept) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

  // SKID REGISTER
  // It loads every cycle it is empty, so its enable never waits for in_valid
  hsr_clock_gate u_skid_gate (
    .clk(clk),
    .enable(!skid_valid),
    .scan_en(scan_en),
    .gclk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= in_data;
  end

  // OUTPUT REGISTER
  // Clock gates carry the output enable, so a late out_ready from a port reaches two gates instead of every bit
  assign out_data_next = skid_valid ? skid_data : in_data;

  generate
    if (PLAIN_W > 0) begin : g_plain
      logic               plain_clock;
      logic [PLAIN_W-1:0] plain_data;

      hsr_clock_gate u_plain_gate (
        .clk(clk),
        .enable(out_advance),
        .scan_en(scan_en),
        .gclk(plain_clock)
      );

      always_ff @(posedge plain_clock) begin
        plain_data <= out_data_next[WIDTH-1:CLEAR_WIDTH];
      end

      assign out_data[WIDTH-1:CLEAR_WIDTH] = plain_data;
    end

    if (CLEAR_WIDTH > 0) begin : g_clear
      logic                   clear_clock;
      logic [CLEAR_WIDTH-1:0] clear_data;

      hsr_clock_gate u_clear_gate (
        .clk(clk),
        .enable(!rst_n || (out_advance && out_valid_next)),
        .scan_en(scan_en),
        .gclk(clear_clock)
      );

      always_ff @(posedge clear_clock) begin
        if (!rst_n) begin
          clear_data <= '0;
        end else begin
          clear_data <= out_data_next[CLEAR_WIDTH-1:0];
        end
      end

      assign out_data[CLEAR_WIDTH-1:0] = clear_data;
    end
  endgenerate

endmodule
