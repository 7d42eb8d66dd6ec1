// Tiles of the four bilinear neighbors and which of them carry weight
module fwu_neighbor_tiles (
  input  logic [10:0] x0,
  input  logic [10:0] y0,
  input  logic        right,
  input  logic        down,
  output logic [31:0] tile_x,
  output logic [31:0] tile_y,
  output logic [3:0]  need
);

  logic [7:0] left_tile;
  logic [7:0] right_tile;
  logic [7:0] top_tile;
  logic [7:0] bottom_tile;

  // The right or lower neighbor may fall outside the frame only when it has no weight, so the
  // wrap of an 8-bit tile field never matters.
  assign left_tile = x0[10:3];
  assign right_tile = x0[10:3] + {7'd0, x0[2:0] == 3'd7};
  assign top_tile = y0[10:3];
  assign bottom_tile = y0[10:3] + {7'd0, y0[2:0] == 3'd7};

  assign tile_x = {right_tile, left_tile, right_tile, left_tile};
  assign tile_y = {bottom_tile, bottom_tile, top_tile, top_tile};
  assign need = {right & down, down, right, 1'b1};

endmodule
