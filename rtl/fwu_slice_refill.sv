// Warp slice refill: a beat comes as two bank words in consecutive cycles, even pixel first, and is
// written into two banks in one cycle without a sample read
module fwu_slice_refill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         refill_valid,
  input  logic [3:0]   refill_slot,
  input  logic [4:0]   refill_pair,
  input  logic [127:0] refill_data,
  input  logic         read,
  input  logic [31:0]  read_addr,
  output logic [3:0]   bank_ce,
  output logic [3:0]   bank_we,
  output logic [31:0]  bank_addr,
  output logic [255:0] write_data
);

  logic         even_clk;
  logic         odd_clk;
  logic         second;
  logic         pending;
  logic         write;
  logic         write_odd_row;
  logic [7:0]   write_addr;
  logic [127:0] even_data;
  logic [127:0] odd_data;

  // Even pixel, slot and pair
  fwu_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (refill_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    write_odd_row <= refill_pair[2];
    write_addr <= {refill_slot, refill_pair[4:3], refill_pair[1:0]};
    even_data <= refill_data;
  end

  // Odd pixel, in the cycle after the strobe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second <= 1'b0;
    end else begin
      second <= refill_valid;
    end
  end

  fwu_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (second | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge odd_clk) begin
    odd_data <= refill_data;
  end

  assign write_data = {odd_data, even_data};

  // Reads come at most every other cycle, so a beat that loses to a read lands in the next cycle.
  // That is three cycles after the strobe at the latest, one before the next beat can arrive.
  assign write = pending & !read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (second) begin
      pending <= 1'b1;
    end else if (write) begin
      pending <= 1'b0;
    end
  end

  // Bank ports
  for (genvar b = 0; b < 4; b++) begin : bank
    assign bank_we[b] = write & (write_odd_row == b[1]);
    assign bank_ce[b] = read | bank_we[b];
    assign bank_addr[8*b +: 8] = read ? read_addr[8*b +: 8] : write_addr;
  end

endmodule
