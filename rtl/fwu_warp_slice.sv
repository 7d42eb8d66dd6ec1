// Warp slice: bilinear samples of 16 feature channels from the cached tiles.
// Four banks hold the tiles split by pixel parity, and one read of every bank returns the 2x2
// neighborhood of a sample. The four words are put in neighbor order at the SRAM outputs and
// registered, and LANES lanes then take LANES channels per pass. Channels of the later passes wait in
// a holding register, and all passes meet in the result register seven advancing cycles after the
// input register.
module fwu_warp_slice #(
  parameter int LANES = fwu_pkg::LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,
  input  logic         stall,
  input  logic         sample_valid,
  input  logic [31:0]  sample_addr,
  input  logic [1:0]   sample_rotate,
  input  logic [51:0]  sample_weight,
  input  logic         refill_valid,
  input  logic [3:0]   refill_slot,
  input  logic [4:0]   refill_pair,
  input  logic [127:0] refill_data,
  output logic [127:0] result_data
);

  localparam int PASSES = (16 + LANES - 1) / LANES;
  localparam int PASS_BITS = 8 * LANES;
  localparam int HOLD_BITS = 8 * (16 - LANES);
  localparam int COLLECT_BITS = PASS_BITS * (PASSES - 1);

  // The last pass enters the lanes in cycle 14 + PASSES and must reach the result register at the
  // end of cycle 19, so the lane pipeline gets shorter as the passes get more. At four passes there
  // is no room for the operand register, and the operand select goes into the multiply stage.
  localparam int STAGES = 6 - PASSES;
  localparam int OPERAND_STAGE = (PASSES < 4) ? 1 : 0;
  localparam int LANE_STAGES = STAGES - OPERAND_STAGE;

  logic                       reset_n;
  logic                       in_reset;
  logic                       advance;
  logic                       read;
  logic                       read_done;

  logic                       s12_valid;
  logic [31:0]                s12_addr;
  logic [1:0]                 s12_rotate;
  logic [51:0]                s12_weight;
  logic                       s13_valid;
  logic [1:0]                 s13_rotate;
  logic [51:0]                s13_weight;
  logic                       s14_valid;
  logic [LANES-1:0]           s14_lane_valid;
  logic [51:0]                s14_weight;

  logic [3:0]                 bank_ce;
  logic [3:0]                 bank_we;
  logic [31:0]                bank_addr;
  logic [255:0]               write_data;
  logic [3:0][127:0]          bank_rdata;
  logic [3:0][127:0]          neighbor_word;
  logic [3:0][127:0]          read_data;

  logic [PASSES-1:0]          pass_valid;
  logic [PASSES-1:1]          later_valid;
  logic [3:0][HOLD_BITS-1:0]  hold_data;
  logic [LANES-1:0][31:0]     select_pixel;
  logic [LANES-1:0][31:0]     lane_pixel;
  logic [51:0]                lane_weight;
  logic [PASS_BITS-1:0]       lane_result;
  logic [STAGES-2:0]          lane_valid;
  logic [STAGES-2:0]          lane_last;
  logic                       exit_valid;
  logic                       exit_last;
  logic [COLLECT_BITS-1:0]    collect;
  logic [PASSES*PASS_BITS-1:0] pass_results;

  logic                       valid_clk;
  logic                       s12_clk;
  logic                       s13_clk;
  logic                       s14_clk;
  logic                       read_clk;
  logic                       hold_clk;
  logic [STAGES-2:0]          lane_clk;
  logic                       collect_clk;
  logic                       result_clk;

  assign scan_out = '0;

  // Partition reset register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign in_reset = !reset_n;
  assign advance = !stall;

  // Valid bits
  fwu_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (advance | in_reset),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  assign pass_valid = {later_valid, s14_valid};
  assign exit_valid = lane_valid[STAGES-2];
  assign exit_last = lane_last[STAGES-2];

  always_ff @(posedge valid_clk) begin
    if (!reset_n) begin
      s12_valid <= 1'b0;
      s13_valid <= 1'b0;
      later_valid <= '0;
      lane_valid <= '0;
      lane_last <= '0;
    end else begin
      s12_valid <= sample_valid;
      s13_valid <= s12_valid;
      later_valid <= pass_valid[PASSES-2:0];
      lane_valid[0] <= |pass_valid;
      lane_last[0] <= pass_valid[PASSES-1];
      for (int j = 1; j < STAGES - 1; j++) begin
        lane_valid[j] <= lane_valid[j-1];
        lane_last[j] <= lane_last[j-1];
      end
    end
  end

  // S14 valid and its lane copies
  // Each lane selects its operands on a copy of its own, because one register feeding all four lanes
  // missed setup at SS through its long buffer tree. Keep stops synthesis from merging the copies.
  (* keep *) always_ff @(posedge valid_clk) begin
    if (!reset_n) begin
      s14_valid <= 1'b0;
    end else begin
      s14_valid <= s13_valid;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : s14_copy
    (* keep *) always_ff @(posedge valid_clk) begin
      if (!reset_n) begin
        s14_lane_valid[l] <= 1'b0;
      end else begin
        s14_lane_valid[l] <= s13_valid;
      end
    end
  end

  // Input register
  fwu_clock_gate u_s12_gate (
    .clk         (clk),
    .enable      ((advance & sample_valid) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (s12_clk)
  );

  always_ff @(posedge s12_clk) begin
    s12_addr <= sample_addr;
    s12_rotate <= sample_rotate;
    s12_weight <= sample_weight;
  end

  // Bank read and refill writes
  assign read = s12_valid & advance;

  fwu_slice_refill u_refill (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .refill_valid (refill_valid),
    .refill_slot  (refill_slot),
    .refill_pair  (refill_pair),
    .refill_data  (refill_data),
    .read         (read),
    .read_addr    (s12_addr),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .write_data   (write_data)
  );

  for (genvar b = 0; b < 4; b++) begin : bank
    fwu_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[8*b +: 8]),
      .wdata (write_data[128*(b%2) +: 128]),
      .rdata (bank_rdata[b])
    );
  end

  fwu_clock_gate u_s13_gate (
    .clk         (clk),
    .enable      ((advance & s12_valid) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (s13_clk)
  );

  always_ff @(posedge s13_clk) begin
    s13_rotate <= s12_rotate;
    s13_weight <= s12_weight;
  end

  // The read-data register loads in the cycle after a real read, stalled or not, because bank
  // data is lost after the next edge without ce. S13 still holds the sample's rotation then.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read;
    end
  end

  fwu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done | in_reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Rotation to neighbor order
  for (genvar n = 0; n < 4; n++) begin : rotate
    assign neighbor_word[n] = bank_rdata[2'(n) ^ s13_rotate];
  end

  always_ff @(posedge read_clk) begin
    read_data <= neighbor_word;
  end

  fwu_clock_gate u_s14_gate (
    .clk         (clk),
    .enable      ((advance & s13_valid) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (s14_clk)
  );

  // S14 keeps the weights through the later passes, because the next sample reaches S14 only
  // after the last pass has entered the lanes.
  always_ff @(posedge s14_clk) begin
    s14_weight <= s13_weight;
  end

  // Holding register. The first pass copies the later channels here, because the next sample's
  // read may overwrite the read-data register during a freeze between the passes.
  fwu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      ((advance & |pass_valid[PASSES-2:0]) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  if (PASSES == 2) begin : hold_load
    always_ff @(posedge hold_clk) begin
      hold_data <= {read_data[3][127 -: HOLD_BITS],
                    read_data[2][127 -: HOLD_BITS],
                    read_data[1][127 -: HOLD_BITS],
                    read_data[0][127 -: HOLD_BITS]};
    end
  end else begin : hold_shift
    // Each later pass takes the lowest channels and shifts the rest down. A byte loads on the S14
    // valid copy of the lane that takes it.
    logic [HOLD_BITS-1:0] hold_first;

    for (genvar k = 0; k < HOLD_BITS / 8; k++) begin : hold_byte
      assign hold_first[8*k +: 8] = {8{s14_lane_valid[k % LANES]}};
    end

    for (genvar n = 0; n < 4; n++) begin : neighbor
      always_ff @(posedge hold_clk) begin
        hold_data[n] <= (hold_first & read_data[n][127 -: HOLD_BITS])
                      | (~hold_first & (hold_data[n] >> PASS_BITS));
      end
    end
  end

  // Lane operands
  for (genvar l = 0; l < LANES; l++) begin : operand
    for (genvar n = 0; n < 4; n++) begin : neighbor
      assign select_pixel[l][8*n +: 8] = s14_lane_valid[l] ? read_data[n][8*l +: 8]
                                                           : hold_data[n][8*l +: 8];
    end
  end

  // Lane stage clocks
  for (genvar j = 0; j < STAGES - 1; j++) begin : lane_stage
    logic stage_enable;

    if (j == 0) begin : from_entry
      assign stage_enable = |pass_valid;
    end else begin : from_stage
      assign stage_enable = lane_valid[j-1];
    end

    fwu_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      ((advance & stage_enable) | in_reset),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[j])
    );
  end

  // Operand register
  // The weights are registered with the pixels, because S14 may take the next sample while the last
  // pass is in the multiply stage.
  if (OPERAND_STAGE == 1) begin : operand_register
    always_ff @(posedge lane_clk[0]) begin
      lane_pixel <= select_pixel;
      lane_weight <= s14_weight;
    end
  end else begin : operand_direct
    assign lane_pixel = select_pixel;
    assign lane_weight = s14_weight;
  end

  // Lanes
  for (genvar l = 0; l < LANES; l++) begin : lane
    fwu_interp_lane #(
      .STAGES (LANE_STAGES)
    ) u_lane (
      .stage_clk (lane_clk[STAGES-2 -: LANE_STAGES-1]),
      .pixel     (lane_pixel[l]),
      .weight    (lane_weight),
      .result    (lane_result[8*l +: 8])
    );
  end

  // Pass results
  assign pass_results = {lane_result, collect};

  fwu_clock_gate u_collect_gate (
    .clk         (clk),
    .enable      ((advance & exit_valid & !exit_last) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    collect <= pass_results[PASSES*PASS_BITS-1 -: COLLECT_BITS];
  end

  fwu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      ((advance & exit_valid & exit_last) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= pass_results[127:0];
  end

endmodule
