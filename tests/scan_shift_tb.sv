`timescale 1ns/1ps
// Scan shift through every chain of a placed netlist (SCAN_TOP, SCAN_CHAINS, SCAN_LITE for the top)
module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CHAIN_LIMIT = 500;
  localparam int PATTERN_BITS = 64;
  localparam int SHIFTS = CHAIN_LIMIT + PATTERN_BITS;
  localparam int LONGEST_RUN = 8;
  localparam int MIN_MATCH = 16;
  localparam real PERIOD = 10.0;

  logic              clk = 0;
  logic              lite_clk = 0;
  logic              scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Every other input of the level is left open. Scan flops take SI and clock gates pass the clock while
  // scan_en is high, so the unknown values stay off the chains.
  `SCAN_TOP dut (
    .clk      (clk),
`ifdef SCAN_LITE
    .lite_clk (lite_clk),
`endif
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Chain plan: length in the low 16 bits, clock (0 clk, 1 lite_clk) above
  logic [31:0]     plan [CHAINS];
  logic [SHIFTS:0] sent [CHAINS];
  logic [SHIFTS:0] seen [CHAINS];

  function automatic int length_of(int chain);
    return plan[chain][15:0];
  endfunction

  function automatic int clock_of(int chain);
    return plan[chain][31:16];
  endfunction

  function automatic string clock_name(int chain);
    string name;
    name = clock_of(chain) ? "lite_clk" : "clk";
    return name;
  endfunction

  // One shift per cycle. scan_out is sampled and scan_in changed a quarter period before each rising edge.
  task automatic shift(input int clock);
    for (int p = 0; p <= SHIFTS; p++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (clock_of(k) == clock) begin
          seen[k][p] = scan_out[k];
          scan_in[k] = sent[k][p];
        end
      end
      #(PERIOD / 4);
      if (clock == 0) clk = 1;
      else lite_clk = 1;
      #(PERIOD / 2);
      if (clock == 0) clk = 0;
      else lite_clk = 0;
      #(PERIOD / 4);
    end
  endtask

  // Whether scan_out[chain] repeats scan_in[source] after the given shifts, inverted or not
  function automatic bit carries(int chain, int source, int shifts, bit inverted);
    for (int p = shifts; p <= SHIFTS; p++) begin
      if (seen[chain][p] !== (sent[source][p - shifts] ^ inverted)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // What a wrong chain delivers, for the report. Icarus crashes on a return of a string from inside these
  // loops, so the first match is kept and the loops run to their end.
  function automatic string diagnosis(int chain);
    string found;
    bit matched;
    found = $sformatf("scan_out[%0d] repeats no scan_in, last bits %b", chain, seen[chain][SHIFTS -: 16]);
    matched = 0;
    for (int source = 0; source < CHAINS; source++) begin
      for (int shifts = 1; shifts <= SHIFTS - MIN_MATCH; shifts++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (!matched && clock_of(source) == clock_of(chain) && carries(chain, source, shifts, inverted)) begin
            matched = 1;
            found = $sformatf("scan_out[%0d] repeats scan_in[%0d] after %0d shifts%s", chain, source, shifts,
                              inverted ? ", inverted" : "");
          end
        end
      end
    end
    return found;
  endfunction

  string plan_file;
  int seed;
  int run;
  bit value;
  int length;
  int failures = 0;
  int flops = 0;

  initial begin
    if (!$value$plusargs("plan=%s", plan_file)) begin
      $display("FAIL scan_shift: no +plan file");
      $finish;
    end
    $readmemh(plan_file, plan);

    // Patterns
    // Runs of one to eight equal bits, so that a pattern is told from itself shifted by any amount while the
    // logic behind the flops toggles less than with random bits
    for (int k = 0; k < CHAINS; k++) begin
      if ($isunknown(plan[k]) || length_of(k) == 0 || length_of(k) > CHAIN_LIMIT || clock_of(k) > 1) begin
        $display("FAIL scan_shift: chain %0d has no valid plan entry", k);
        $finish;
      end
      seed = 1 + 7919 * k;
      value = 0;
      run = 0;
      for (int p = 0; p <= SHIFTS; p++) begin
        if (run == 0) begin
          value = !value;
          run = 1 + {$random(seed)} % LONGEST_RUN;
        end
        sent[k][p] = value;
        run--;
      end
    end

    // Shift each clock's chains on their own, so that a flop on the wrong clock stops its chain
    #(PERIOD);
    shift(0);
`ifdef SCAN_LITE
    shift(1);
`endif

    // Each scan_out must repeat its own scan_in after one shift per flop, inverted for an odd count
    for (int k = 0; k < CHAINS; k++) begin
      length = length_of(k);
      flops += length;
      if (carries(k, k, length, length % 2)) begin
        $display("chain %0d on %s: %0d flops", k, clock_name(k), length);
      end else begin
        failures++;
        $display("wrong chain %0d on %s, expected %0d flops: %s", k, clock_name(k), length,
                 diagnosis(k));
      end
    end

    if (failures == 0) begin
      $display("PASS scan_shift: %0d chains, %0d flops", CHAINS, flops);
    end else begin
      $display("FAIL scan_shift: %0d of %0d chains wrong", failures, CHAINS);
    end
    $finish;
  end

endmodule
