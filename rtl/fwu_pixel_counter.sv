// Pixel coordinate in 8x8 tile order, with partial tiles at the right and bottom edges
module fwu_pixel_counter #(
  parameter logic [10:0] RESTART_X = 11'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        advance,
  input  logic [10:0] width_m1,
  input  logic [10:0] height_m1,
  output logic [10:0] x,
  output logic [10:0] y,
  output logic        first,
  output logic        last
);

  logic        row_end;
  logic        column_end;
  logic        frame_right;
  logic [10:0] x_step;
  logic [10:0] y_step;
  logic [10:0] x_next;
  logic [10:0] y_next;
  logic        count_clk;

  // Position in the tile
  assign frame_right = x == width_m1;
  assign row_end = (x[2:0] == 3'd7) | frame_right;
  assign column_end = (y[2:0] == 3'd7) | (y == height_m1);
  assign first = (x == 11'd0) & (y == 11'd0);
  assign last = frame_right & (y == height_m1);
  assign x_step = x + 11'd1;
  assign y_step = y + 11'd1;

  // Next pixel
  always_comb begin
    x_next = x_step;
    y_next = y;
    if (row_end & !column_end) begin
      x_next = {x[10:3], 3'd0};
      y_next = y_step;
    end else if (row_end & !frame_right) begin
      y_next = {y[10:3], 3'd0};
    end else if (row_end) begin
      x_next = 11'd0;
      y_next = y_step;
    end
  end

  fwu_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (restart | advance | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      x <= 11'd0;
      y <= 11'd0;
    end else if (restart) begin
      x <= RESTART_X;
      y <= 11'd0;
    end else begin
      x <= x_next;
      y <= y_next;
    end
  end

endmodule
