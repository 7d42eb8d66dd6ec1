// Alignment of the A1 out-of-frame flag with its own sample in the consistency unit
module a1_clamp_align_tb;

  localparam int LATENCY = 11;
  localparam int SAMPLES = 4000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         stall = 1'b0;
  logic         sample_valid = 1'b0;
  logic         sample_clamped = 1'b0;
  logic [31:0]  sample_flow = '0;
  logic [4:0]   scan_out;
  logic         oof_strobe;
  logic         result_occluded;
  logic [7:0]   result_confidence;
  logic         refill_ready;

  fwu_consistency dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .scan_in           (5'd0),
    .scan_out          (scan_out),
    .stall             (stall),
    .sample_valid      (sample_valid),
    .sample_addr       (32'd0),
    .sample_rotate     (2'd0),
    .sample_weight     (52'd4096),
    .sample_flow       (sample_flow),
    .sample_conf_addr  (8'd0),
    .sample_conf_byte  (2'd0),
    .sample_clamped    (sample_clamped),
    .cfg_alpha         (16'd0),
    .cfg_beta          (32'd0),
    .oof_strobe        (oof_strobe),
    .result_occluded   (result_occluded),
    .result_confidence (result_confidence),
    .refill_valid      (1'b0),
    .refill_ready      (refill_ready),
    .refill_kind       (1'b0),
    .refill_slot       (4'd0),
    .refill_beat       (3'd0),
    .refill_data       (256'd0)
  );

  always #5 clk = !clk;

  // Zero backward flow and a confidence of 0x55 everywhere
  initial begin
    for (int word = 0; word < 256; word++) begin
      dut.g_flow_bank[0].u_flow_bank.u_macro.memory[word] = '0;
      dut.g_flow_bank[1].u_flow_bank.u_macro.memory[word] = '0;
      dut.g_flow_bank[2].u_flow_bank.u_macro.memory[word] = '0;
      dut.g_flow_bank[3].u_flow_bank.u_macro.memory[word] = '0;
      dut.u_conf_bank.u_macro.memory[word] = 32'h5555_5555;
    end
  end

  // Samples entering the input register, one per advancing edge
  logic expected [0:SAMPLES+LATENCY];
  logic checked [0:SAMPLES+LATENCY];
  logic clamped [0:SAMPLES+LATENCY];
  int advances = 0;
  int errors = 0;
  int clamped_seen = 0;
  int compare_seen = 0;
  int clear_seen = 0;

  int kind;
  int seed = 7;

  initial begin
    repeat (16) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (4) @(posedge clk);

    while (advances < SAMPLES + LATENCY) begin
      #1;
      stall = ($random(seed) & 3) == 0;
      if (!stall) begin
        // kinds: empty slot, clamped with zero flow, compare miss with flow (1, 0) px, clean sample
        kind = advances < SAMPLES ? ($random(seed) & 3) : 0;
        sample_valid = kind != 0;
        sample_clamped = kind == 1;
        sample_flow = kind == 2 ? 32'd64 : 32'd0;
        expected[advances] = kind == 1 || kind == 2;
        checked[advances] = kind != 0;
        clamped[advances] = kind == 1;
      end
      @(posedge clk);
      if (!stall) begin
        advances++;
        #1;
        if (advances > LATENCY && checked[advances - 1 - LATENCY]) begin
          if (result_occluded !== expected[advances - 1 - LATENCY]
              || result_confidence !== (expected[advances - 1 - LATENCY] ? 8'h00 : 8'h55)) begin
            errors++;
            if (errors < 10) begin
              $display("sample %0d: occluded %b confidence %h, expected %b", advances - 1 - LATENCY, result_occluded,
                result_confidence, expected[advances - 1 - LATENCY]);
            end
          end else if (clamped[advances - 1 - LATENCY]) begin
            clamped_seen++;
          end else if (result_occluded) begin
            compare_seen++;
          end else begin
            clear_seen++;
          end
        end
      end
    end

    $display("a1_clamp_align: %0d clamped and %0d compare-occluded samples flagged, %0d clean, %0d errors",
      clamped_seen, compare_seen, clear_seen, errors);
    if (errors == 0 && clamped_seen > 0 && compare_seen > 0 && clear_seen > 0) begin
      $display("PASS a1_clamp_align: the flag meets its own sample at the result register");
    end else begin
      $display("FAIL a1_clamp_align");
    end
    $finish;
  end

endmodule
