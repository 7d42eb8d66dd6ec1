// Warp slice refill: one buffered beat, written into two banks in a cycle without a sample read
module fwu_slice_refill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         refill_valid,
  input  logic [3:0]   refill_slot,
  input  logic [4:0]   refill_pair,
  input  logic [255:0] refill_data,
  input  logic         read,
  input  logic [31:0]  read_addr,
  output logic [3:0]   bank_ce,
  output logic [3:0]   bank_we,
  output logic [31:0]  bank_addr,
  output logic [255:0] write_data
);

  logic       buffer_clk;
  logic       pending;
  logic       write;
  logic       write_odd_row;
  logic [7:0] write_addr;

  fwu_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (refill_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  // Beat buffer
  always_ff @(posedge buffer_clk) begin
    write_odd_row <= refill_pair[2];
    write_addr <= {refill_slot, refill_pair[4:3], refill_pair[1:0]};
    write_data <= refill_data;
  end

  // Reads come at most every other cycle, so a beat that loses to a read lands in the next cycle.
  assign write = pending & !read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (refill_valid) begin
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
