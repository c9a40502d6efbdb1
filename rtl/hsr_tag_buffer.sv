// Tag buffer: two banks of two macros, masked writes from the winner stage and reads for the scanner.
module hsr_tag_buffer #(
  parameter int LANES = 8
) (
  input  logic                   clk,

  // WINNER STAGE
  input  logic                   tag_write,
  input  logic                   tag_write_bank,
  input  logic                   tag_write_slice,
  input  logic [6:0]             tag_write_addr,
  input  logic [LANES-1:0]       tag_write_mask,
  input  logic [LANES-1:0][15:0] tag_write_data,

  // SCANNER
  input  logic                   scan_read,
  input  logic                   scan_read_bank,
  input  logic [6:0]             scan_read_addr,
  output logic [7:0]             scan_covered,
  output logic [7:0][9:0]        scan_index,

  // TAG MACROS
  output logic [3:0]             tag_ren,
  output logic [6:0]             tag_raddr,
  input  logic [3:0][63:0]       tag_rdata,
  output logic [3:0]             tag_wen,
  output logic [6:0]             tag_waddr,
  output logic [3:0][63:0]       tag_wdata,
  output logic [3:0][63:0]       tag_wmask
);

  // Macro 2b+q of bank b holds pixels 4q to 4q+3 of each segment.

  // WRITE PORT
  for (genvar r = 0; r < 4; r++) begin : g_macro
    assign tag_wen[r] = tag_write
                     && tag_write_bank == 1'(r / 2)
                     && (LANES == 8 || tag_write_slice == 1'(r % 2));
    assign tag_ren[r] = scan_read && scan_read_bank == 1'(r / 2);

    for (genvar p = 0; p < 4; p++) begin : g_pixel
      assign tag_wdata[r][16 * p +: 16] = tag_write_data[(4 * (r % 2) + p) % LANES];
      assign tag_wmask[r][16 * p +: 16] = {16{tag_write_mask[(4 * (r % 2) + p) % LANES]}};
    end
  end

  assign tag_waddr = tag_write_addr;

  // READ PORT
  assign tag_raddr = scan_read_addr;

  // READ DATA
  // Visibility depends on the covered bit and the index alone, so the pass
  // type bits are not read back.
  logic             read_bank;
  logic [1:0][63:0] bank_rdata;
  logic [7:0]       covered_next;
  logic [7:0][9:0]  index_next;

  assign bank_rdata = read_bank ? tag_rdata[3:2] : tag_rdata[1:0];

  for (genvar j = 0; j < 8; j++) begin : g_tag
    assign covered_next[j] = bank_rdata[j / 4][16 * (j % 4) + 15];
    assign index_next[j] = bank_rdata[j / 4][16 * (j % 4) +: 10];
  end

  always_ff @(posedge clk) begin
    read_bank <= scan_read_bank;
    scan_covered <= covered_next;
    scan_index <= index_next;
  end

endmodule
