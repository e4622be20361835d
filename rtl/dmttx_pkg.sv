// ============================================================================
// dmttx_pkg.sv    shared sizes, schedule and bank mappings
// ============================================================================

// The built size, in complex points a cycle: 2 for the dmttx block, 4 for the
// derivative dmttx4, whose design description defines DMTTX_POINTS.
`ifndef DMTTX_POINTS
`define DMTTX_POINTS 2
`endif

package dmttx_pkg;

  // Sizes
  localparam int POINTS_BUILT = `DMTTX_POINTS;
  localparam int SAMPLE_BITS = 14;
  localparam int POINT_BITS  = 14;
  localparam int ZIN_BITS    = 15;
  localparam int GAIN_BITS   = 12;
  localparam int ORDER_BITS  = 3;
  localparam int TONES       = 128;
  localparam int DAC_BITS    = 8;

  // Schedule, in cycles from the pair start t0
  localparam int PAIR_WRITE_TAIL = 6;
  localparam int PASS1_START     = 7;

  // A symbol ends with the group of its last tone, or with group 1 when that
  // is group 0, so that the end is always booked from the group before it.
  function automatic logic [4:0] final_group(input logic [6:0] last_tone);
    return (last_tone[6:2] == 5'd0) ? 5'd1 : last_tone[6:2];
  endfunction

  // Bank mappings
  function automatic logic [1:0] pair_bank(input logic [6:0] k);
    return k[1:0] + k[5:4];
  endfunction

  function automatic logic [4:0] pair_addr(input logic [6:0] k);
    return k[6:2];
  endfunction

  function automatic logic [1:0] mid_bank(input logic [3:0] k1, input logic [3:0] n2);
    return k1[1:0] + n2[3:2];
  endfunction

  function automatic logic [4:0] mid_addr(input logic [3:0] k1, input logic [3:0] n2);
    return {k1[2], n2};
  endfunction

  function automatic logic [1:0] out_bank(input logic [6:0] m);
    return m[1:0] + m[6:5];
  endfunction

  function automatic logic [4:0] out_addr(input logic [6:0] m);
    return m[6:2];
  endfunction

endpackage
