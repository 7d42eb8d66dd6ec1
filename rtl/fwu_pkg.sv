// Interpolation lanes per warp slice. Four lanes take four passes over the slice's 16 channels.
package fwu_pkg;

  localparam int LANES = 4;
  localparam int PASSES = 16 / LANES;

endpackage
