// Output stage. The receive register takes the five partition results, the next stage zeroes
// occluded pixels, and the output register pushes into a two-entry FIFO whose head drives the
// stream. Almost-full is the FIFO's second entry being taken: the stall follows a cycle later and
// samples are at least two stages apart, so at most one more push can arrive.
module fwu_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_ready,
  input  logic         scan_en,
  input  logic         stall,

  input  logic         result_valid,
  input  logic         result_first,
  input  logic         result_last,
  input  logic [511:0] result_data,
  input  logic         result_occluded,
  input  logic [7:0]   result_confidence,

  output logic         m_axis_warp_tvalid,
  input  logic         m_axis_warp_tready,
  output logic [511:0] m_axis_warp_tdata,
  output logic [9:0]   m_axis_warp_tuser,
  output logic         m_axis_warp_tlast,

  output logic         almost_full,
  output logic         empty,
  output logic         busy,
  output logic         frame_done
);

  logic         in_reset;
  logic         advance;

  logic         s20_valid;
  logic         s20_first;
  logic         s20_last;
  logic [511:0] s20_data;
  logic         s20_occluded;
  logic [7:0]   s20_confidence;
  logic         s21_valid;
  logic         s21_last;
  logic [511:0] s21_data;
  logic [9:0]   s21_user;
  logic         s22_valid;
  logic         s22_last_n;
  logic [511:0] s22_data_n;
  logic [9:0]   s22_user_n;

  logic         push;
  logic         pop;
  logic         head_valid;
  logic         tail_valid;
  logic         head_load;
  logic         tail_load;
  logic         tail_last;
  logic [511:0] tail_data;
  logic [9:0]   tail_user;
  logic         head_last_n;
  logic [511:0] head_data_n;
  logic [9:0]   head_user_n;

  logic         valid_clk;
  logic         s20_clk;
  logic         s21_clk;
  logic         s22_clk;
  logic         head_clk;
  logic         tail_clk;

  assign in_reset = !rst_n;
  assign advance = !stall;

  // Stage valid bits
  fwu_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (advance | in_reset),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      s20_valid <= 1'b0;
      s21_valid <= 1'b0;
      s22_valid <= 1'b0;
    end else begin
      s20_valid <= result_valid;
      s21_valid <= s20_valid;
      s22_valid <= s21_valid;
    end
  end

  assign empty = !(s20_valid | s21_valid | s22_valid);

  // Receive register S20
  fwu_clock_gate u_s20_gate (
    .clk         (clk),
    .enable      ((advance & result_valid) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (s20_clk)
  );

  always_ff @(posedge s20_clk) begin
    s20_first <= result_first;
    s20_last <= result_last;
    s20_data <= result_data;
    s20_occluded <= result_occluded;
    s20_confidence <= result_confidence;
  end

  // Mask S21
  fwu_clock_gate u_s21_gate (
    .clk         (clk),
    .enable      ((advance & s20_valid) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (s21_clk)
  );

  always_ff @(posedge s21_clk) begin
    s21_last <= s20_last;
    s21_data <= s20_data & {512{!s20_occluded}};
    s21_user <= {s20_first, s20_occluded, s20_confidence};
  end

  // Output register S22. It and the FIFO head hold their data inverted (the _n registers),
  // because the kit's only scan flop has a QN output and a plain copy costs an inverter a bit.
  fwu_clock_gate u_s22_gate (
    .clk         (clk),
    .enable      ((advance & s21_valid) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (s22_clk)
  );

  always_ff @(posedge s22_clk) begin
    s22_last_n <= !s21_last;
    s22_data_n <= ~s21_data;
    s22_user_n <= ~s21_user;
  end

  // Output FIFO: the head drives the stream, the tail catches a push while the head waits
  assign push = s22_valid & advance;
  assign pop = m_axis_warp_tvalid & m_axis_warp_tready;
  assign head_load = (push | tail_valid) & (!head_valid | pop);
  assign tail_load = push & head_valid & (tail_valid | !pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= push | tail_valid | (head_valid & !pop);
      tail_valid <= tail_load | (tail_valid & !pop);
    end
  end

  fwu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | in_reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (tail_valid) begin
      head_data_n <= ~tail_data;
    end else begin
      head_data_n <= s22_data_n;
    end
  end

  // Sideband reset, so that tuser and tlast are known from reset on
  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_user_n <= '1;
      head_last_n <= 1'b1;
    end else if (tail_valid) begin
      head_user_n <= ~tail_user;
      head_last_n <= !tail_last;
    end else begin
      head_user_n <= s22_user_n;
      head_last_n <= s22_last_n;
    end
  end

  assign m_axis_warp_tdata = ~head_data_n;
  assign m_axis_warp_tuser = ~head_user_n;
  assign m_axis_warp_tlast = !head_last_n;

  fwu_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load | in_reset),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_data <= ~s22_data_n;
    tail_user <= ~s22_user_n;
    tail_last <= !s22_last_n;
  end

  assign m_axis_warp_tvalid = head_valid & port_ready;
  assign almost_full = tail_valid;
  assign busy = head_valid;
  assign frame_done = pop & m_axis_warp_tlast;

endmodule
