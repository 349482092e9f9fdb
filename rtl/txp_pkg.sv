// Mulhouse-TXP constants

`ifndef TXP_MULTIPLIERS
`define TXP_MULTIPLIERS 10
`endif

package txp_pkg;

  // sizing
  parameter int MULTIPLIERS = `TXP_MULTIPLIERS;
  parameter int PRODUCTS = 79;
  parameter int II = (PRODUCTS + MULTIPLIERS - 1) / MULTIPLIERS;

  // port widths
  parameter int TRACK_BITS = 336;
  parameter int RECORD_BITS = 144;
  parameter int TILE_CHAINS = 4;
  parameter int TOP_CHAINS = 20;

  // tile reset offsets along a row
  function automatic int tile_offset(input int index);
    return (index < 4) ? index : index + 1;
  endfunction

endpackage
