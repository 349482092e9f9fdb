// Round and saturate

module txp_round_sat (
  input  logic [39:14] sum,
  input  logic sum_flag,
  output logic [17:0] result,
  output logic flag
);

  logic [25:0] rounded;
  logic overflow;

  // The MAC row preloads 2^13 into every dot product, so the sum without
  // its 14 fraction bits is already rounded half up.
  assign rounded = sum;

  // clamp to 18 bits
  assign overflow = rounded[25:17] != {9{rounded[25]}};
  assign result = overflow ? {rounded[25], {17{!rounded[25]}}} : rounded[17:0];
  assign flag = overflow || sum_flag;

endmodule
