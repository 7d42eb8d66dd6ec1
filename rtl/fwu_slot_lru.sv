// True LRU order of the 16 cache slots and choice of the least recently used candidate
module fwu_slot_lru (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [15:0] touch,
  input  logic [15:0] candidate,
  output logic [15:0] victim
);

  // Bit pair_index(i, j) of newer_q, for i < j, is set when slot i was used after slot j.
  function automatic int pair_index(input int i, input int j);
    pair_index = i * (31 - i) / 2 + (j - i - 1);
  endfunction

  logic         order_clk;
  logic [119:0] newer_q;
  logic [119:0] newer_d;
  logic [15:0]  older [16];

  // order update
  always_comb begin
    newer_d = newer_q;
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        if (j > i && touch[i] && !touch[j]) begin
          newer_d[pair_index(i, j)] = 1'b1;
        end else if (j > i && touch[j] && !touch[i]) begin
          newer_d[pair_index(i, j)] = 1'b0;
        end
      end
    end
  end

  fwu_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (enable | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    if (!rst_n) begin
      newer_q <= '0;
    end else begin
      newer_q <= newer_d;
    end
  end

  // oldest candidate
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        if (j == i) begin
          older[i][j] = 1'b1;
        end else if (i < j) begin
          older[i][j] = !newer_q[pair_index(i, j)];
        end else begin
          older[i][j] = newer_q[pair_index(j, i)];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      victim[i] = candidate[i] & (&(~candidate | older[i]));
    end
  end

endmodule
