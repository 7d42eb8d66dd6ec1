// Consistency unit. Each sample reads its four backward-flow words and one confidence word from five SRAMs, once,
// in the cycle after the input register. The backward flow b is interpolated at the warped position and the sample
// is flagged occluded when |f+b|^2 exceeds (alpha * (|f|^2 + |b|^2) >> 16) + beta, which zeroes its confidence.
// Refill beats are staged and written in cycles without a sample read.
module fwu_consistency (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out,
  input  logic         stall,
  input  logic         sample_valid,
  input  logic [31:0]  sample_addr,
  input  logic [1:0]   sample_rotate,
  input  logic [51:0]  sample_weight,
  input  logic [31:0]  sample_flow,
  input  logic [7:0]   sample_conf_addr,
  input  logic [1:0]   sample_conf_byte,
  input  logic         sample_clamped,
  input  logic [15:0]  cfg_alpha,
  input  logic [31:0]  cfg_beta,
  output logic         oof_strobe,
  output logic         result_occluded,
  output logic [7:0]   result_confidence,
  input  logic         refill_valid,
  output logic         refill_ready,
  input  logic         refill_kind,
  input  logic [3:0]   refill_slot,
  input  logic [2:0]   refill_beat,
  input  logic [255:0] refill_data
);

  logic         rst_n_q;
  logic         pipe_enable;
  logic         pipe_clk;

  logic         s8_valid;
  logic [31:0]  s8_addr;
  logic [1:0]   s8_rotate;
  logic [51:0]  s8_weight;
  logic [31:0]  s8_flow;
  logic [7:0]   s8_conf_addr;
  logic [1:0]   s8_conf_byte;
  logic [8:0]   cfg_alpha_one;
  logic [8:0]   cfg_alpha_two;
  logic [8:0]   cfg_alpha_negative;
  logic [8:0]   alpha_one;
  logic [8:0]   alpha_two;
  logic [8:0]   alpha_negative;
  logic [31:0]  beta;
  logic [16:8]  clamp_flag;

  logic         read_now;
  logic         flow_write;
  logic [7:0]   flow_write_addr;
  logic [127:0] flow_write_data;
  logic         conf_write;
  logic [7:0]   conf_write_addr;
  logic [31:0]  conf_write_data;
  logic         flow_ce;
  logic         flow_we;
  logic [7:0]   flow_addr [4];
  logic [31:0]  flow_rdata [4];
  logic         conf_ce;
  logic         conf_we;
  logic [7:0]   conf_addr;
  logic [31:0]  conf_rdata;

  logic [1:0]   s9_rotate;
  logic [1:0]   s9_conf_byte;
  logic [51:0]  s9_weight;
  logic [31:0]  s9_flow;
  logic [27:0]  s9_weight_one;
  logic [27:0]  s9_weight_two;
  logic [27:0]  s9_weight_negative;
  logic [27:0]  s10_weight_one;
  logic [27:0]  s10_weight_two;
  logic [27:0]  s10_weight_negative;
  logic [31:0]  s10_flow;

  logic         read_done;
  logic [127:0] rotated_flow;
  logic [127:0] neighbor_flow;
  logic [7:0]   read_confidence;
  logic [7:0]   s11_confidence;
  logic [7:0]   s12_confidence;

  logic [48:0]  threshold_base;
  logic [15:0]  back_x;
  logic [15:0]  back_y;
  logic [16:0]  sum_x;
  logic [16:0]  sum_y;

  assign scan_out = '0;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Pipeline clock, forced on during reset
  assign pipe_enable = !stall | !rst_n_q;

  fwu_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Input register
  always_ff @(posedge pipe_clk) begin
    if (!rst_n_q) begin
      s8_valid <= 1'b0;
    end else begin
      s8_valid <= sample_valid;
    end
  end

  // alpha is registered as Booth digits, the form that both of its products take.
  fwu_booth_digits #(
    .WIDTH (16)
  ) u_alpha_digits (
    .multiplier (cfg_alpha),
    .one        (cfg_alpha_one),
    .two        (cfg_alpha_two),
    .negative   (cfg_alpha_negative)
  );

  always_ff @(posedge pipe_clk) begin
    s8_addr <= sample_addr;
    s8_rotate <= sample_rotate;
    s8_weight <= sample_weight;
    s8_flow <= sample_flow;
    s8_conf_addr <= sample_conf_addr;
    s8_conf_byte <= sample_conf_byte;
    alpha_one <= cfg_alpha_one;
    alpha_two <= cfg_alpha_two;
    alpha_negative <= cfg_alpha_negative;
    beta <= cfg_beta;
  end

  // Clamp flag to oof_strobe
  // The flag stops at S17, two stages ahead of the result register. The A1 change takes it from oof_strobe
  // through spare flops into the occlusion bit, so the name and the stage must stay as they are.
  always_ff @(posedge pipe_clk) begin
    if (!rst_n_q) begin
      clamp_flag <= '0;
      oof_strobe <= 1'b0;
    end else begin
      clamp_flag[8] <= sample_valid & sample_clamped;
      clamp_flag[16:9] <= clamp_flag[15:8];
      oof_strobe <= clamp_flag[16];
    end
  end

  // Refill staging
  fwu_unit_refill u_refill (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .refill_valid    (refill_valid),
    .refill_ready    (refill_ready),
    .refill_kind     (refill_kind),
    .refill_slot     (refill_slot),
    .refill_beat     (refill_beat),
    .refill_data     (refill_data),
    .read_now        (read_now),
    .flow_write      (flow_write),
    .flow_write_addr (flow_write_addr),
    .flow_write_data (flow_write_data),
    .conf_write      (conf_write),
    .conf_write_addr (conf_write_addr),
    .conf_write_data (conf_write_data)
  );

  // SRAM access, read first
  // A frozen sample must not read again, so ce takes the stall directly. The frozen cycles are then free for
  // refill writes, which the freeze itself may be waiting for.
  assign read_now = s8_valid & !stall;

  assign flow_ce = read_now | flow_write;
  assign flow_we = flow_write & !read_now;
  assign conf_ce = read_now | conf_write;
  assign conf_we = conf_write & !read_now;
  assign conf_addr = read_now ? s8_conf_addr : conf_write_addr;

  for (genvar b = 0; b < 4; b++) begin : g_flow_bank
    assign flow_addr[b] = read_now ? s8_addr[8*b +: 8] : flow_write_addr;

    fwu_sram_256x32 u_flow_bank (
      .clk   (clk),
      .ce    (flow_ce),
      .we    (flow_we),
      .addr  (flow_addr[b]),
      .wdata (flow_write_data[32*b +: 32]),
      .rdata (flow_rdata[b])
    );
  end

  fwu_sram_256x32 u_conf_bank (
    .clk   (clk),
    .ce    (conf_ce),
    .we    (conf_we),
    .addr  (conf_addr),
    .wdata (conf_write_data),
    .rdata (conf_rdata)
  );

  always_ff @(posedge pipe_clk) begin
    s9_rotate <= s8_rotate;
    s9_conf_byte <= s8_conf_byte;
    s9_weight <= s8_weight;
    s9_flow <= s8_flow;
  end

  // Weights as Booth digits
  for (genvar n = 0; n < 4; n++) begin : g_weight_digits
    fwu_booth_digits #(
      .WIDTH (13)
    ) u_digits (
      .multiplier (s9_weight[13*n +: 13]),
      .one        (s9_weight_one[7*n +: 7]),
      .two        (s9_weight_two[7*n +: 7]),
      .negative   (s9_weight_negative[7*n +: 7])
    );
  end

  always_ff @(posedge pipe_clk) begin
    s10_weight_one <= s9_weight_one;
    s10_weight_two <= s9_weight_two;
    s10_weight_negative <= s9_weight_negative;
    s10_flow <= s9_flow;
  end

  // Read-data register
  // It runs on the ungated clock and loads in the cycle after a real read, stall or not, because the macro output
  // is only valid until the next edge. S9 holds the sample's rotation and byte select during that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_now;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_rotate
    assign rotated_flow[32*n +: 32] = flow_rdata[2'(n) ^ s9_rotate];
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      neighbor_flow <= rotated_flow;
      read_confidence <= conf_rdata[8*s9_conf_byte +: 8];
    end
  end

  always_ff @(posedge pipe_clk) begin
    s11_confidence <= read_confidence;
    s12_confidence <= s11_confidence;
  end

  // Forward-flow part of the threshold, started during the read
  fwu_threshold_base u_threshold_base (
    .pipe_clk       (pipe_clk),
    .forward_flow   (s8_flow),
    .alpha_one      (alpha_one),
    .alpha_two      (alpha_two),
    .alpha_negative (alpha_negative),
    .beta           (beta),
    .base           (threshold_base)
  );

  // Backward flow at the sample
  fwu_flow_interp u_interp_x (
    .pipe_clk        (pipe_clk),
    .neighbor        ({neighbor_flow[111:96], neighbor_flow[79:64], neighbor_flow[47:32], neighbor_flow[15:0]}),
    .weight_one      (s10_weight_one),
    .weight_two      (s10_weight_two),
    .weight_negative (s10_weight_negative),
    .forward         (s10_flow[15:0]),
    .back            (back_x),
    .total           (sum_x)
  );

  fwu_flow_interp u_interp_y (
    .pipe_clk        (pipe_clk),
    .neighbor        ({neighbor_flow[127:112], neighbor_flow[95:80], neighbor_flow[63:48], neighbor_flow[31:16]}),
    .weight_one      (s10_weight_one),
    .weight_two      (s10_weight_two),
    .weight_negative (s10_weight_negative),
    .forward         (s10_flow[31:16]),
    .back            (back_y),
    .total           (sum_y)
  );

  // Occlusion and confidence
  fwu_occlusion_compare u_occlusion_compare (
    .pipe_clk          (pipe_clk),
    .alpha_one         (alpha_one),
    .alpha_two         (alpha_two),
    .alpha_negative    (alpha_negative),
    .back_x            (back_x),
    .back_y            (back_y),
    .sum_x             (sum_x),
    .sum_y             (sum_y),
    .base              (threshold_base),
    .confidence        (s12_confidence),
    .result_occluded   (result_occluded),
    .result_confidence (result_confidence)
  );

endmodule
