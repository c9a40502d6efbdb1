package hsr_tb_pkg;

  // ERROR LOG
  int unsigned error_count = 0;
  int unsigned error_print_limit = 40;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= error_print_limit)
      $display("[%0t] error: %s", $time, message);
    else if (error_count == error_print_limit + 1)
      $display("[%0t] error: further errors not printed", $time);
  endfunction

  // RANDOM NUMBERS
  // A bench-owned generator keeps the stimulus identical when a simulator reseeds $urandom.
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      longint span;
      span = longint'(high) - longint'(low) + 1;
      return int'(longint'(low) + longint'(next()) % span);
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function bit [319:0] wide();
      bit [319:0] value;
      for (int i = 0; i < 10; i++)
        value[32 * i +: 32] = next();
      return value;
    endfunction
  endclass

  // MEMORY CONTENT
  function automatic bit [63:0] mix64(bit [63:0] value);
    /* verilator no_inline_task */
    bit [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic bit [255:0] beat_data(bit [39:0] address);
    /* verilator no_inline_task */
    bit [255:0] data;
    for (int w = 0; w < 4; w++)
      data[64 * w +: 64] = mix64({20'(w), 4'h5, address});
    return data;
  endfunction

endpackage
