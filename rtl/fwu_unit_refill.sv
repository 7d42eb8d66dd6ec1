// Consistency unit refill: one staged beat, written into the SRAMs in cycles without a sample read
module fwu_unit_refill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         refill_valid,
  output logic         refill_ready,
  input  logic         refill_kind,
  input  logic [3:0]   refill_slot,
  input  logic [2:0]   refill_beat,
  input  logic [255:0] refill_data,
  input  logic         read_now,
  output logic         flow_write,
  output logic [7:0]   flow_write_addr,
  output logic [127:0] flow_write_data,
  output logic         conf_write,
  output logic [7:0]   conf_write_addr,
  output logic [31:0]  conf_write_data
);

  logic         accept;
  logic         staged;
  logic         staged_next;
  logic         landed;
  logic         last_write;
  logic [2:0]   write_index;
  logic         buffer_enable;
  logic         buffer_clk;
  logic         staged_kind;
  logic [3:0]   staged_slot;
  logic [2:0]   staged_beat;
  logic [255:0] staged_data;

  assign accept = refill_valid & refill_ready;
  assign landed = staged & !read_now;

  // Two quads per backward-flow beat, eight words per confidence beat
  assign last_write = staged_kind ? (write_index == 3'd7) : (write_index == 3'd1);

  always_comb begin
    staged_next = staged;
    if (accept) begin
      staged_next = 1'b1;
    end else if (landed && last_write) begin
      staged_next = 1'b0;
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
      write_index <= 3'd0;
      refill_ready <= 1'b0;
    end else begin
      staged <= staged_next;
      refill_ready <= !staged_next;
      if (accept) begin
        write_index <= 3'd0;
      end else if (landed) begin
        write_index <= write_index + 3'd1;
      end
    end
  end

  // Staging buffer
  assign buffer_enable = accept | !rst_n;

  fwu_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_enable),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    staged_kind <= refill_kind;
    staged_slot <= refill_slot;
    staged_beat <= refill_beat;
    staged_data <= refill_data;
  end

  // Write requests
  assign flow_write = staged & !staged_kind;
  assign flow_write_addr = {staged_slot, staged_beat, write_index[0]};
  assign flow_write_data = write_index[0] ? staged_data[255:128] : staged_data[127:0];

  assign conf_write = staged & staged_kind;
  assign conf_write_addr = {staged_slot, staged_beat[0], write_index};
  assign conf_write_data = staged_data[32*write_index +: 32];

endmodule
