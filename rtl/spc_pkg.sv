`ifndef SPC_LANES
`define SPC_LANES 4
`endif

package spc_pkg;

  // ring map, most significant field first
  typedef struct packed {
    logic [15:0][7:0]   weight;
    logic signed [15:0] ymax;
    logic signed [15:0] ymin;
    logic [15:0]        dmax;
    logic [15:0]        gain_v;
    logic [15:0]        gain_u;
    logic signed [15:0] win_hi_v;
    logic signed [15:0] win_lo_v;
    logic signed [15:0] win_hi_u;
    logic signed [15:0] win_lo_u;
    logic signed [15:0] lever_v;
    logic signed [15:0] lever_u;
    logic [4:0][15:0]   bound_v;
    logic [4:0][15:0]   bound_u;
  } consts_t;

  localparam int RING_BITS = 464;
  localparam int MACROS = 14;

  // pair lanes, read by the testbench as well; each level sets SPC_LANES when it builds
  localparam int LANES = `SPC_LANES;

endpackage
