// Sizes and fixed latencies shared by the lane tile and the strip
package bic_pkg;

  // one serial transform pipeline per sideband
  localparam int TRANSFORM_DATAPATHS = 2;

  // number formats
  localparam int SAMPLE_WIDTH = 12;
  localparam int COMPLEX_WIDTH = 2 * SAMPLE_WIDTH;
  localparam int DECISION_WIDTH = 4;
  localparam int LANE_COUNT = 16;

  // Every latency below is counted in clk cycles from t = 0, the cycle in
  // which seq_inv_first is high and row position 0 of an inverse frame is on
  // the rb_ pins. Row position t carries row br(t).

  // tile xi_out/xf_out register to the tile's xi_in/xf_in pins, both networks
  localparam int NET_LAT = 7;

  // xi_out carries column n2 at TILE_XI_LAT + n2
  localparam int TILE_XI_LAT = 26;

  // cfg_leak and cfg_shift are sampled at the end of this cycle
  localparam int TILE_CFG_LAT = 33;

  // xf_out carries the squarer output of column br(t) at TILE_XF_LAT + t
  localparam int TILE_XF_LAT = 57;

  // eq_rx/eq_tap of forward row k2 must be on the pins at TILE_EQ_LAT + k2
  localparam int TILE_EQ_LAT = 87;

  // res_dec/res_z follow an eq_ cycle (or an initial-slicing cycle) by this much
  localparam int TILE_RES_LAT = 4;

  // the forward frame enters the serial pipeline this long after its inverse rows
  localparam int FRAME_DISTANCE = 64;

endpackage
