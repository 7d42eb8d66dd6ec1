`timescale 1ps/1ps
// Four-state check of fwu_top: no control output is unknown after the shortest resets
module reset_xcheck_tb;

  localparam int CLK_PS = 943;
  localparam int RESET_CYCLES = 16;
  localparam int LITE_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 200;

  // Clocks, resets and scan
  logic         clk = 0;
  logic         lite_clk = 0;
  logic         rst_n = 0;
  logic         lite_rst_n = 0;
  logic         scan_en = 0;
  logic [44:0]  scan_in = '0;
  logic [44:0]  scan_out;

  // Flow stream
  logic         s_axis_flow_tvalid = 0;
  logic         s_axis_flow_tready;
  logic [31:0]  s_axis_flow_tdata = '0;
  logic         s_axis_flow_tuser = 0;

  // Warped stream
  logic         m_axis_warp_tvalid;
  logic         m_axis_warp_tready = 1;
  logic [511:0] m_axis_warp_tdata;
  logic [9:0]   m_axis_warp_tuser;
  logic         m_axis_warp_tlast;

  // Refill reads
  logic         m_axi_refill_arvalid;
  logic         m_axi_refill_arready = 0;
  logic [39:0]  m_axi_refill_araddr;
  logic [7:0]   m_axi_refill_arlen;
  logic [2:0]   m_axi_refill_arsize;
  logic [1:0]   m_axi_refill_arburst;
  logic         m_axi_refill_rvalid = 0;
  logic         m_axi_refill_rready;
  logic [255:0] m_axi_refill_rdata = '0;
  logic [1:0]   m_axi_refill_rresp = '0;
  logic         m_axi_refill_rlast = 0;

  // Registers
  logic         s_axil_awvalid = 0;
  logic         s_axil_awready;
  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_wvalid = 0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 0;
  logic         s_axil_arready;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  fwu_top dut (.*);

  // Clocks
  // One process drives both clocks, so that every rising edge of lite_clk falls in the same time step as a
  // rising edge of clk and no delta separates the two domains.
  initial begin
    forever begin
      #(CLK_PS / 2);
      clk = 1;
      lite_clk = !lite_clk;
      #(CLK_PS - CLK_PS / 2);
      clk = 0;
    end
  end

  // Resets
  // Each reset is sampled low on exactly its minimum number of rising edges and released on a falling edge of clk.
  int clk_edges = 0;
  int lite_edges = 0;
  logic in_reset = 1;
  logic lite_in_reset = 1;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
  end

  always @(posedge lite_clk) begin
    lite_edges <= lite_edges + 1;
  end

  always @(negedge clk) begin
    if (clk_edges == RESET_CYCLES) begin
      rst_n <= 1;
    end
    if (lite_edges == LITE_RESET_CYCLES) begin
      lite_rst_n <= 1;
    end
  end

  // Checks
  // Outputs are sampled on the falling edge of clk, half a cycle after every register has settled. Each domain is
  // judged from the first rising edge after its own reset is released, in cycles of its own clock.
  localparam int OUTPUTS = 14;

  string names [OUTPUTS] = '{
    "s_axis_flow_tready", "m_axis_warp_tvalid", "m_axis_warp_tuser", "m_axis_warp_tlast", "m_axi_refill_arvalid",
    "m_axi_refill_rready", "scan_out", "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp",
    "s_axil_arready", "s_axil_rvalid", "s_axil_rresp"
  };
  int    samples [OUTPUTS];
  int    unknown [OUTPUTS];
  int    first_unknown [OUTPUTS];
  int    last_unknown [OUTPUTS];
  string first_value [OUTPUTS];

  task automatic judge(input int index, input logic [63:0] value, input int width, input int since);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = since;
        first_value[index] = "";
        for (int i = width - 1; i >= 0; i--) begin
          first_value[index] = {first_value[index], $sformatf("%b", value[i])};
        end
      end
      unknown[index]++;
      last_unknown[index] = since;
    end
  endtask

  int clk_since = -1;
  int lite_since = -1;

  always @(negedge clk) begin
    if (clk_since >= 0) begin
      judge(0, s_axis_flow_tready, 1, clk_since);
      judge(1, m_axis_warp_tvalid, 1, clk_since);
      judge(2, m_axis_warp_tuser, 10, clk_since);
      judge(3, m_axis_warp_tlast, 1, clk_since);
      judge(4, m_axi_refill_arvalid, 1, clk_since);
      judge(5, m_axi_refill_rready, 1, clk_since);
      judge(6, scan_out, 45, clk_since);
    end
    if (lite_since >= 0) begin
      judge(7, s_axil_awready, 1, lite_since);
      judge(8, s_axil_wready, 1, lite_since);
      judge(9, s_axil_bvalid, 1, lite_since);
      judge(10, s_axil_bresp, 2, lite_since);
      judge(11, s_axil_arready, 1, lite_since);
      judge(12, s_axil_rvalid, 1, lite_since);
      judge(13, s_axil_rresp, 2, lite_since);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      clk_since <= clk_since + 1;
    end
  end

  always @(posedge lite_clk) begin
    if (lite_rst_n) begin
      lite_since <= lite_since + 1;
    end
  end

  // Verdict
  int failed_outputs = 0;
  int all_samples = 0;

  initial begin
    wait (clk_since == CHECK_CYCLES);
    for (int k = 0; k < OUTPUTS; k++) begin
      all_samples += samples[k];
      if (samples[k] == 0 || unknown[k] > 0) begin
        failed_outputs++;
        $display("unknown %s in %0d of %0d samples, cycles %0d to %0d, first %s", names[k], unknown[k], samples[k],
                 first_unknown[k], last_unknown[k], first_value[k]);
      end
    end
    if (failed_outputs == 0) begin
      $display("PASS reset_xcheck: %0d control outputs known in %0d samples, %0d clk cycles after rst_n", OUTPUTS,
               all_samples, CHECK_CYCLES);
    end else begin
      $display("FAIL reset_xcheck: %0d of %0d control outputs unknown after reset", failed_outputs, OUTPUTS);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(CLK_PS * (RESET_CYCLES + CHECK_CYCLES + 100));
    $display("FAIL reset_xcheck: watchdog expired");
    $finish;
  end

endmodule
