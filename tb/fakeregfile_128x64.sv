module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // FAILURE INJECTION
  // The testbench names the failing instance by the end of its path, because it may not reach into the
  // design
  bit    fault_armed;
  int    fault_address;
  int    fault_bit;
  string instance_path;
  string fault_target;
  bit    mask_fault_armed;                // +bist_mask_macro: one write-mask bit stuck at 1
  int    mask_fault_bit;
  string mask_fault_target;

  // Netlists name a flattened instance with an escaped name, which may carry a u_ prefix of its own
  // (u_u_tag_ram2.u_macro for u_tag_ram2.u_macro), so names are compared part by part.
  function automatic bit path_ends_with(input string path, input string target);
    string path_rest;
    string target_rest;
    string path_part;
    string target_part;
    int path_dot;
    int target_dot;
    path_rest = path;
    target_rest = target;
    if (target_rest.len() == 0) begin
      return 1'b0;
    end
    while (target_rest.len() > 0) begin
      target_dot = last_dot(target_rest);
      path_dot = last_dot(path_rest);
      target_part = target_rest.substr(target_dot + 1, target_rest.len() - 1);
      path_part = path_rest.substr(path_dot + 1, path_rest.len() - 1);
      if (path_part.len() > 1 && path_part[path_part.len() - 1] == " ") begin
        path_part = path_part.substr(0, path_part.len() - 2);
      end
      if (path_part.len() > 1 && path_part[0] == "\\") begin
        path_part = path_part.substr(1, path_part.len() - 1);
      end
      if (path_part != target_part && path_part != {"u_", target_part}) begin
        return 1'b0;
      end
      if (target_dot < 0) begin
        target_rest = "";
      end else begin
        target_rest = target_rest.substr(0, target_dot - 1);
      end
      if (path_dot < 0) begin
        path_rest = "";
      end else begin
        path_rest = path_rest.substr(0, path_dot - 1);
      end
    end
    return 1'b1;
  endfunction

  function automatic int last_dot(input string name);
    int dot;
    dot = -1;
    for (int position = 0; position < name.len(); position++) begin
      if (name[position] == ".") begin
        dot = position;
      end
    end
    return dot;
  endfunction

  // Locals of the initial block would put %m one scope lower in Icarus
  initial begin
    fault_armed = 1'b0;
    fault_address = 0;
    fault_bit = 0;
    instance_path = $sformatf("%m");
    if ($value$plusargs("bist_fail_macro=%s", fault_target)) begin
      fault_armed = path_ends_with(instance_path, fault_target);
    end
    if (fault_armed) begin
      if (!$value$plusargs("bist_fail_addr=%d", fault_address)) begin
        $fatal(1, "%m: +bist_fail_macro needs +bist_fail_addr");
      end
      void'($value$plusargs("bist_fail_bit=%d", fault_bit));
      if (fault_address < 0 || fault_address > 127 || fault_bit < 0 || fault_bit > 63) begin
        $fatal(1, "%m: fault address %0d or bit %0d out of range", fault_address, fault_bit);
      end
      $display("fakeregfile_128x64: %s address %0d bit %0d stuck at 1", instance_path, fault_address, fault_bit);
    end
    mask_fault_armed = 1'b0;
    mask_fault_bit = 0;
    if ($value$plusargs("bist_mask_macro=%s", mask_fault_target)) begin
      mask_fault_armed = path_ends_with(instance_path, mask_fault_target);
    end
    if (mask_fault_armed) begin
      void'($value$plusargs("bist_mask_bit=%d", mask_fault_bit));
      if (mask_fault_bit < 0 || mask_fault_bit > 63) begin
        $fatal(1, "%m: write-mask fault bit %0d out of range", mask_fault_bit);
      end
      $display("fakeregfile_128x64: %s write-mask bit %0d stuck at 1", instance_path, mask_fault_bit);
    end
  end

  function automatic logic [63:0] write_mask(input logic [63:0] mask);
    logic [63:0] effective;
    effective = mask;
    if (mask_fault_armed) begin
      effective[mask_fault_bit] = 1'b1;
    end
    return effective;
  endfunction

  function automatic logic [63:0] stored_word(input logic [6:0] address);
    logic [63:0] word;
    word = memory[address];
    if (fault_armed && address == 7'(fault_address)) begin
      word[fault_bit] = 1'b1;
    end
    return word;
  endfunction

  // READ PORT
  // A read and a write of one address on one edge are undefined in the macro. Return the inverse of the
  // old word to expose a missing forward.
  always_ff @(posedge rclk) begin
    if ($isunknown(ren_in) || (ren_in && $isunknown(raddr_in))) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      if (wclk && wen_in && waddr_in == raddr_in) begin
        rdata_out <= ~stored_word(raddr_in);
      end else begin
        rdata_out <= stored_word(raddr_in);
      end
    end
  end

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (int row = 0; row < 128; row++) begin
        memory[row] <= 'x;
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~write_mask(wmask_in)) | (wdata_in & write_mask(wmask_in));
    end
  end

endmodule
