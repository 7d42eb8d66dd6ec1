// Wallace reduction of COUNT operands to a sum and carry pair, modulo 2^WIDTH
module fwu_carry_save_tree #(
  parameter int COUNT = 3,
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] operand [COUNT],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam int GROUPS = COUNT / 3;
  localparam int REST = COUNT % 3;
  localparam int NEXT = 2 * GROUPS + REST;

  if (COUNT == 1) begin : g_single
    assign sum = operand[0];
    assign carry = '0;
  end else if (COUNT == 2) begin : g_pair
    assign sum = operand[0];
    assign carry = operand[1];
  end else begin : g_level
    logic [WIDTH-1:0] reduced [NEXT];

    // Full adders, three operands to two
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = operand[3*g];
      assign b = operand[3*g+1];
      assign c = operand[3*g+2];
      assign reduced[2*g] = a ^ b ^ c;
      assign reduced[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 0; r < REST; r++) begin : g_rest
      assign reduced[2*GROUPS+r] = operand[3*GROUPS+r];
    end

    // The next level is the same module with fewer operands, down to two.
    fwu_carry_save_tree #(
      .COUNT (NEXT),
      .WIDTH (WIDTH)
    ) u_next (
      .operand (reduced),
      .sum     (sum),
      .carry   (carry)
    );
  end

endmodule
