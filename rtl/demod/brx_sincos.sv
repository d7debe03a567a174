// Quarter-wave sine table of 256 entries, sampled at the centre of each phase step.
module brx_sincos (
  input  logic [7:0]  address,
  output logic [9:0]  value             // 1023 sin(pi/2 (address + 1/2) / 256)
);

  typedef logic [9:0] table_t [256];

  // The entries are computed at elaboration by a Taylor series in 30-bit fixed point.
  function automatic logic [9:0] quarter_sine(input int index);
    longint angle;
    longint square;
    longint term;
    longint sum;
    angle  = (64'd1686629713 * longint'(2 * index + 1)) / 64'd512;
    square = (angle * angle) >>> 30;
    term   = angle;
    sum    = angle;
    for (int n = 1; n <= 6; n++) begin
      term = -((term * square) >>> 30) / longint'((2 * n) * (2 * n + 1));
      sum  = sum + term;
    end
    return 10'((64'd1023 * sum + (64'd1 << 29)) >>> 30);
  endfunction

  function automatic table_t build_table();
    table_t entries;
    for (int i = 0; i < 256; i++) begin
      entries[i] = quarter_sine(i);
    end
    return entries;
  endfunction

  localparam table_t TABLE = build_table();

  assign value = TABLE[address];

endmodule
